f17: the last repairs complete, and the marker net is routed inside its bounding box
=====================================================================================

The build/ of f16 (same machine, commits up to ``892d98c``): the base variant and the ECO round were up to date by
the content of their inputs and were not run again. ``make eco-final NUM_CORES=12`` ran four times (f17a to f17d,
below) as the marker fix changed, then the sign-off run on f17d's database, one more fix (f17e) and the recorded
sign-off run on f17e's, which passed.

Cause
-----

The one marker of the ECO round, Metal Spacing on M3 at (189.43, 177.52) um between net ``_07354_`` and the
routing blockage over the sensor's halo, stopped the last repairs in f16: their held route left it, so the stage
wrote no database, and setup and slew, which the stage closes on the flow's extraction, never reached sign-off.
A query of the held route's input (not committed) showed why the route could not leave it: the M4 tracks of the
global-route cell row y = 177.27 to 177.84 um between x = 180.5 and 189.5 um are taken by held wires up to
y = 177.42 um; the next track, y = 177.468 um, is free, and the net's guide keeps its M4 run in that row, so its drop
to M3 there ends within the M3 spacing of the blockage's lower edge (y = 177.536 um).

Attempts in this pass
---------------------

f17a, commit ``46e425d``: a changed net left in a marker gets guides widened by one global-route cell on every side in
the next round
  Round 0 (as f16: ``_83485_`` moved two rows, 7 nets, 12 min 52 s) left the marker on ``_07354_``. Round 1 widened
  its guides: the marker went, but ``net10673``, a net of the moved cell, was left with a Cut Short on V4 at (181.344,
  182.4) um, in the blockage over the keep-out (6 min 2 s). Round 2 widened both: Cut Short on V4 at (181.92, 182.4)
  um on ``net10673`` (6 min 59 s), and the stage stopped. A trial on f16's database with every changed net widened
  gave that same cut short. ``net10673``'s own wire in the ECO variant passes west of the halo; moving
  ``_83485_`` made it a changed net, and its new global route crosses the keep-out on M4 at y = 184.11 to 184.68 um.
