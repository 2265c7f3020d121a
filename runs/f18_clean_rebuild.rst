f18: release 1.0 rebuilt from a clean checkout, and two trials toward the open items
===================================================================================

A new machine with an empty /var/cache: a clone of the release commit ``969fa81`` with build/ linked to an empty
folder under /var/cache, then ``make signoff NUM_CORES=12 SIGNOFF_RUN=build/signoff/r10`` from 21:39 UTC. Nothing
was copied from an earlier build. Beside it, at 2 or 3 threads, two trials of the open items ran from the placed
database that this run made, each in a variant of its own in another clone (``make port-buffer-trial`` and
``make scan-order-trial``, below), with commit ``1a69414``. Commit ``98f6f2c`` then moved their code out of the
signed-off flow's scripts into trial hooks (flow/trial_pre_cts.tcl, flow/trial_post_cts.tcl) without a change of
function, so that the clock tree stage's scripts and content stamp are release 1.0's again. Both trials were started
again with ``98f6f2c`` and stopped in their global route, to give the ECO round the cores; their clock tree stages
gave the same lines as before (the same 103 moves and 4,953 hold buffers; the same chain lines below).

Clean rebuild
-------------

The stages of the base variant, from the flow's logs of this run (elapsed time at 12 threads; from 23:27 UTC the
two trials below ran beside it at 2 and 3 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - f18 (clean checkout of ``969fa81``)
     - f16 (clean checkout of ``f50ab48``, same flow inputs)
   * - Synthesis to detailed placement
     - 21:39 to 22:13 UTC (global placement 21 min 10 s)
     -
   * - Clock tree
     - 12 min 58 s; 4,953 hold buffers; axi_clk 10 balance buffers, clk leads by 8.2 ps
     -
   * - Global route
     - 34 min 4 s; 333 slew violations, 454 buffers in 281 nets, 842 + 1 hold buffers, no overflow; worst slack
       max +45.9 ps, min +15.0 ps
     - 454 slew buffers, 842 hold buffers, no overflow
   * - Detailed route
     - 1 h 58 min 21 s at 12 threads, peak 34.5 GB, 0 violations
     - 1 h 18 min 46 s at 12 threads, peak 33.1 GB, 0 violations
   * - Final (flow's timing on its own extraction)
     - setup +16.0 ps (``report_worst_slack``: 15.97), 01:05 UTC
     - setup +16.0 ps (15.97)
   * - ECO round, repair
     - before: setup 16.0 ps, hold -0.9 ps; 126 slew violations, 125 buffers in 119 nets, 7 cells resized, 77 hold
       buffers, 424 nets changed, 70,416 cells against 70,212
     - the same figures
   * - ECO round, route
     - the whole block routed again from 01:26 UTC: 20,122 violations after the first iteration (39 min), 2,419 after
       the second, then 1,622, 135, 60, 20 and down to 4 in the 26th iteration at 03:16 UTC; stopped by the end of
       the session before it ended
     - 1 marker left through the stubborn-tile iterations

Every figure compared came out as in f16, and f16's as in f15, so this clean build reproduces the base variant and
the ECO round's repair of release 1.0's records. The detailed route took 40 minutes longer than f16's; the two trials' 5 threads ran beside its 12 on 15 cores for
most of it, and how much of the difference that explains was not measured.

The run was stopped in the ECO round's route, so this rebuild reached neither the ECO variant nor the last repairs
nor the sign-off run; the release figures stay f17e's. On this machine the whole ``make signoff`` takes longer than
one working session: 3 h 26 min for the base variant here, the ECO round over 2 h 10 min (f16: about 1 h 50 min),
then about 13 minutes for the last repairs and 50 for the sign-off run.

The build is kept outside the repository (under /var/cache on this machine). Its build/flow/sources.sha1 was
written by hand after the run had started, from the release commit's checkout in which it ran: the hash that
``make source-dates`` computes from the files ORFS tracks by date (``d5040c78``), equal in that checkout and at the
later commits of this pass, whose flow inputs differ from the release commit's only by the trial hooks, which are
off. A later ``make signoff NUM_CORES=12`` in a fresh checkout of such a commit on that build dates those files back
and keeps the base variant (each stage's hook scripts are still checked by content); it then runs the ECO round
again from its start, the last repairs and the sign-off run, about 3 h in all.


Trial: output port buffers at their pins
----------------------------------------

Cause read first. OpenSTA's ``write_timing_model`` (search/MakeTimingModel.cc, ``makeGateModelTable``) makes an
output's arc from the port's own arrival, taken with its wire to the port, plus the port driver's own table delay at
each load less that delay at the port's own load. The chip's load therefore adds only what it costs the driver as a
lumped capacitance; the resistance of the wire between the driver and the pin to that load is not in the arc. The
block's own timing with the same load at the port counts it. So the views' arcs check fails wherever the driver of
a port stands far from its pin, by up to R(wire) times the load.

Where the buffers stand. In this run's clock tree stage, with ``OUTPUT_BUFFERS_AT_PINS=1`` (flow/port_buffers.tcl):
of the outputs driven by a buffer of their own, 103 stood more than 1 um from their pins and were moved to them,
3,504.8 um in all. Among them ``axi_rdata[0..19]`` (``output321`` to ``output352``, 101.9 to 147.5 um),
``axi_rdata[20..31]`` (repeaters ``wire7427`` to ``wire7438`` that placement's repair put on these nets, 70.7 to
76.3 um), ``sensor_trip`` (126.9 um), ``axi_rresp[1]`` (45.2 um), and ntf_data buffers 1 to 15 um from their pins.

``make port-buffer-trial NUM_CORES=3`` in a second clone (the base variant's 3_place and 5_1_grt databases of this
run copied in; 23:27 to 00:38 UTC) ran the clock tree stage and the global route in the variant port_trial,
then the slow timing view and the views' check on both global-routed databases. Neither is routed, so the view
and the own timing both use the placement parasitic estimate; these are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - At global route
     - base variant (this run)
     - port_trial
   * - Buffers moved to their pins
     - 0
     - 103 (3,504.8 um)
   * - Slew repair
     - 333 violations, 454 buffers in 281 nets
     - 366 violations, 507 buffers in 309 nets
   * - Hold buffers (clock tree stage; global route)
     - 4,953; 842 + 1
     - 4,953; 865 + 1
   * - Setup, worst slack at SS (flow's estimate)
     - +45.9 ps
     - +46.7 ps
   * - Hold, worst slack
     - +15.0 ps
     - +15.0 ps
   * - Overflow
     - 0 (usage 10.56%)
     - 0 (usage 10.56%)
   * - views arcs_slow (view less own timing at 10 fF)
     - FAIL: 48 outputs over 2 ps, at most +27.87 ps (``axi_rdata[14]``); ``sensor_trip`` +27.06 ps
     - PASS: at most +1.05 ps (``ntf_data[15]``)

A first trial with a 5 um threshold (not committed as such; same script otherwise) left 5 ntf_data outputs at
+2.09 to +2.93 ps, whose BUFx2 drivers stood 3 to 5 um from their pins; hence the 1 um threshold.

What this shows: with the port buffers at their pins the slow view's arcs agree with the block's own timing to
within 1.05 ps on placement parasitics, for 53 more repair buffers, 23 more hold buffers and no loss of setup at
global route. It does not show the routed figures of the views at SS, TT and FF, which need a whole pass from the
clock tree stage with the setting on. The signed-off flow does not set it; the setting stays off until such a
pass has signed off.

Trial: scan chains in clock leaf order
--------------------------------------

The open item said, from f14's count, that most hold buffers sit on scan shift paths between flops on different
clock leaf nets, and that chains stitched again in leaf order after the tree should remove most of them.
flow/scan_leaf_order.tcl (``SCAN_LEAF_ORDER=1``) does that after the tree and before the clock tree stage's
repair: each chain keeps its flops, length and ports; its leaf groups are ordered in the serpentine of
scan_stitch.tcl by their centres, and the flops of a group in the same direction. 25 buffers that placement had put
on chain nets were removed. ``make scan-order-trial NUM_CORES=2`` in the second clone (23:28 to 00:47 UTC), then
scripts/hold_buffer_report.tcl on both variants:

.. code-block:: text

   [INFO FLW-0919] 16 chains in leaf order: neighbours on different leaves 5837 before, 802 after; 25 chain buffers removed

.. list-table::
   :header-rows: 1

   * - Hold buffer report
     - base variant, clock tree
     - scan_trial, clock tree
     - base variant, global route
     - scan_trial, global route
   * - Hold buffers
     - 4,953
     - 5,083
     - 5,796
     - 5,468
   * - Feeding scan inputs only
     - 2,995
     - 3,029
     - 3,453
     - 3,086
   * - Chain neighbours on one leaf net: pairs, hold buffers
     - 5,240, 131
     - 10,275, 3,294
     - 5,240, 228
     - 10,274, 3,363
   * - Chain neighbours on different leaf nets: pairs, hold buffers
     - 5,832, 3,392
     - 802, 456
     - 5,831, 3,797
     - 798, 499
   * - Setup, worst slack at SS (flow's estimate)
     -
     -
     - +45.9 ps
     - +41.9 ps

What this shows: leaf order does not remove the scan hold buffers. It cut the pairs on different leaves from 5,832
to 802, but the pairs on one leaf, which needed 131 buffers in the base order, needed 3,294 in leaf order: at the
clock tree the total rose by 130 (5,083 against 4,953), and at global route it fell by 328 (5,468 against 5,796)
with 4 ps less setup.

Why one-leaf neighbours need them: two of the trial's hold-buffered pairs on one leaf net, read at FF on its clock
tree database (``report_checks -path_delay min`` from the launching CLK to the SI pin; the query script was not
committed), 2.75 and 1.57 um apart. The clock paths are common up to the leaf buffer, so reconvergence pessimism
gives back all of the early/late derate (22.99 ps); the hold requirement is then the SI pin's 5.1 ps plus 8 ps of
uncertainty, and the path is the flop's clock-to-QN of 27.4 ps and a wire of under 0.1 ps. Without the buffer the
slack is 14.3 ps, under the flow's 15 ps hold margin (HOLD_SLACK_MARGIN), so the repair buffers every such hop.
In location order, one-leaf neighbours are on average farther apart, and most of them clear 15 ps by a wire of a
few um. So most scan hold buffers come from the repair margin against a clock-to-QN that is barely above the
requirement, not from skew; leaf order only makes the hops shorter. Ways that would act on that, none of them
tried: a smaller hold margin for the shift paths alone (the repair takes one margin for all), or a few um of wire
on each hop by order, as location order gives now. The setting stays off and the item stays open.

Not run in f18
--------------

- The ECO round's route to its end, the last repairs and the sign-off run of the clean rebuild; the own checks and
  their bad cases, ``make views`` and ``signoff run --release`` on a rebuilt database. CI was not run in this pass
  before landing (the landing run does it).
- Either trial past global route: no detailed route, no routed views, no sign-off run with a trial setting on.
- The paths of the base order's one-leaf scan hops were not read; why they mostly clear the 15 ps margin is inferred
  from their greater spacing, not measured.
- Left alone: the held route's check of new wires against held ones (README, Open).
