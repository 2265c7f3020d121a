# evpn_engine

`evpn_engine` is the EVPN MAC learning and ARP suppression engine of a leaf switch ASIC, one per 200 Gb/s ingress
pipeline. Every cycle it can look up one MAC key ({VNI, MAC}, answered with the remote tunnel endpoint or local port)
and one ARP key ({VNI, IPv4}, answered with the bound MAC), exactly 8 cycles after the request. It learns the source
addresses of decapsulated packets, ages them out, reports every MAC table change as a notice, and gives software
indirect table access over AXI4-Lite. It is one flat ASAP7 block at 1.0 GHz with 21 table SRAMs (`MAC_WAYS` = 5),
two notice SRAMs and the thermal and voltage sensor as a black box.

![Layout of run f22](runs/layout.png)

Run f22's signed-off database, its last repairs' variant (`scripts/layout_picture.py` on its final database): the
table SRAM columns west and east, the notice SRAMs, the sensor with its keep-out, the outline of the M7 band kept for
the chip's buses, and the standard cells as density in 4 um squares. Routing is not drawn.

## Status

The block is signed off by run f22 (runs/f22_failed_list.rst), which laid it out from an empty build/ on a new
machine with `make signoff NUM_CORES=12` at commit `5eef21a`, the RTL with the failed-list change. Its sign-off run
at commit `d67d1f2`, after the last repairs were run again with one more spot in flow/eco_final_avoid.txt, ended
`SIGNOFF PASS evpn_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` with
signoff/pending empty, and it wrote runs/signoff.csv (`--record`). Every own check and every bad case of `make
signoff` passed on the same database, and `make views` on it ended `VIEWS PASS`. Release 1.2 is named at commit
`94f59d6`, where `signoff run --release` on that database ended `SIGNOFF PASS evpn_engine: 29 passed` with the
release bars applied and the record check passing (18 of 18 against the renewed record). The flow files, RTL,
constraints and sensor views at this commit are those of `d67d1f2`.

The earlier releases (1.0 at `969fa81`, 1.1 at `eb423f4`) keep the failed-list defect, and their SDC views need
the sign-off installation. Their records are runs/f19_clean_signoff.rst and runs/f21_release_1_1.rst.

## Targets and measured figures

The figures come from run f22 on its last repairs' variant (eco_final): the sign-off run at `d67d1f2` and the own
checks of the same `make signoff` on the same database. Paths through the SRAMs rest on their typical-only timing
views with a 10% derate, so those figures are estimates. So are power and drop, since the SRAMs' and the sensor's
power is only what their views state.

