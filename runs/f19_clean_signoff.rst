f19: release 1.0 signed off from a clean checkout
=================================================

f18 (runs/f18_clean_rebuild.rst) started ``make signoff NUM_CORES=12 SIGNOFF_RUN=build/signoff/r10`` in a clone of
the release commit ``969fa81`` with build/ linked to an empty folder, and the end of that session stopped it in the
ECO round's route. The clone and its build folder were kept. f19 is the same command in the same clone, unchanged
and still at ``969fa81`` with a clean tree, started again at 04:16 UTC: make kept every finished stage of the base
variant, ORFS's steps reported "Nothing to be done" from floorplan to route (the clone's files are older than the
results it made; ``make source-dates`` is not in the release commit and was not needed), only the GDS merge of
the final step ran again (19 s), and the ECO round, which had no finished result, ran from its start. So every
database of this run was made from an empty build/ by ``make signoff`` at the release commit, in two sittings, and
nothing in it was copied from an earlier build.

Result
------

.. code-block:: text

   SIGNOFF PASS evpn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff/pending is empty. The record check, which f17e (the recording run) had not yet had figures for, is among
the 29: "18 of 18" recorded figures of runs/signoff.csv within their bands, each equal to the committed value. The
own checks and their bad cases ran in the same target and passed (each bad case failed as it must): check_floorplan
"all passed" on the eco_final database, vdda_drop 1.141% of 0.63 V (7.19 mV, at most 12.6 mV), the scan shift
simulation (16 chains shifted and unloaded, 0 wrong flop states of 12,958,304), the four-state reset simulation
(no control output unknown from edge 5 of its clock after reset). make reported no failed recipe (its exit status
itself was not captured by the shell that started it; the target exits 1 and make prints an error when any part
fails).

Times at 12 threads, on this machine, with nothing else running: the ECO round 04:16 to 06:39 UTC (its full route
2 h 1 min 46 s, peak 35.6 GB, to the 60th iteration), the last repairs 06:39 to 06:51 (held route 3 min), the sign-off run
06:51 to 07:35 with the own checks beside it (done at 07:20). With f18's base variant (3 h 26 min), the whole
``make signoff`` from an empty build/ takes about 6 h 45 min here.

Against the release figures
---------------------------

Every figure compared is equal to f17e's, the run the README's targets table and runs/signoff.csv came from:

