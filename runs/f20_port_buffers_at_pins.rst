f20: output port buffers at their pins, carried through routing; a shift-path hold margin trial
===============================================================================================

f19 (runs/f19_clean_signoff.rst) began a pass with the output port buffers moved to their pins
(``OUTPUT_BUFFERS_AT_PINS=1``) and stopped it in its detailed route at the end of that session. f20 carries that pass
on and, beside it, tries a hold margin of its own on the scan shift paths. Both address the README's open items; the
signed-off flow and release 1.0 are not changed by either.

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