| target | limit | measured | from |
|---|---|---|---|
| MAC lookups per 8 cycles | at least 7 | 7.0 | signoff bench, run test=workload |
| ARP lookups per 8 cycles | at least 7 | 7.0 | signoff bench, run test=workload |
| lookup latency | at most 8 cycles | 8 in every run | signoff bench |
| cells (first synthesis) | about 50,000, MAC_WAYS 3 to 5 | 51,074 at 5 ways | signoff size |
| cells after routing |  | 59,855 without fillers and taps | scripts/check_floorplan.tcl |
| setup at SS, func, routed | WNS not negative | +17.2 ps (u_update_engine.state[0] to u_learn_queue.failed_entry_key[189]); TT +186.9 ps, FF +252.6 ps | signoff slack |
| hold, func and shift, routed | WNS not negative | +3.8 ps at FF (u_mac_lookup.u_bank_arbiter.write_data[491] to the SI pin of write_data[343]), +17.1 ps at TT, +29.2 ps at SS | signoff slack |
| slew | at most 320 ps | 0 pins over; worst 297.1 ps at _52076_/A (SS) | signoff electrical |
| capacitance | Liberty limits | 0 pins over; worst 12.3 fF of 23.0 at _58478_/Y (FF) | signoff electrical |
| clock slew | at most 60 ps | 34.2 ps at TT | signoff clocks |
| utilization | 53% | 53.1% of the core (target 53 +- 5) | scripts/check_floorplan.tcl |
| aspect ratio | 1.0 to 1.3 | width/height 1.115 (418.0 x 375.0 um) | scripts/check_floorplan.tcl |
| SLVT share | at most 25% | 7.5% of 59,855 cells | scripts/check_floorplan.tcl |
| sensor centre from die centre | at most 25 um | 20.0 um | scripts/check_floorplan.tcl |
| SRAM clearance to sensor | at least 15 um | nearest SRAM 46.0 um from the sensor | scripts/check_floorplan.tcl |
| no M1 to M4 wire over sensor and halo but to its pins | none | 0 supply and 0 signal shapes on M1 to M4 over the keep-out outside the pin corridor, 60,480 routed signal nets | scripts/check_floorplan.tcl |
| M7 middle third free | no shape | M7 x 139.3 to 278.7 um: 0 pieces unblocked, 0 grid and 0 signal shapes inside | scripts/check_floorplan.tcl |
| scan chains | 16, balanced | 11,093 flops, lengths 767 to 768 but for 322 and 27; all 16 shifted and unloaded by `make scan-shift` (0 wrong of 12,958,304 flop states) | scripts/check_floorplan.tcl, scan shift simulation |
| detailed route | no violation | 0 violations, 0 opens of 60,508 signal nets, 0 shorts | signoff routing |
| DRC | no class beyond a stock block's | no marker outside the classes stock blocks break too, in the 320 of 1,596 windows sampled | signoff drc |
| LVS | clean | pass (the GDS's metal and vias traced to the cells' pins, 0 opens of 60,511 nets; the kit has no LVS deck) | signoff lvs |
| power |  | 92.5 mW at SS on the workload run (estimate) | signoff power |
| static drop, VDD and VSS | 3% | 2.29% and 2.57% | signoff ir |
| static drop, VDDA | 2% | 1.141% of 0.63 V, 7.19 mV at u_sensor_if.u_sensor (182.96, 191.844) | scripts/check_vdda_drop.py on signoff ir |
| hand-off views | read back; arcs within 2 ps of the block's timing; SDC readable alone | VIEWS PASS; clock-to-output at 10 fF within +0.02 ps of the block's own timing at SS, TT and FF, 221 outputs; each of the six SDC views read back without the sign-off installation, its 1,796 port delays equal to sign-off's own constraints of that mode and corner | `make views` |
| line and branch coverage | 90% | lines 100.0% (1,046 of 1,046), branches 99.7% (397 of 398) | signoff coverage |
| mutants | at least 85% drawn, 70% control | 96.7% drawn (29 of 30), 100% control (20 of 20); the survivor is shown unobservable by `make secded-mutant-check` | signoff mutants |

## Closed and open

Closed:
- Specification (doc/plan.rst, doc/interface.rst, doc/integration.rst) and the design-review table
  (doc/design_review.rst) with R1 to R13 and three further cases, each naming its bench run or sign-off check.
- Protocol models (model/, `make model`, outside CI) with their findings in model/FINDINGS.rst.
- RTL of every unit at full size, the reference model and the self-checking testbench (nine runs), passing
  sign-off's bench, coverage and mutants checks (in CI). The testbench's sensor reset window and its failed-list
  cases are seen to fail on patched copies of the RTL (`make bench-window-bad`, `make bench-failed-list-bad`, in CI).
- RTL freeze, with the outline fixed at 418 x 375 um and one change since, listed with its reason in doc/plan.rst
  (RTL freeze): the failed list is also emptied when a software command's MAC table write is granted, so that a key
  refused after a failed learn is learned or moved once software frees a way of its buckets or writes it. Test
  `learn` has a case for a RAW_WRITE that frees a way, a DELETE and an INSERT, and a RAW_WRITE of the key over
  another key's entry, and all three fail on the old rule.
- The interface specification's nine open points (read latency, SENSOR_STATUS after an AXI reset, overlapping
  resets, a listed key failing again, a due aging step waiting for room, the least AGE_INTERVAL, the aging timer
  after a core reset, when a lookup sees a noticed write, unused entry bits) are stated in doc/interface.rst.
