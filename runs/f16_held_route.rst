f16: the last repairs routed with every other wire held
=======================================================

``make eco NUM_CORES=12`` in a clone of commit ``f50ab48`` with an empty build/, on a new machine (08:14 to 12:48
UTC), then ``make eco-final NUM_CORES=12`` with commit ``0810730`` (below). The flow inputs up to the ECO
round equal f15's (commits ``4ca875e`` and ``4173f12``), and every figure compared below came out as in f15, so
f15's record (runs/f15_band_grid_signoff.rst) and its recorded sign-off run still describe the ECO variant. No
sign-off run was made in f16: the last repairs' route did not complete.

Changes against f15
-------------------

Setup swaps before the incremental global route (flow/eco_final.tcl)
  In f15's last repairs, ``repair_timing -sequence vt_swap`` ran inside ``global_route -start_incremental``. A trial
  on f15's database (f16's first trial, on the previous machine) showed that the incremental global route takes the
  swapped cells' nets for changed ones and removes their wires: 56 nets had no wire, among them
  ``clknet_leaf_182_clk_regs``, where only 7 nets had changed pins. The swaps are now made by an own greedy step
  before the incremental route opens: take the worst path, swap to SLVT its cell of the largest stage delay that is
  not SLVT yet and whose output keeps 20 ps of hold slack (``FINAL_SWAP_HOLD_FLOOR``), update the timing, repeat
  until setup reaches ``FINAL_SETUP_MARGIN`` (15 ps). A swap keeps the footprint, the pins and the parasitics. On
  f15's database and sign-off's extraction the same step reached +15.1 ps with 7 swaps (probe, not committed).

