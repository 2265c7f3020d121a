f17: the last repairs complete, and the marker net is routed inside its bounding box
=====================================================================================

The build/ of f16 (same machine, commits up to ``892d98c``): the base variant and the ECO round were up to date by
the content of their inputs and were not run again. ``make eco-final NUM_CORES=12`` ran four times (f17a to f17d,
below) as the marker fix changed, then ``make signoff NUM_CORES=12 SIGNOFF_RUN=build/signoff/f17
SIGNOFF_FLAGS=--record`` with commit ``@SIGNOFF1@`` on f17d's database.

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

@SIGNOFF@

Before and after
----------------

@TABLE@

Attempts on the router marker
-----------------------------

1. f15's second ECO round: the whole block routed again; the marker stayed through 60 stubborn-tile iterations.
2. f15's last repairs: the load moved two rows down; the route on the whole database stopped at DRT-1231.
3. f16's last repairs: the same move, the held route of the changed nets; the marker stayed.
4. f17a: the move, and guides widened by one global-route cell: the marker went, but the moved cell's other net got
   a V4 cut short in the keep-out.
5. f17b: no move, widened guides: a V4 cut short of ``_07354_`` itself in the keep-out.
6. f17d: no move, guides over the pins' bounding box without the keep-out on M1 to M4: no marker.