- Static drop on VDD and VSS within the deck's M6 width rules (pairs of 0.544 um M6 straps at 2.7 um over the band),
  port buffers on every scan output, the V4 cut spacing at the sensor's pins, the ECO round's don't-use list, and a
  clock repeater for the sensor reset synchronizers, which sit over 100 um from any leaf of their clock.
- Hand-off views (`make views`): the SDC of each mode and corner written by `write_sdc` after the sign-off helper has
  resolved the port budgets, read back alone and held against sign-off's own constraints; the sensor's views; the
  timing views from an SDC without driving cells and port loads, whose clock-to-output includes the wire to each
  output pin, since the clock tree stage moves each output port's buffer to its pin (flow/port_buffers_at_pins.tcl).
- The last repairs (`make eco-final`): threshold-voltage swaps, slew and hold buffers, router markers of the ECO round
  routed again inside their pins' bounding box, and the changed nets routed among the kept wires, off the spots in
  flow/eco_final_avoid.txt where sign-off's drc found a rule that the router does not check against held wires.
- Sign-off of run f22 from an empty build/ on a new machine, with signoff/pending empty, every own check and its
  bad cases passing, and runs/signoff.csv recorded from it; release 1.2 with `signoff run --release` passing at
  `94f59d6` (29 passed, record 18 of 18).
- ORFS's date tracking: `make source-dates` dates back the repository files that ORFS tracks by date when their
  content equals that of the build's start, so a fresh checkout given a build folder keeps its stages (f22's
  sign-off continued that way after its first sign-off run).

Open:
- Hold buffers on scan shift paths: 4,839 hold buffers at the clock tree in f22 (4,953 in f18), most of them on
  scan inputs. A scan hop between flops of one clock leaf has about 14 ps of hold slack at FF without a buffer,
  under the repair's 15 ps margin. `make shift-hold-trial` (SHIFT_HOLD_MARGIN, off; run at `4efe707` on f18's
  placed database) halved them at the clock tree by a margin of its own on the shift paths, but has not been
  carried through detailed route (runs/f20_port_buffers_at_pins.rst).
- The last repairs' held route checks its new wires against the held ones with the router's own rules only. Sign-off
  found such a pair twice, an M3 corner spacing in f17 and an M4 line-end spacing in f22, and each spot is kept
  free in flow/eco_final_avoid.txt from then on. Pairs outside sign-off's sampled DRC windows (320 of 1,596) would
  not be seen. The f17 entry names that run's nets, and f22's layout may not need it, but it stays in the list and
  in the build, because f22's last repairs were routed with it and each box keeps the held route off only a few
  tens of nanometres of one track.
