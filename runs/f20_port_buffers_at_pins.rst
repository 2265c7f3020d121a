f20: output port buffers at their pins, carried through routing; a shift-path hold margin trial
===============================================================================================

f19 (runs/f19_clean_signoff.rst) began a pass with the output port buffers moved to their pins
(``OUTPUT_BUFFERS_AT_PINS=1``) and stopped it in its detailed route at the end of that session. f20 carries that pass
on to sign-off and writes its hand-off views, and beside it tries a hold margin of its own on the scan shift paths.
Both address the README's open items; the signed-off flow's default and release 1.0 are not changed by either.

The pass with the port buffers at their pins
--------------------------------------------

The same command in the same clone (``/work``-local clone of ``ac8450d``, clean tree, build/ linked to the folder
that f19 left), started again at 10:06 UTC::

   make signoff NUM_CORES=12 OUTPUT_BUFFERS_AT_PINS=1 SIGNOFF_RUN=build/signoff/pb

``make source-dates`` again found the sources equal to the stamp ("dated back for ORFS"), and ORFS had "Nothing to
be done" for floorplan, place, cts and grt, so the detailed route started from f19's global-routed database, whose
figures f19's record gives (103 port buffers moved 3,504.8 um, 4,953 hold buffers at the tree, 865 + 1 at global
route, overflow 0, setup +46.7 ps, hold +15.0 ps).

.. list-table::
   :header-rows: 1

   * - Point
     - f20 (port buffers at their pins)
     - f19 (release 1.0, setting off)
   * - Base variant's detailed route
     - 10:06 to 12:08 UTC (2 h 2 min 2 s, peak 34.0 GB); 20,261 then 2,470 violations after the first two
       iterations, 0 at the end
     - (f18's base variant) 0 at the end
   * - Base variant, flow's estimate on its extracted wires (the ECO round's "before")
     - setup -8.8 ps, TNS -8.8 ps, hold -2.2 ps, 0 slew violations
     - setup +16.0 ps, TNS 0.0 ps, hold -0.9 ps, 0 slew violations
   * - ECO round (12:14 to 14:12 UTC)
     - 118 slew violations: 6 resized, 116 buffers in 112 nets; 4 setup endpoints: 4 threshold-voltage swaps;
       56 hold endpoints: 91 hold buffers; 438 nets changed, 70,497 cells without fillers against 70,288; after,
       on global route parasitics, setup +37.8 ps, hold +0.8 ps; full route 19,951, 2,341, 1,554, 86, ... 0
       violations
     - after, on global route parasitics, setup +39.9 ps, hold -1.7 ps, 1 slew violation; full route to 1
       violation after the 60th iteration (2 h 1 min 46 s); the last repairs then began at setup -15.4 ps
   * - Last repairs (14:12 to 14:20 UTC)
     - nothing to repair: setup +25.7 ps, hold +5.2 ps, 0 slew violations, 0 router markers; 0 nets routed again
     - 7 swaps to SLVT, 2 slew buffers, 5 nets routed among held wires
   * - Sign-off (14:20 to 14:58 UTC)
     - ``SIGNOFF PASS evpn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``; record
       18 of 18; signoff/pending empty
     - the same line
   * - Setup at SS, TT, FF (func)
     - +25.73, +164.01, +230.06 ps (SS: ``u_update_engine.decided_way[0]`` to ``mac_eng_write_data[362]``)
     - +15.093, +165.16, +231.46 ps
   * - Hold at SS, TT, FF (func and shift)
     - +20.03, +11.57, +4.854 ps (FF: ``scan_in[9]`` to ``u_arp_lookup.s4_raw[166]`` SI)
     - +25.684, +10.899, +0.275 ps
   * - Slew, capacitance (SS)
     - 0 pins over; worst 272.6 ps at ``_51624_/A``; 9.544 fF at ``_79544_/Y``
     - 0 pins over; worst 301.0 ps; 9.533 fF
   * - Clock slew (TT), port skew (clk, TT)
     - 37.469 ps; 19.2 ps
     - 36.969 ps
   * - Routing
     - 0 violations, 0 opens of 60,745 signal nets, 0 shorts
     - 0 violations, 0 opens of 60,666
   * - DRC, LVS
     - pass (320 of 1,596 windows; 258 rules); pass (0 opens of 60,748 nets)
     - the same items pass
   * - Static drop VDD, VSS, VDDA
     - 2.2203%, 2.4624%, 1.1411%
     - 2.2206%, 2.4625%, 1.1411%
   * - Power (SS, workload)
     - 92.884 mW
     - 92.879 mW
   * - Wire length, placed cells, cell area
     - 820,639 um, 60,089, 9,253.5 um2
     - 820,301 um, 60,010, 9,244.1 um2