The changed nets routed with every other wire held (flow/eco_final_route.py)
  f15's incremental route, and f16's first trial of it, found about 700 markers in the router's first iteration on
  routing that the ECO round had left with one, and stopped with DRT-1231 on
  ``u_update_engine.found_entry[40]$_DFFE_PP_/D``, a pin of a net that the repairs had not touched, in the third
  iteration (each iteration about 13 minutes at 12 threads and 35 GB). The router rips up kept wires beside the
  nets it routes. Now every routed signal net but the changed ones lends its wire's shapes, as drawn, to a special
  wire and becomes special for the route, with its own wire detached and its guides cleared; the router routes
  only the changed nets around those fixed shapes; then each held net gets its own wire back (the script checks
  each wire's length against the one it held) and is a signal net again. The instances' access points of the earlier
  route are cleared first: with them the router crashed writing its own (signal 11 in
  ``dbITerm::setAccessPoint``, seen on the flow's gcd design). A marker on a changed net stops the stage; a kept net
  in such a marker is released, and the route runs again with that net's wire removed, at most twice more.
  ``make eco-final-route-trial`` runs this on the flow's gcd design: five nets of three pins or more routed with 426
  nets held (0 markers), the same route stopped after its first iteration (3 markers on ``_030_`` and the kept net
  ``_068_``: the stage fails and names ``_068_``), and a round with ``_068_`` released (0 markers).

``make signoff`` now builds and signs off the last repairs' variant (``eco_final``), and ``make views`` reads it.

Base variant and ECO round
--------------------------

Read from the flow's logs of this run and compared with f15's record:

.. list-table::
   :header-rows: 1

   * - Stage
     - f16
     - f15
   * - Global route
     - 454 slew buffers, 842 hold buffers, no overflow
     - 454 slew buffers, 843 hold buffers, no overflow
   * - Detailed route
     - 1 h 18 min 46 s at 12 threads, peak 33.1 GB, 0 violations
     - 41 min 22 s at 12 threads (another machine), peak 33.7 GB, 0 violations
   * - Final (flow's timing on its own extraction)
     - setup +16.0 ps (``report_worst_slack``: 15.97)
     - setup +16.0 ps
   * - ECO round
     - before: setup 16.0 ps, hold -0.9 ps; 126 slew violations, 125 buffers, 2 VT swaps, 77 hold buffers, 424 nets
       changed, 70,416 cells; route: 1 marker left through the stubborn-tile iterations
     - the same figures (second round)

The one hold buffer fewer at global route did not show in any later figure compared here.


Last repairs
------------

``make eco-final NUM_CORES=12`` on the ECO variant. The first start stopped after the repairs, at the Tcl stage's
``return`` outside a procedure (fixed in ``0810730``, which ends the stage with ``exit 0``); the second, from the
start again:

.. code-block:: text

   [INFO FLW-0950] before: setup -15.4 ps, TNS -29.2 ps, hold 0.3 ps, slew violations 2
   [INFO FLW-0951] 1 router markers in .../reports/asap7/evpn_engine/eco/5_9_eco_drc.rpt
   [INFO FLW-0959] setup swap 1: _71886_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_SL (stage 103.7 ps), worst setup now -13.3 ps
   [INFO FLW-0959] setup swap 2: _72223_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_SL (stage 106.5 ps), worst setup now -0.5 ps
   [INFO FLW-0959] setup swap 3: _72301_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_SL (stage 105.5 ps), worst setup now 0.6 ps
   [INFO FLW-0959] setup swap 4: _72169_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_SL (stage 106.8 ps), worst setup now 1.4 ps
   [INFO FLW-0959] setup swap 5: _72197_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_SL (stage 106.6 ps), worst setup now 4.3 ps
   [INFO FLW-0959] setup swap 6: _73429_ AO32x1_ASAP7_75t_R to AO32x1_ASAP7_75t_SL (stage 130.6 ps), worst setup now 14.3 ps
   [INFO FLW-0959] setup swap 7: _71895_ OAI21x1_ASAP7_75t_R to OAI21x1_ASAP7_75t_SL (stage 85.8 ps), worst setup now 15.1 ps
   [INFO FLW-0950] after 7 setup swaps: setup 15.1 ps, TNS 0.0 ps, hold 0.3 ps, slew violations 2
   [INFO FLW-0954] slew at _51617_/A: buffer at (277.9, 236.8) um, between the driver place10565 and the load
   [INFO FLW-0954] slew at u_mac_lookup.s3_raw[456]$_DFF_P_/D: buffer at (277.9, 110.4) um, between the driver place8552 and the load
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0950] after repair, routed parasitics where the wires stay: setup 15.1 ps, TNS 0.0 ps, hold 0.3 ps, slew violations 0
   [INFO FLW-0952] Metal Spacing on M3 at (189.441, 177.529): _83485_ moved -2 rows
   [INFO FLW-0953] 7 nets to route again, 1 cells moved by markers, 70418 cells without fillers against 70416 before
   [INFO FLW-0956] repairs written to 5_10_final_route_in.odb; the changed nets are routed with every other wire held
   [INFO FLW-0960] 60631 nets held as 1200478 fixed shapes, 7 nets to route

With the swaps made before the incremental global route, 7 nets lost their wires (f15: 29, f16's first trial: 56):
``_07354_`` (the marker's net), ``_44059_``, and the nets of the two slew buffers (``net10564``, ``net10673``,
``net8551``, ``net19014``, ``net19015``). The swaps' figures equal those of the same greedy step in a probe on
f15's database with sign-off's extraction (+15.1 ps, 7 swaps), and hold stays at +0.3 ps, so on these paths the
flow's extraction and sign-off's agree, as they did in f15.

The held route's first iteration took about 5 minutes and ended with 24 markers, the second about 5 minutes with
6, and the next seven ended with 6, 5, 5, 2, 2, 2 and 2 (up to 3 minutes each), at a peak of 4.1 GB against the
35 GB of the router on the whole database. Every iteration's cpu time equalled its elapsed time: the router ran on
one thread, since ``openroad -python`` does not pass ``-threads 12`` on to it. The run was stopped by hand in its
tenth iteration (13:24 UTC); the script now sets the thread count from ``NUM_CORES`` (commit ``89200c9``), and
``make eco-final NUM_CORES=12`` ran again from the start (below).

Second run of the last repairs
------------------------------

``make eco-final NUM_CORES=12`` with commit ``89200c9`` (13:25 to 13:39 UTC, 13 min 25 s in all). The repairs
gave the same lines as above; the held route then ran on 12 threads (cpu time 1 h 16 min in 10 min 0 s of elapsed
time, peak 6.2 GB) to the router's end after its 62nd iteration (stubborn tiles). Its 49 violation counts were
24, 6, 6, 5, 5, then 2 in 41 counts and 1 in the last 3. The stage stopped on that one:

.. code-block:: text

   [INFO FLW-0960] marker Metal Spacing on M3 at (189.5040, 177.5210) um: _07354_ (changed net)
   [ERROR FLW-0961] 1 router markers on the changed nets, in .../reports/asap7/evpn_engine/eco_final/5_10_final_drc.rpt
   final repairs: held route failed in round 0

The report names no kept net, only the routing blockage over the sensor's halo (``srcs: obstruction: ...
net:_07354_``), so no net was released and no second round ran. It is the ECO round's marker again, 0.06 um east of
where the round left it, although the stage had moved the load ``_83485_`` two rows down.

Why the move did not clear it, read from ``5_10_final_route_in.odb`` (a query, not committed): ``_07354_`` runs
from the QN pin of ``u_mac_lookup.s4_entry[15]`` at (177.8, 196.4) um, just west of the halo (x 178 to 200 um,
y 177.536 to 197.536 um, M2 and M3 blocked), to ``_83485_``/B at (188.6, 176.1) um and ``_50868_``/A at (200.5,
177.8) um below it, and to a scan input beside the driver. Its global route goes down on M5 at x = 180.7 to 181.3
um, then east on M4 in the global-route cell row y = 177.27 to 177.84 um, which contains the blockage's lower
edge, and down to M3 there at x = 188.7 to 189.2 um. The router must stay near its guides, so the M3 end under
that via stays within the M3 spacing of the blockage wherever the load sits below. Moving the load two rows (0.54
um, about one global-route cell of 0.57 um) left the M4 run in the same cell row. A fix has to keep the net's
horizontal run out of that row: for example a global-route capacity adjustment on M3 and M4 in the cell row under
the halo's lower edge before the incremental global route, or a cell-free margin of a few rows under the halo in
the floorplan (the latter listed in the README since f15, not tried). Neither was tried in f16.

What the run shows otherwise: with the swaps before the incremental global route and every other wire held, the
stage changes 7 nets, routes them among 1.2 million held shapes in 10 minutes at 6.2 GB, and leaves no marker on
any net but the one by the halo; setup and slew close in the stage's own figures (+15.1 ps, no slew violation,
hold +0.3 ps, on the ECO variant's extraction where wires stay). Those figures are not signed off: the stage wrote
no database, so no sign-off run read it.

Sign-off run
------------

None in f16. The recorded sign-off run stays f15's (commit ``2183508``, runs/f15_band_grid_signoff.rst,
runs/signoff.csv), on an ECO variant that f16 rebuilt with the same figures at every point compared above. The own
checks and the views were not run again in f16.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - ECO variant (f15 recorded sign-off; f16 rebuilt)
     - f15 last repairs (stopped)
     - f16 last repairs (stopped)
   * - Setup at SS
     - -15.4 ps (4 endpoints)
     - +35.8 ps by 17 swaps inside the incremental route, on the flow's extraction; not routed
     - +15.1 ps by 7 swaps before it, on the flow's extraction; routed but for one marker
   * - Slew over 320 ps
     - 2 pins at SS (367.2 ps), 1 at TT and FF
     - 0 on the flow's extraction; not routed
     - 0 on the flow's extraction; routed but for one marker
   * - Hold
     - +0.3 ps
     - +5.3 ps (11 hold buffers at a 5 ps margin)
     - +0.3 ps (no hold buffer)
   * - Nets without a wire for the route
     - 
     - 29
     - 7
   * - Route
     - 1 marker (M3 spacing to the halo's blockage)
     - stopped at DRT-1231 in the third iteration, 138 markers
     - 63 iterations, 1 marker (the same one)

Attempts on the router marker
-----------------------------

1. f15's second ECO round: the whole block routed again; the marker stayed through 60 stubborn-tile iterations.
2. f15's last repairs: the load moved two rows down; the incremental route on the whole database stopped at
   DRT-1231 before it could show the result.
3. f16's last repairs: the same move and a held route of the changed nets only; the marker stayed, since the net's
   global route keeps its M4 run in the cell row under the halo's edge.

Not run in f16: a sign-off run, the own checks and their bad cases, ``make views``, ``--release``. Left alone: the
port buffers of ``axi_rdata`` and ``sensor_trip`` far from their pins (README, Open), the hold buffers on the scan
shift paths.