- The ECO round routes the whole block again (50 min in f22), since an incremental route stopped on pins of
  untouched nets. A held route of the round (`ECO_REROUTE=held`, off; tried at `1c3afc1` on f20's database) converged
  in 37% of the cpu time to 2 markers at the sensor keep-out, and its second round was not finished
  (runs/f21_release_1_1.rst).

## Use

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the layout picture, rumur for `make model`,
and the installed `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the landing test: `make ci` |
| `make ci` | sign-off's lock, design, bench, mutants and coverage checks, the flow through detailed placement with the landing checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies) and the floorplan check, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow by stage, into build/flow; a stage is redone when a script it reads has changed |
| `make eco` | the ECO round on the routed base variant: clock sinks far from their leaf buffer moved to a nearer leaf, slew, hold and setup repair against the flow's own extraction, then the whole block routed again from a fresh global route, final report and GDS in the eco variant; redone when the content of its inputs changes. `ECO_REROUTE=held` (a trial, off; last run at `1c3afc1`, f21) routes only the changed nets and the kept nets over the repaired cells, with every other wire held, as `make eco-final` does |
| `make eco-final` | the last repairs on the ECO variant's routed database against its own extraction: setup by threshold-voltage swaps made before the incremental global route, slew and hold by buffers, each router marker of the round by routing its nets again inside their pins' bounding box grown by 3 um and outside the sensor keep-out on M1 to M4, then the changed nets routed with every other wire held as fixed shapes (flow/eco_final_route.py; in up to two more rounds, a kept net in a marker on a changed net is released and routed too, and a changed net left in a marker gets widened guides; the route keeps off the spots listed in flow/eco_final_avoid.txt, where sign-off found a rule the router does not check against held wires), final report and GDS in the eco_final variant; redone when the content of its inputs changes |
| `make eco-final-route-trial` | the held route of `make eco-final` on the flow's gcd design: five nets routed again with every other wire held; the same route stopped after its first iteration, which must fail on the markers left on those nets, name the kept net in them and the changed net for wider guides; and the route again with that net released and those guides widened; the first route also keeps off a box of an avoid list, and a malformed list stops the script |
| `make signoff` | the flow to GDS, the ECO round, the last repairs, the whole `signoff run` on the eco_final variant, then the own checks on its final database (floorplan and keep-out targets, VDDA drop, scan shift, four-state reset) and all their bad cases, which run beside the sign-off run; it fails if any part failed |
| `make ir-estimate STAGE=...` | the flow's own static drop analysis on a stage's database, to rank grids and placements before routing |
| `make scan-order-trial`, `make shift-hold-trial` | trials of settings the signed-off flow does not use, from the base variant's placed database into a variant of their own through global route: scan chains stitched again in clock leaf order (last run at `1a69414`, f18), and a hold margin of its own on the scan shift paths (SHIFT_TRIAL_MARGIN, 10 ps; last run at `4efe707`, f20), each then the hold buffer report of both; outside CI |
| `make source-dates` | writes the content hash of the files ORFS tracks by date when build/flow/results is empty, and dates those files back when a later checkout has the same content; run by `make synth` and `make floorplan` |
| `make hold-buffer-report STAGE=...` | hold buffers of a stage by what they feed (scan inputs, SRAM inputs, other cells, ports) and the scan shift paths within and across clock leaf nets |
| `make secded-mutant-check` | the SEC-DED decoder in its use against the surviving mutant (must match) and an observable one (must differ); in CI |
| `make views` | the hand-off views in build/views (`VIEWS_DIR`, `VIEWS_STEPS` and `VIEWS_ODB` for a trial elsewhere): GDS, LEF, netlist, SPEF, the SDC of each mode and corner as that corner's session resolved its port budgets (`write_sdc`, readable without the sign-off installation), one Liberty a corner (each corner in its own session, from an SDC without driving cells and port loads) and the sensor's LEF, Liberty and model; a check step reads each back, and holds the SDC views' port delays against the constraints as the sign-off run's own sessions read them (`VIEWS_SIGNOFF`, default build/signoff/evpn_engine) |
| `make views-sdc-bad` | the views check on two bad copies of the slow functional SDC view (one delay 1 ps late, one reference pin of the wrong clock), each of which must fail it at the edited port; after `make views` |
| `make clock-report STAGE=...`, `make stage-report STAGE=...` | insertion delay of each clock tree and skew at the port registers; slack, area and cells of a stage |
| `make check-floorplan` | the floorplan, keep-out, band and scan targets on a placed or routed database (`PLACED_ODB=`) |
| `make check-floorplan-bad`, `make check-vdda-drop-bad`, `make scan-shift-bad`, `make four-state-bad`, `make bench-window-bad`, `make bench-failed-list-bad` | each own check on its bad cases, which must fail; the last two run the testbench's sensor reset window on two patched copies of the RTL and its failed-list cases on a copy whose failed list only aging steps empty (both in CI) |
| `make model` | the Murphi models of the table update protocol |
| `make scan-shift`, `make four-state` | the scan shift and four-state reset simulations |

Times at 12 threads on this machine, from an empty build/ (f22, beside testbench and views trials of 3 threads):
synthesis 1.5 min, global placement 10, clock tree 6, global route 20, detailed route 51 (peak 34.7 GB), the base
variant 1 h 41 min in all; the ECO round 54 min, most of it its full route; the last repairs 10 minutes; the
sign-off run 20 minutes, its DRC and routing checks the longest parts, with the own checks beside it; `make views`
14 minutes at 3 threads. The whole `make signoff` takes about 3 h 5 min.

build/ holds everything generated; nothing in it is committed.