The own checks and their bad cases ran in the same target and passed: check_floorplan "all passed" on the eco_final
database (utilization 53.1%, SLVT 9.1% of 60,089 cells, M7 band 0 shapes inside, keep-out 0 shapes, 16 chains
767 to 768 flops), vdda_drop 1.141% of 0.63 V (7.19 mV), the scan shift simulation (16 chains, 0 wrong of
12,958,304 flop states), the four-state reset simulation; every bad case failed as it must; make ended with status
0. The sign-off report names the eco_final GDS by SHA-256
``739f80745d2081c0f084b2bfe5d4a2a0d88c0e770bb9f7b47217c540a1116658``.

The hand-off views of this database
-----------------------------------

``make views NUM_CORES=2`` in the same clone on the eco_final database, beside the sign-off run (14:31 to 14:46
UTC), each timing view in its own session, from the sign-off's extraction rules:

.. code-block:: text

   PASS  files                  missing:
   PASS  arcs_slow              221 outputs, view less own timing at 10 fF at most +0.02 ps (arp_rsp_mac[0]), ...
   PASS  arcs_typical           221 outputs, view less own timing at 10 fF at most +0.02 ps (ntf_data[15]), ...
   PASS  arcs_fast              221 outputs, view less own timing at 10 fF at most +0.02 ps (arp_rsp_valid), ...
   PASS  clock_to_output        221 outputs, slow not later than fast: , no clock arc: {axi_bresp[0]} {axi_rresp[0]}
   VIEWS clk to mac_rsp_valid at 10 fF, slow    621.0 ps
   VIEWS clk to mac_rsp_valid at 10 fF, typical 478.5 ps
   VIEWS clk to mac_rsp_valid at 10 fF, fast    394.9 ps
   PASS  spef                   design evpn_engine, 60717 nets
   PASS  gds                    112310128 bytes, copy of 6_final.gds
   VIEWS PASS

Every item of the views' check passed (ports at each corner, LEF pins, outline and obstructions with no M7 band
rectangle, netlist, SDC by mode, the timing model's SDC without driving cells and port loads, the sensor's views).
Against release 1.0's views (f17e's database), where a view's clock-to-output differed from the block's own timing
by up to -17.12 ps at SS and +10.75 and +11.10 ps at TT and FF, the difference is now at most +0.02 ps at each
corner: with each output port's buffer at its pin, no wire of note lies between the driver that the model times and
the pin.

Release check on this database
------------------------------