.. list-table::
   :header-rows: 1

   * - Point
     - f19 (clean checkout of ``969fa81``)
     - f17e (``f030927``, base and ECO round from f16's rebuild)
   * - ECO round, route (iterations' violations)
     - 20,122, 2,419, 1,622, 135, 60, 20, ... 1 after the 60th iteration
     - 1 marker left
   * - ECO round, flow's estimate after the route
     - setup +39.9 ps, hold -1.7 ps, 1 slew violation
     - the same
   * - Last repairs, before
     - setup -15.4 ps, TNS -29.2 ps, hold +0.3 ps, 2 slew violations, 1 router marker
     - the same
   * - Last repairs
     - 7 swaps to SLVT (``_71886_``, ``_72223_``, ``_72301_``, ``_72169_``, ``_72197_``, ``_73429_``,
       ``_71895_``), setup +15.1 ps; slew buffers at (277.9, 236.8) and (277.9, 110.4) um; ``_07354_`` routed
       again inside its bounding box; 5 nets routed among held wires; 70,418 cells
     - the same
   * - Setup at SS, TT, FF (func)
     - +15.093, +165.16, +231.46 ps
     - +15.093, +165.2, +231.5 ps
   * - Hold at SS, TT, FF (func and shift)
     - +25.684, +10.899, +0.275 ps
     - +25.7, +10.9, +0.3 ps
   * - Slew, capacitance (SS)
     - 0 pins over; worst 301.0 ps at ``_51529_/A``; 9.533 fF at ``_79265_/Y``
     - the same
   * - Clock slew (TT)
     - 36.969 ps
     - 37.0 ps
   * - Routing
     - 0 violations, 0 opens of 60,666 signal nets, 0 shorts
     - the same
   * - DRC, LVS
     - pass (320 of 1,596 windows; 258 rules); pass (0 opens of 60,669 nets)
     - the same
   * - Static drop VDD, VSS, VDDA
     - 2.2206%, 2.4625%, 1.1411%
     - 2.22%, 2.46%, 1.14%
   * - Power (SS, workload)
     - 92.879 mW
     - 92.879 mW
   * - Wire length, placed cells
     - 820,301 um, 60,010
     - the same

The layout picture of this run's eco_final database (``$PYTHON_EXE scripts/layout_picture.py``) is byte for byte
runs/layout.png, the picture of f17e's.

What this closes: the clean-checkout ``make signoff`` of the release commit ends ``SIGNOFF PASS`` with signoff/pending
empty and reproduces the README's figures, so the targets table now names this run as well as f17e.

Release check on this database
------------------------------

``signoff run signoff/evpn_engine.toml --release --out build/signoff/r10rel`` in the same clone at ``969fa81``,
on this run's eco_final database, 07:57 to 08:41 UTC:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS evpn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the release bars applied (report.json: verdict PASS, release true, nothing not run) and exit status 0. Its
report names the inputs it read by SHA-256, among them the eco_final GDS ``990af79b...f208f3d`` (in full:
``990af79bba0b7a1f2b343870af28dfdfadacf47285c2975dc0a007b0e1208f3d``), database ``f60fc5c5...`` and netlist
``d2103f83...``; earlier records did not name these hashes, so they are given here for later rebuilds to compare,
not compared with f17e's.

A trial pass begun in this session
----------------------------------

The views' arcs check is the one open item whose fix has a trial that passes at global route (f18: output port
buffers moved to their pins, ``OUTPUT_BUFFERS_AT_PINS=1``). A whole pass with it on was begun at 07:58 UTC, beside
the release check above: a clone of ``ac8450d`` with build/ linked to another empty folder under /var/cache, into
which f18's base variant through placement (results, reports, logs, and build/flow/sources.sha1) was copied, then
``make signoff NUM_CORES=12 OUTPUT_BUFFERS_AT_PINS=1 SIGNOFF_RUN=build/signoff/pb``.

``make source-dates`` found the clone's sources equal to the stamp ("sources as in .../sources.sha1: dated back for
ORFS"), and ORFS then had "Nothing to be done" for floorplan and place, so the content stamp took over from the
dates as meant. The clock tree and global route gave f18's trial figures again, at 12 threads instead of 3:

.. list-table::
   :header-rows: 1

   * - Point
     - pins pass (f19, 12 threads)
     - f18's trial ``t18-port`` (3 threads)
   * - Port buffers moved
     - 103, 3,504.8 um
     - 103, 3,504.8 um
   * - Clock tree
     - 13 min 11 s; 4,953 hold buffers; axi_clk 10 balance buffers, clk leads by 8.2 ps
     - 4,953 hold buffers
   * - Global route
     - 39 min 35 s; 366 slew violations, 507 buffers in 309 nets, 865 + 1 hold buffers; overflow 0 (usage
       10.56%); worst slack max +46.7 ps, min +15.0 ps
     - the same figures

Its detailed route started at 08:52 UTC. At 12 threads it takes about 2 hours, then the ECO round (about 2 h 23
min), the last repairs and the sign-off run, so it cannot end within this session and is stopped with it; the
global-routed database stays in that build folder for a later session (the stage restarts from it by its content
stamp only with the setting on: the trial hooks are not in the clock tree stage's stamp, so this folder is for the
trial alone).

The views on that global-routed database at all three corners, each timing view in its own session (``make views
NUM_CORES=2 VIEWS_STEPS="layout slow typical fast check" VIEWS_ODB=.../base/5_1_grt.odb VIEWS_GDS=/nonexistent
VIEWS_DIR=build/views_pins_grt``, 08:52 to 08:55 UTC, beside the detailed route). Both the views and the own timing
use the placement parasitic estimate, since the database is not routed; these are not sign-off figures:

.. code-block:: text

   FAIL  files                  missing: evpn_engine.gds, evpn_engine.spef
   PASS  arcs_slow              221 outputs, view less own timing at 10 fF at most +1.05 ps (ntf_data[15]), ...
   PASS  arcs_typical           221 outputs, view less own timing at 10 fF at most +0.69 ps (ntf_data[15]), ...
   PASS  arcs_fast              221 outputs, view less own timing at 10 fF at most +0.51 ps (ntf_data[15]), ...
   PASS  clock_to_output        221 outputs, slow not later than fast: , no clock arc: {axi_bresp[0]} {axi_rresp[0]}

The files item fails because an unrouted database has no GDS and no SPEF, as the check is meant to; every other
item passed (ports, LEF, netlist, SDC by mode, the sensor's views). f18 had run the slow corner only; with the port
buffers at their pins the typical and fast views now also agree with the block's own timing within 0.69 and
0.51 ps at global route, against +10.75 and +11.10 ps on f17e's routed database without the setting. Whether that
holds after detailed route and the ECO rounds is what the pass above has still to show.

Not run in f19
--------------

- ``make views`` on this database: its views would come from the same database content as f17e's, whose views and
  their check (arcs_slow, arcs_typical and arcs_fast failing, every other item passing) the README gives.
- No change to the flow or the design was made on the signed-off path. The pins pass was not carried past the start
  of its detailed route, so the views' arcs item stays open; the scan hold buffer item was not worked on (a smaller
  hold margin for the shift paths alone is still untried).
- CI of this landing had not run when this record was written (the landing run does it).
