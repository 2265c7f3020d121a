f21: release 1.1, the port buffers at their pins by default; a held route of the ECO round on trial
=================================================================================================

Run f20 (runs/f20_port_buffers_at_pins.rst) signed off a pass with the output port buffers moved to their pins
(``OUTPUT_BUFFERS_AT_PINS=1``), whose hand-off views pass the arcs check at SS, TT and FF, where release 1.0's fail on
31 outputs. f21 makes that setting the flow's default, names release 1.1 on f20's database, begins the whole
``make signoff`` from a clean checkout of the release commit, and tries a held route for the ECO round.

The default
-----------

Commit ``eb423f4``: ``OUTPUT_BUFFERS_AT_PINS ?= 1`` in flow/config.mk and the Makefile; the clock tree hook that f20
took by that setting, flow/trial_pre_cts.tcl, is renamed flow/cts_prepare_pins.tcl with the same three commands
(``source cts_prepare.tcl``, ``source port_buffers_at_pins.tcl``, ``global_connect``); both scripts join the clock tree
stage's content stamp (``CTS_SCRIPTS``), so a change to either rebuilds from the clock tree; ``make
port-buffer-trial``, which compared the setting with the old default, is retired. ``OUTPUT_BUFFERS_AT_PINS=0`` gives
release 1.0's clock tree hooks.

What f20 ran against what ``eb423f4`` runs by default, read in ``git diff ac8450d eb423f4 -- flow constraints rtl
views signoff scripts design.json tests``: flow/config.mk (the default, the hook's new name, and the shift-path
trial's hooks, taken only when ``SHIFT_HOLD_MARGIN`` is given), the renamed hook, one comment line of
flow/port_buffers_at_pins.tcl, and the shift-path trial's own three files. ORFS prints the hook it takes:
``print-PRE_CTS_TCL`` gives ``flow/cts_prepare_pins.tcl`` by default and ``flow/cts_prepare.tcl`` with
``OUTPUT_BUFFERS_AT_PINS=0``. So the commands that ``make signoff`` runs at ``eb423f4`` are those that f20 ran at
``ac8450d`` with the setting on make's command line. The stamps differ (the clock tree stage's now covers the two pins
scripts), so f20's build folder is not taken up as is by a checkout of ``eb423f4``.

Release 1.1 on f20's database
-----------------------------

``signoff run signoff/evpn_engine.toml --release --out build/signoff/r11rel`` in a clone of ``eb423f4`` (clean tree)
with build/ linked to f20's build folder, 17:05 to 17:47 UTC on 2026-12-24:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS evpn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

report.json: verdict PASS, release true, nothing not run; the GDS it read has the SHA-256 of f20's
(``739f8074...1116658``), and every figure is f20's (setup +25.73 ps, hold +4.854 ps, 92.884 mW). Exit status 0.
Release 1.1 is named at ``eb423f4`` on that run. Its views are those that ``make views`` wrote from the same database
in f20 (``VIEWS PASS``).

The record (runs/signoff.csv) is still f17e's, release 1.0's. A run with ``--release --record`` stopped at once
("SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own"); a run with
``--record`` alone was begun at 17:57 UTC and stopped at 18:20 UTC, when the machine's free memory fell to 4 GB
beside the trial below and the clean rebuild's global route. Release 1.1's figures lie within the record's 2% band
(record 18 of 18 in the release run), so the record was not renewed; renewing it on the clean rebuild's database is
left to the sitting that finishes it.

The clean rebuild (begun)
-------------------------