``signoff run signoff/evpn_engine.toml --release --out build/signoff/pbrel`` in a clone of commit ``6060123``
(this record's first version) with build/ linked to the same folder, on this run's eco_final database, 15:01 to
15:44 UTC:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS evpn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the release bars applied (report.json: verdict PASS, release true, nothing not run) and exit status 0. This
shows the database meets the release bars; it does not make it a release (below).

What this closes and what it does not
-------------------------------------

The views' arcs check, open since f15, passes on a signed-off database built by ``make signoff`` with the setting on,
at no cost elsewhere: setup at SS is 10.6 ps better, hold at FF 4.6 ps better, the worst slew 28 ps lower, and the
last repairs had nothing to do. The setting is still off by default, so release 1.0 (commit ``969fa81``, f19) and
the README's targets table are unchanged, and the views that ship with release 1.0 keep their listed arcs misses.
Making the setting the flow's default changes the clock tree stage's inputs, so the next release needs the whole
``make signoff`` from a clean checkout of that commit (about 6 h 45 min here, two sittings) and its own
``--release`` run; neither has been run. This pass was made in a clone of ``ac8450d`` with the setting on make's
command line; the flow files of ``ac8450d`` and of this record's commit are the same apart from the shift-path
trial's hooks, which the setting does not use.

Trial: a hold margin of its own on the scan shift paths
-------------------------------------------------------

The open item on hold buffers: f18 counted 2,995 of the 4,953 hold buffers at the clock tree on paths that feed only
scan inputs, and read a scan hop between two flops of one clock leaf at +14.3 ps of hold at FF with no buffer, under
the flow's 15 ps repair margin. That margin is there for the functional paths, which lost up to 20 ps between global
and detailed route in f11.

``make shift-hold-trial NUM_CORES=3`` (commit ``4efe707``, in a clone whose build folder was given f18's base
variant from placement to global route, beside the pins pass's detailed route), 10:43 to 11:47 UTC. Its hooks
(flow/shift_hold_margin.tcl through flow/trial_shift_hold_cts.tcl and flow/trial_shift_hold_grt.tcl; the signed-off
flow does not set ``SHIFT_HOLD_MARGIN``) run each hold repair of the clock tree and global route stages twice: first
with the SI checks of every scan flop disabled (``set_disable_timing -from CLK -to SI`` on the SDFH lib cells) at the
flow's 15 ps, then with the checks back, hold alone at 10 ps, the ECO round's own margin, so that a round would not
add back what the trial leaves out. A probe on f18's 4_cts.odb first showed the method works: with the checks
disabled, ``report_checks -path_delay min -to`` one SI pin reported "No paths found", and after
``unset_disable_timing`` its path (+18.20 ps) was back.

.. list-table::
   :header-rows: 1

   * - Point
     - trial (shift paths at 10 ps)
     - f18's base variant (15 ps everywhere)
   * - Clock tree repair
     - 1,836 hold buffers with the SI checks off (851 endpoints), then 1,256 at 10 ps (1,062 endpoints); 15 min 57 s
       at 3 threads
     - 4,953 hold buffers
   * - Hold buffers at the clock tree, by what they feed
     - 3,092: scan inputs 1,248, other cells 1,382, SRAM inputs 287, register data 172; 84 fed by a port
     - 4,953: scan inputs 2,995, other cells 1,038, SRAM inputs 236, register data 150; 85 fed by a port
   * - Scan hops within one clock leaf (5,240) and across leaves (5,832), with a hold buffer
     - 0 and 1,246
     - 131 and 3,392
   * - Global route (45 min 17 s at 3 threads)
     - overflow 0; worst slack max +43.1 ps, min +10.0 ps; 57,867 cells
     - overflow 0; worst slack max +45.9 ps, min +15.0 ps; 59,804 cells
   * - Hold buffers at global route
     - 3,858: scan inputs 1,641, other cells 1,750, SRAM inputs 290, register data 174
     - 5,796: scan inputs 3,453, other cells 1,373, SRAM inputs 240, register data 152

So the shift margin, not the chain order, is where the scan hold buffers come from: at 10 ps the trial has 1,938
fewer hold buffers at global route (a third fewer, 3.2% fewer cells), and no hop within one leaf needs one. The
hold buffers on the way to other cells rose (1,382 against 1,038 at the tree, 1,750 against 1,373 at global
route); which paths they sit on was not read. The flow's figure of +10.0 ps
is the worst of all endpoints; the functional paths' own worst hold after the second repair was not reported
separately. A probe meant to read it on both global-routed databases (``load_design`` with placement parasitics)
gave -44.8 ps on ``command_data`` register inputs in both, a setting that differs from the flow's own estimate, so
it is not used.

Not known until a routed pass: how much of the 10 ps the shift paths keep through detailed route. In f19 the worst
hold at FF after sign-off, +0.3 ps, is already on a scan input; the ECO round repairs at 10 ps against extracted
wires and would add buffers where the route took more. The trial stays off in the signed-off flow.