f17b, commit ``fd5e5e2``: no cell moves; the marker's net is routed again with widened guides
  5 nets (``_07354_`` and the 4 halves of the slew buffers' nets), 7 min 36 s: Cut Short on V4 at (179.904, 184.224)
  um on ``_07354_``. Guides made from global-route cells cross the keep-out wherever its edge cuts a cell, and the
  router put a V4 cut into the keep-out's V4 blockage there.
f17c, commit ``627b91b``: the marker left as routed (``FINAL_MARKER_ROUTE = 0``)
  4 nets routed, no marker, database written; the flow's final report gave setup +15.09 ps, no slew, capacitance or
  fanout violation. This showed that only the marker stood between the last repairs and a database.
Probe on the ECO variant (not committed as such; it became the fix)
  ``_07354_``'s wire removed, its guides replaced by its pins' bounding box grown by 3 um on M1 to M6, without the
  sensor keep-out on M1 to M4 and on the M4-to-M5 via guides; every other net held. The router ended with no marker
  after 4 iterations (16, 3, 3, 0; 2 min 20 s at 3 threads). Its wire goes up to M5 beside the driver, east on M6,
  down M5 over the halo at x = 188.7 um to the load below the halo, and on M6 to x = 200.1 um, down outside the
  keep-out's east edge to ``_50868_``/A: no shape on M1 to M4 over the keep-out.
f17d, commit ``f6a7638``: the fix
  The ECO round's marker nets are routed again inside their pins' bounding box grown by ``FINAL_BOX_MARGIN`` (3 um),
  outside the keep-out on M1 to M4 (flow/eco_final.tcl writes 5_10_final_boxed_nets and 5_10_final_keepout,
  flow/eco_final_route.py makes the guides). No cell moves.

f17d
----

``make eco-final NUM_CORES=12`` with ``f6a7638`` (17:02 to 17:14 UTC, 12 min 20 s):

.. code-block:: text

   [INFO FLW-0950] before: setup -15.4 ps, TNS -29.2 ps, hold 0.3 ps, slew violations 2
   [INFO FLW-0950] after 7 setup swaps: setup 15.1 ps, TNS 0.0 ps, hold 0.3 ps, slew violations 2
   [INFO FLW-0954] slew at _51617_/A: buffer at (277.9, 236.8) um, between the driver place10565 and the load
   [INFO FLW-0954] slew at u_mac_lookup.s3_raw[456]$_DFF_P_/D: buffer at (277.9, 110.4) um, between the driver place8552 and the load
   [INFO FLW-0950] after repair, routed parasitics where the wires stay: setup 15.1 ps, TNS 0.0 ps, hold 0.3 ps, slew violations 0
   [INFO FLW-0952] Metal Spacing on M3 at (189.441, 177.529): _07354_ routed again, inside its bounding box
   [INFO FLW-0953] 5 nets to route again, 1 of them for markers, 70418 cells without fillers against 70416 before
   [INFO FLW-0960] 60633 nets held as 1200604 fixed shapes, 5 nets to route
   [INFO FLW-0960] _07354_: 35 guides over (173.987, 173.957) to (203.580, 199.533) um on M1 to M6, outside the sensor keep-out on M1 to M4
   [INFO FLW-0960] 0 router markers, none on a changed net
   [INFO FLW-0960] 6_1_fill.odb written

The held route took 4 iterations (26, 4, 3, 0 violations; 2 min 34 s, peak 6.0 GB). The flow's final report on its
own extraction: setup +15.09 ps, TNS 0, no slew, capacitance or fanout violation.

Sign-off run
------------

f17d's sign-off run (``make signoff NUM_CORES=12 SIGNOFF_RUN=build/signoff/f17 SIGNOFF_FLAGS=--record`` at
``82f50e4``, with f16's pending rows still in signoff/pending) ended ``SIGNOFF FAIL evpn_engine (not signed off): 24
passed; failed: drc, slack, electrical; open: routing``. Slack and electrical failed only because nothing failed under
their pending rows any more (setup at SS +15.093 ps; slew 0 pins over, worst 301.0 ps at ``_51529_/A``). drc and
routing found one new marker, the same one twice:

.. code-block:: text

   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (298.79, 174.29) in evpn_engine; stock blocks have none
   fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net10078 and net10564 at 298.791 174.287 um

``net10564`` is the driver half of the slew buffer at (277.9, 236.8) um, a changed net; a query of the final
database showed its new wire dropping from M4 to M3 at x = 298.809 um (y = 174.099 to 174.269 um) beside the held M3
ends of ``net10078`` and ``_33035_`` (x up to 298.782 um). The router had reported no marker: it does not judge this
rule between a wire it routes and a held special wire. The ECO variant has no wire of ``net10564`` there.

f17e, commit ``f030927``: flow/eco_final_avoid.txt lists that spot (M3, x 298.790 to 298.862 um, y 174.050 to 174.330
um, the column between those held wires and the next M3 wire east), and flow/eco_final_route.py makes each entry a
routing obstruction for the route only and removes it before writing the database. ``make eco-final
NUM_CORES=12`` (18:18 to 18:33 UTC) gave the lines above and
``route keeps off M3 at (298.790, 174.050) to (298.862, 174.330) um``, 4 iterations (26, 4, 3, 0; 2 min 54 s), no
marker; ``net10564`` now drops at x = 298.917 um. signoff/pending was emptied. Then ``make signoff NUM_CORES=12
SIGNOFF_RUN=build/signoff/f17e SIGNOFF_FLAGS=--record`` at ``f030927`` (18:34 to 19:22 UTC):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed, 2339 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS evpn_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  vdda_drop              1.141% of 0.63 V, 7.19 mV at u_sensor_if.u_sensor (182.96, 191.844) (at most 2%, 12.6 mV)

Its figures: setup +15.093 ps at SS (``u_update_engine.decided_way[0]`` to ``mac_eng_write_data[363]``), +165.2 ps
at TT, +231.5 ps at FF; hold +25.7 ps at SS, +10.9 ps at TT, +0.3 ps at FF (``found_bucket[19]`` to a scan input of
``eng_result_bucket[19]``); shift mode setup +1.79 ns, hold as func; slew 0 pins over (worst 301.0 ps at
``_51529_/A``, SS), capacitance 0 pins over; clock slew 37.0 ps at TT; routing 0 violations, 0 opens of 60,666
signal nets; drc no marker outside the stock classes in its 320 of 1,596 windows; lvs pass; ir VDD 2.22%, VSS 2.46%,
VDDA 1.14%; power 92.9 mW; coverage lines 100%, branches 99.7%; mutants 29 of 30 and 20 of 20. In the same target
the own checks on the final database passed (floorplan check: utilization 53.1%, SLVT 9.1% of 60,010 cells, 0 shapes
on M1 to M4 over the keep-out, M7 band free; scan shift of 16 chains of 11,093 flops; four-state reset), and so did
every bad case.

``make views NUM_CORES=2`` on f17e's database, beside the sign-off run: every view check passed but arcs_slow
(-17.12 ps at ``axi_rdata[15]``), arcs_typical (+10.75 ps) and arcs_fast (+11.10 ps at ``axi_rdata[0]``), the same
figures as f15's views (README, Open).

Release run
-----------

``signoff run signoff/evpn_engine.toml --release --out build/signoff/f17r`` in the same clone at commit ``d3124b8``
(f17e's recorded runs/signoff.csv committed; flow inputs as ``f030927``), on the same database (19:24 to 20:08 UTC):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 564 s
   PASS  routing      5 of 5 items passed, 2060 s
   PASS  drc          3 of 3 items passed, 2130 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS evpn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report.json gives ``release: true``. This is release 1.0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - ECO variant (f15 recorded sign-off)
     - f17d (sign-off)
     - f17e (recorded sign-off)
   * - Setup at SS
     - -15.4 ps (4 endpoints)
     - +15.093 ps
     - +15.093 ps
   * - Slew over 320 ps
     - 2 pins at SS (367.2 ps), 1 at TT and FF
     - 0 (worst 301.0 ps)
     - 0 (worst 301.0 ps)
   * - Hold, worst corner
     - +0.3 ps
     - +0.3 ps
     - +0.3 ps
   * - Router markers (signoff routing)
     - 1 (M3 spacing of ``_07354_`` to the halo's blockage)
     - 1 (Corner_Spacing/M3, ``net10564`` and ``net10078``)
     - 0
   * - DRC (sampled windows)
     - pass
     - 1 (M3.S.6, the same spot)
     - pass
   * - Verdict
     - OPEN (25 passed)
     - FAIL (24 passed)
     - PASS (28 passed)

Attempts on the router marker
-----------------------------

1. f15's second ECO round: the whole block routed again; the marker stayed through 60 stubborn-tile iterations.
2. f15's last repairs: the load moved two rows down; the route on the whole database stopped at DRT-1231.
3. f16's last repairs: the same move, the held route of the changed nets; the marker stayed.
4. f17a: the move, and guides widened by one global-route cell: the marker went, but the moved cell's other net got
   a V4 cut short in the keep-out.
5. f17b: no move, widened guides: a V4 cut short of ``_07354_`` itself in the keep-out.
6. f17d: no move, guides over the pins' bounding box without the keep-out on M1 to M4: no marker, and none at
   sign-off in f17e.

Not run in f17: a whole ``make signoff`` from a clean checkout (the base variant and the ECO round are f16's build).
The held route's check of new wires against held ones is the router's own; sign-off's drc reads 320 of 1,596
windows, and its routing check read the whole database and found nothing in f17e. Left alone: the port buffers of
``axi_rdata`` and ``sensor_trip`` (views arcs check), the hold buffers on the scan shift paths.