``make signoff NUM_CORES=12`` in a clone of ``eb423f4`` (``/work``-local, clean tree) with build/ linked to an empty
folder, started at 17:05 UTC. Synthesis, floorplan, placement, clock tree and global route ended (global route at
about 18:40 UTC, slower than f18's 34 minutes beside the sign-off runs above). At 18:40 the detailed route started
while the ECO trial below held 20 GB, and with both the machine had 3 GB left; the rebuild's make was stopped
(``kill -TERM`` on its process group) 2 minutes into the route, its global-routed database kept, and started again
in the same clone and build folder at 19:53 UTC. ``make source-dates`` found the sources equal to the build's stamp
("dated back for ORFS"), ORFS had "Nothing to be done" for floorplan, place, cts and grt, and the detailed route
started again from the kept global-routed database.

The detailed route ran 19:54 to 21:58 UTC (1 h 54 min 43 s, peak 33.5 GB), beside a CI check of 3 threads, with
the same violations after each iteration as f20's (20,261, 2,470, 1,481, 100, ... 0).

Every database of the clean rebuild so far is byte for byte f20's (``md5sum`` of each file in both build folders):

.. list-table::
   :header-rows: 1

   * - File (base variant)
     - clean rebuild of ``eb423f4``
     - f20 (``ac8450d``, setting on the command line)
   * - 1_2_yosys.v
     - f194153cec79...
     - f194153cec79...
   * - 3_place.odb
     - 031bd19eaa72...
     - 031bd19eaa72...
   * - 4_cts.odb
     - a506e935237e...
     - a506e935237e...
   * - 5_1_grt.odb
     - ae824cc16f10...
     - ae824cc16f10...
   * - 5_2_route.odb
     - 790de8df4059...
     - 790de8df4059...
   * - 6_1_fill.odb
     - fd4936fb0d90...
     - fd4936fb0d90...
   * - 6_final.v
     - e8f38b43ab3d...
     - e8f38b43ab3d...
   * - 6_final.spef
     - equal to f20's but for its ``*DATE`` line
     - 

and the clock tree log gives the same line in both: "103 port buffers moved to their pins, 3504.8 um in all". The
ECO round (which reads the base variant's 6_1_fill.odb and 6_final.spef), the last repairs and the sign-off run of
the rebuild had not run when this record was written: the ECO round started at about 22:05 UTC, and the end of the
session stops it. They are carried on in the same clone and build folder in the next sitting; since the ECO round's
inputs equal f20's, f20's round (1 h 58 min) is what to expect.

ECO round with a held route (trial)
-----------------------------------

The ECO round routes the whole block again after its repairs (``ECO_REROUTE=all``), since f14's incremental route
stopped with DRT-1231 on pins of nets it had not touched; in f20 the round took 1 h 58 min at 12 threads, nearly all
of it the route. The last repairs have routed their changed nets with every other wire held as fixed shapes since
f16 (flow/eco_final_route.py). Commit ``1c3afc1`` gives the round the same route as a setting, off by default:

- ``ECO_REROUTE=held``: flow/eco.tcl makes the round's repairs as before, removes the wires of the nets whose pins
  changed, gives them guides by the incremental global route, and writes the database (5_9_eco_route_in.odb), the
  changed nets and the cells that the repairs added or resized (5_9_eco_touched_cells).
- flow/eco_final_route.py, with ``HELD_ROUTE_STEM=5_9_eco`` for its file names, also removes the wire of every kept
  net with a wire or via on M1 or M2 over a touched cell (whose pins may now lie under it) and routes it with the
  changed nets; every other net is held. The rounds that release kept nets in markers and widen guides are those of
  the last repairs (Makefile ``held_route``, now one definition for both stages). ``make eco-final-route-trial``
  passed after the change (5 min 21 s).

Trial: ``make -o final eco ECO_VARIANT=eco_held ECO_REROUTE=held NUM_CORES=3`` in a clone of ``1c3afc1`` with
build/ linked to f20's build folder, so on f20's routed base variant, from 17:06 UTC.

The repairs were those of f20's round, as they must be with the same database and margins: 438 nets changed,
70,497 cells without fillers against 70,288 (17:06 to 17:11 UTC). The round wrote 438 changed nets and 219 touched
cells. (Its "after, global route parasitics" line, setup +167.9 ps and hold -34.9 ps, is not comparable with f20's
+37.8 and +0.8 ps: with only the changed nets routed globally, the estimate lacks the held nets' global routes, so
it is not used.)

The held route, round 0, 17:12 to 19:48 UTC at 3 threads beside the other runs of this record:

.. code-block:: text

   [INFO FLW-0960] 265 kept nets with a shape on M1 or M2 over the 219 touched cells, routed with the changed nets
   [INFO FLW-0960] 60014 nets held as 1169950 fixed shapes, 703 nets to route
   pin access 17 min 9 s; iteration 0 48 min 10 s, 1,890 violations; then 214, 117, 19, 10, 10, 6, ... 2 from the
   14th iteration to the last; cpu time 6 h 20 min, elapsed 2 h 18 min for the route, peak 19.6 GB
   [INFO FLW-0960] marker Cut Short on V4 at (180.7680, 183.6480) um: net10768 (changed net)
   [INFO FLW-0960] marker Metal Spacing on M3 at (191.3040, 177.5210) um: net18996 (changed net)
   [INFO FLW-0960] changed nets in markers, their guides widened in the next round: net10768 net18996
   [ERROR FLW-0961] 2 router markers on the changed nets, in .../eco_held/5_9_eco_drc.rpt

Both markers lie at the sensor keep-out (the sensor spans about x 182 to 196 and y 181.5 to 193.5 um, its halo 4 um
more): a V4 cut in the keep-out's blockage at its west edge and an M3 spacing at its south edge, y = 177.5 um, the
row where f16's held route left ``_07354_`` against the halo's M3 blockage. The make began round 1 with those two
nets' guides widened; it was stopped 3 minutes in, at 19:51 UTC, to give the clean rebuild's detailed route the
memory (the two routes together need about 50 GB of the machine's 47). So the trial does not yet show a finished
round: what it shows is that the held route of f20's round, 703 nets among 60,014 held, converges to 2 markers,
both at the sensor keep-out, in 37% of the cpu time of f20's whole-block route (6 h 20 min against 17 h 9 min, read
from the two logs' last DRT-0267 lines; f20's took 1 h 39 min elapsed at 12 threads, 35.7 GB at its peak, against
19.6 GB here).

What would decide it, not run: the round again at 12 threads alone, and either round 1 with the widened guides or,
as the whole-block route does, the two marker nets left to the last repairs, whose box route (inside the pins'
bounding box and off the keep-out on M1 to M4) closed f17's halo marker. The setting stays off by default, and
release 1.1 uses the whole-block route.
