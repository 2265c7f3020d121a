# evpn_engine

`evpn_engine` is the EVPN MAC learning and ARP suppression engine of a leaf switch ASIC, one per 200 Gb/s ingress
pipeline. Every cycle it can look up one MAC key ({VNI, MAC}, answered with the remote tunnel endpoint or local port)
and one ARP key ({VNI, IPv4}, answered with the bound MAC), exactly 8 cycles after the request. It learns the source
addresses of decapsulated packets, ages them out, reports every MAC table change as a notice, and gives software
indirect table access over AXI4-Lite. It is one flat ASAP7 block at 1.0 GHz with 21 table SRAMs (`MAC_WAYS` = 5),
two notice SRAMs and the thermal and voltage sensor as a black box.

![Layout of release 1.1 (run f20)](runs/layout.png)

Release 1.1's signed-off database, run f20's last repairs' variant (`scripts/layout_picture.py` on its final
database): the table SRAM columns west and east, the notice SRAMs, the sensor with its keep-out, the outline of the
M7 band kept for the chip's buses, and the standard cells as density in 4 um squares. Routing is not drawn.

## Status

Release 1.1 is named at commit `eb423f4`, whose flow builds the output port buffers at their pins by default
(`OUTPUT_BUFFERS_AT_PINS`, flow/port_buffers_at_pins.tcl), so that the hand-off Liberty views' clock-to-output
includes the wire to each output pin. Its figures come from run f20 (runs/f20_port_buffers_at_pins.rst): `make
signoff NUM_CORES=12 OUTPUT_BUFFERS_AT_PINS=1` at commit `ac8450d`, carried on from the placed base variant that f18
built from an empty build/ (f19 and f20, two sittings), which ended `SIGNOFF PASS evpn_engine: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults` with signoff/pending empty, the record check passing (18 of 18) and every own check
and its bad cases passing; `make views` on it ended `VIEWS PASS`, the views' clock-to-output within +0.02 ps of the
block's own timing at SS, TT and FF. The flow files that `eb423f4` runs by default are those that f20 ran at
`ac8450d` with the setting on make's command line: the hook that f20 took by that setting is now the default one,
renamed with the same commands, and the trial hooks added since are taken only when their settings are given
(runs/f21_release_1_1.rst). `signoff run signoff/evpn_engine.toml --release` in a clone of `eb423f4` on f20's
database ended `SIGNOFF PASS evpn_engine: 29 passed` with the release bars applied (record 18 of 18, against
runs/signoff.csv, which is still release 1.0's record of f17e; runs/f21_release_1_1.rst).

Not yet run to its end: the whole `make signoff` from a clean checkout of `eb423f4` with an empty build/ (run f21,
begun 17:05 UTC on 2026-12-24 in a clone of `eb423f4`, about 6 h 45 min, so in two sittings as release 1.0's f18
and f19 were). Its synthesis netlist and its placed, clock tree, global-routed and detailed-routed databases and
the final netlist are byte for byte f20's, and its extraction is too but for the SPEF's date line
(runs/f21_release_1_1.rst); its ECO round, last repairs and sign-off run had not run at this commit. Until they end, release 1.1's figures stand on f20's database, built by `ac8450d`'s flow with the setting
given on make's command line.

Release 1.0 (commit `969fa81`, runs f17e and f19) stays as it was, with its listed views arcs miss; release 1.1
supersedes it. Still open and listed below: the hold buffers on scan shift paths, the held-route check against the
router's rules only, and the ECO round's whole-block route (a held route of the round is on trial).

## Targets and measured figures

The figures are release 1.1's, from run f20 on its last repairs' variant (eco_final): the sign-off run of `make
signoff NUM_CORES=12 OUTPUT_BUFFERS_AT_PINS=1` at commit `ac8450d` (runs/f20_port_buffers_at_pins.rst), and the own
checks from the same target on the same database. The `--release` run at `eb423f4` on that database (f21,
runs/f21_release_1_1.rst) gave the same figures. runs/signoff.csv is still f17e's record (release 1.0), and release
1.1's figures lie within its 2% bands (record check 18 of 18). Release 1.0's figure follows where
it differs (f19, commit `969fa81`, runs/f19_clean_signoff.rst). Paths through the SRAMs rest on their typical-only
timing views with a 10% derate, so those figures are estimates; so are power and drop, since the SRAMs' and the
sensor's power is only what their views state.

| target | limit | measured | from |
|---|---|---|---|
| MAC lookups per 8 cycles | at least 7 | 7.0 | signoff bench, run test=workload, f20 |
| ARP lookups per 8 cycles | at least 7 | 7.0 | signoff bench, run test=workload, f20 |
| lookup latency | at most 8 cycles | 8 in every run | signoff bench, f20 |
| cells (first synthesis) | about 50,000, MAC_WAYS 3 to 5 | 50,656 at 5 ways (frozen RTL) | signoff size, f20 |
| cells after routing |  | 60,089 without fillers and taps (release 1.0: 60,010) | signoff placement, f20 |
| setup at SS, func, routed | WNS not negative | +25.7 ps (u_update_engine.decided_way[0] to mac_eng_write_data[362]); TT +164.0 ps, FF +230.1 ps (release 1.0: +15.1 ps at SS) | signoff slack, f20 |
| hold, func and shift, routed | WNS not negative | +4.9 ps at FF (scan_in[9] to the SI pin of u_arp_lookup.s4_raw[166]), +11.6 ps at TT, +20.0 ps at SS (release 1.0: +0.3 ps at FF) | signoff slack, f20 |
| slew | at most 320 ps | 0 pins over; worst 272.6 ps at _51624_/A (SS) (release 1.0: 301.0 ps) | signoff electrical, f20 |
| capacitance | Liberty limits | 0 pins over; worst 9.5 fF of 23.0 at _79544_/Y | signoff electrical, f20 |
| clock slew | at most 60 ps | 37.5 ps at TT | signoff clocks, f20 |
| utilization | 53% | 53.1% of the core (target 53 +- 5) | scripts/check_floorplan.tcl, f20 |
| aspect ratio | 1.0 to 1.3 | width/height 1.115 (418.0 x 375.0 um) | scripts/check_floorplan.tcl, f20 |
| SLVT share | at most 25% | 9.1% of 60,089 cells (at most 25%) | scripts/check_floorplan.tcl, f20 |
| sensor centre from die centre | at most 25 um | 20.0 um from the die centre (at most 25) | scripts/check_floorplan.tcl, f20 |
| SRAM clearance to sensor | at least 15 um | nearest SRAM 46.0 um from the sensor (at least 15) | scripts/check_floorplan.tcl, f20 |
| no M1 to M4 wire over sensor and halo but to its pins | none | 0 supply and 0 signal shapes on M1 to M4 over the keep-out outside the pin corridor, 60,717 routed signal nets | scripts/check_floorplan.tcl, f20 |
| M7 middle third free | no shape | M7 x 139.3 to 278.7 um: 0 pieces unblocked, 0 grid and 0 signal shapes inside | scripts/check_floorplan.tcl, f20 |
| scan chains | 16, balanced | 11093 flops, lengths 767 767 768 767 768 767 768 767 767 768 767 768 767 768 322 27; all 16 shifted and unloaded by `make scan-shift` (0 wrong of 12,958,304 flop states) | scripts/check_floorplan.tcl, scan shift simulation, f20 |
| detailed route | no violation | 0 violations, 0 opens of 60,745 signal nets, 0 shorts | signoff routing, f20 |
| DRC | no class beyond a stock block's | no marker outside the classes stock blocks break too, in the 320 of 1,596 windows sampled (pass) | signoff drc, f20 |
| LVS | clean | pass (the GDS's metal and vias traced to the cells' pins, 0 opens of 60,748 nets; the kit has no LVS deck) | signoff lvs, f20 |
| power |  | 92.9 mW at SS on the workload run (estimate) | signoff power, f20 |
| static drop, VDD and VSS | 3% | 2.22% and 2.46% | signoff ir, f20 |
| static drop, VDDA | 2% | 1.141% of 0.63 V, 7.19 mV at u_sensor_if.u_sensor (182.96, 191.844) (at most 2%, 12.6 mV) | scripts/check_vdda_drop.py on signoff ir, f20 |
| hand-off views | read back; arcs within 2 ps of the block's timing | VIEWS PASS; clock-to-output at 10 fF within +0.02 ps of the block's own timing at SS, TT and FF, 221 outputs (release 1.0: up to -17.12 ps, failed) | `make views`, f20 |
| line and branch coverage | 90% | lines 100.0% (1,046 of 1,046), branches 99.7% (397 of 398) | signoff coverage, f20 |
| mutants | at least 85% drawn, 70% control | 96.7% drawn (29 of 30), 100% control (20 of 20); the survivor is shown unobservable by `make secded-mutant-check` | signoff mutants, f20 |

## Closed and open

Closed:
- Specification (doc/plan.rst, doc/interface.rst, doc/integration.rst) and the design-review table
  (doc/design_review.rst) with R1 to R13 and three further cases, each naming its bench run or sign-off check.
- Protocol models (model/, `make model`, outside CI) with their findings in model/FINDINGS.rst.
- RTL of every unit at full size, the reference model and the self-checking bench (nine runs), passing sign-off's
  bench, coverage and mutants checks; coverage runs in CI. The bench's sensor reset window is seen to fail on two
  patched copies of the RTL (`make bench-window-bad`, in CI).
- RTL freeze, with the outline fixed at 418 x 375 um (doc/plan.rst, Area and outline, and RTL freeze).
- Static drop on VDD and VSS within the deck's M6 width rules (f15: pairs of 0.544 um M6 straps at 2.7 um over the
  band, 2.22% and 2.46% against 3%, no M6.W.2 marker), port buffers on every scan output (f13), the V4 cut spacing
  at the sensor's pins (f14), setup after detailed route of the base variant (f14), and the ECO round's
  don't-use list (f15: no capacitance miss).
- Clock slew at the sensor reset synchronizers: the ECO round gives a register over 100 um from its leaf, with no
  nearer leaf, a clock repeater halfway (f15: clocks check passes).
- The hand-off view scripts (`make views`): SDC by mode, the sensor's views shipped, the timing views from an SDC
  without driving cells and port loads, and a read-back check of every view.
- The views' arcs check (release 1.0: 31 outputs over 2 ps, up to -17.12 ps at `axi_rdata[15]`, SS). The cause, read
  in OpenSTA's `write_timing_model`: an output's arc is the port's own arrival plus the driver's table delay for the
  added load, so the resistance of a wire between the driver and the pin is missing from it, and those ports'
  buffers sat 71 to 148 um from their pins. flow/port_buffers_at_pins.tcl moves each such buffer to its pin before
  the clock tree (103 buffers, 3,504.8 um). Run f20 signed that flow off and its views passed the arcs check within
  +0.02 ps at SS, TT and FF (runs/f20_port_buffers_at_pins.rst); the setting is the default since `eb423f4`, and
  release 1.1 is named on f20's database. Release 1.0's views keep the miss; doc/integration.rst says how to time
  them.
- Setup at SS (f17e: +15.1 ps, against -15.4 ps in f15's ECO round) by 7 threshold-voltage swaps in the last
  repairs, made before the incremental global route on the routed database; slew (worst 301.0 ps against 367.2 ps)
  by 2 buffers halfway along the long nets; the router marker at the sensor halo (net `_07354_`) by routing that
  net again inside its pins' bounding box and off the keep-out on M1 to M4, after five attempts that did not close
  it (runs/f17_marker_box_route.rst); and the last repairs' held route, which routes only the changed nets among
  the kept wires.
- Sign-off: `SIGNOFF PASS` in f17e with signoff/pending empty, and every own check with its bad cases; release 1.0
  with `signoff run --release` passing at commit `d3124b8` (29 passed, nothing open).
- The whole `make signoff` from a clean checkout of the release commit with an empty build/ (f18 and f19, in two
  sittings on the same clone and build folder): `SIGNOFF PASS` with signoff/pending empty, the own checks and their
  bad cases passing, and every figure equal to f17e's (runs/f19_clean_signoff.rst).
- Release 1.1 (commit `eb423f4`): `signoff run --release` passing on f20's database at that commit (29 passed,
  record 18 of 18; runs/f21_release_1_1.rst).
- ORFS's date tracking: `make source-dates` (run by `make synth` and `make floorplan`) dates back the repository
  files that ORFS tracks by date when their content equals that of the build's start, so a fresh checkout given a
  build folder keeps its stages. In f19 and f20, a clone of `ac8450d` given f18's base variant through placement and
  its stamp ("sources as in ...: dated back for ORFS", then ORFS's "Nothing to be done" for floorplan and place) ran
  `make signoff` on to `SIGNOFF PASS`.

Open:
- Release 1.1 rebuilt from a clean checkout: run f21, `make signoff NUM_CORES=12` in a clone of `eb423f4` with an
  empty build/, began at 17:05 UTC on 2026-12-24 and takes about 6 h 45 min, longer than a session leaves beside
  it; it is carried on in the same clone and build folder in the next sitting, as f18 and f19 were for release
  1.0. Until it ends, release 1.1's figures stand on f20's database, built by `ac8450d`'s flow with the setting on
  make's command line. Through detailed route and extraction its databases are byte for byte f20's. runs/signoff.csv is to be
  recorded again on its database (a `--record` run beside this session's other runs was stopped for memory).
- Hold buffers: 4,953 at the clock tree and 843 at global route (f15 and f18); 2,995 of those at the clock tree
  feed only scan inputs. f18's trial of chains stitched again in clock leaf order (`make scan-order-trial`,
  SCAN_LEAF_ORDER, off) did not remove them: 5,083 at the clock tree and 5,468 against 5,796 at global route. Read
  on two paths, a scan hop between flops of one leaf has 14.3 ps of hold slack at FF without a buffer (clock-to-QN
  27.4 ps against 5.1 ps of hold and 8 ps of uncertainty), under the repair's 15 ps margin, so the margin rather than
  the skew between leaves puts most of them there. f20's trial of a margin of its own on the shift paths (`make
  shift-hold-trial`, SHIFT_HOLD_MARGIN, off: each hold repair first with the scan inputs' checks disabled at 15 ps,
  then hold alone at 10 ps, the ECO round's margin) had 3,092 hold buffers at the clock tree and 3,858 at global
  route against 4,953 and 5,796, none on a hop within one clock leaf, for setup +43.1 ps against +45.9 ps and hold
  +10.0 ps at global route (runs/f20_port_buffers_at_pins.rst). How much of the 10 ps the shift paths keep through
  detailed route is not known until a routed pass, which has not been run.
- The last repairs' held route checks the changed nets' new wires against the held ones with the router's own
  rules only: in f17d sign-off found a corner-to-corner M3 spacing between a new and a held wire that the router
  had not reported. flow/eco_final_avoid.txt now keeps that spot free; other such pairs outside sign-off's sampled
  DRC windows (320 of 1,596) would not be seen. signoff's routing check, which reads the whole database, found none
  in f17e.
- The ECO round routes the whole block again (f20's round took 1 h 58 min at 12 threads, most of it the route), since
  f14's incremental route stopped on pins of untouched nets. A held route of the round is on trial
  (`ECO_REROUTE=held`, off by default): only the changed nets, and the kept nets with a wire on M1 or M2 over a cell
  that the repairs added or resized, are routed, with every other wire held as fixed shapes, as in the last repairs.
  On f20's round (703 nets routed, 60,014 held) its first round converged in 37% of the whole-block route's cpu
  time to 2 markers, both at the sensor keep-out (a V4 cut short and an M3 spacing), which fail it; its second
  round, with those nets' guides widened, was stopped for memory before it ended (runs/f21_release_1_1.rst).

## Use

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the layout picture, rumur for `make model`,
and the installed `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the landing test: `make ci` |
| `make ci` | sign-off's lock, design, bench, mutants and coverage checks, the flow through detailed placement with the landing checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies) and the floorplan check, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow by stage, into build/flow; a stage is redone when a script it reads has changed |
| `make eco` | the ECO round on the routed base variant: clock sinks far from their leaf buffer moved to a nearer leaf, slew, hold and setup repair against the flow's own extraction, then the whole block routed again from a fresh global route, final report and GDS in the eco variant; redone when the content of its inputs changes. `ECO_REROUTE=held` (a trial, off) routes only the changed nets and the kept nets over the repaired cells, with every other wire held, as `make eco-final` does |
| `make eco-final` | the last repairs on the ECO variant's routed database against its own extraction: setup by threshold-voltage swaps made before the incremental global route, slew and hold by buffers, each router marker of the round by routing its nets again inside their pins' bounding box grown by 3 um and outside the sensor keep-out on M1 to M4, then the changed nets routed with every other wire held as fixed shapes (flow/eco_final_route.py; in up to two more rounds, a kept net in a marker on a changed net is released and routed too, and a changed net left in a marker gets widened guides; the route keeps off the spots listed in flow/eco_final_avoid.txt, where sign-off found a rule the router does not check against held wires), final report and GDS in the eco_final variant; redone when the content of its inputs changes |
| `make eco-final-route-trial` | the held route of `make eco-final` on the flow's gcd design: five nets routed again with every other wire held; the same route stopped after its first iteration, which must fail on the markers left on those nets, name the kept net in them and the changed net for wider guides; and the route again with that net released and those guides widened; the first route also keeps off a box of an avoid list, and a malformed list stops the script |
| `make signoff` | the flow to GDS, the ECO round, the last repairs, the whole `signoff run` on the eco_final variant, then the own checks on its final database (floorplan and keep-out targets, VDDA drop, scan shift, four-state reset) and all their bad cases, which run beside the sign-off run; it fails if any part failed |
| `make ir-estimate STAGE=...` | the flow's own static drop analysis on a stage's database, to rank grids and placements before routing |
| `make scan-order-trial`, `make shift-hold-trial` | trials of settings the signed-off flow does not use, from the base variant's placed database into a variant of their own through global route: scan chains stitched again in clock leaf order, and a hold margin of its own on the scan shift paths (SHIFT_TRIAL_MARGIN, 10 ps), each then the hold buffer report of both. The output port buffers at their pins (`OUTPUT_BUFFERS_AT_PINS`), tried in f18 by a `make port-buffer-trial` of this kind, are the default since `eb423f4`; `OUTPUT_BUFFERS_AT_PINS=0` gives release 1.0's clock tree hooks |
| `make source-dates` | writes the content hash of the files ORFS tracks by date when build/flow/results is empty, and dates those files back when a later checkout has the same content; run by `make synth` and `make floorplan` |
| `make hold-buffer-report STAGE=...` | hold buffers of a stage by what they feed (scan inputs, SRAM inputs, other cells, ports) and the scan shift paths within and across clock leaf nets |
| `make secded-mutant-check` | the SEC-DED decoder in its use against the surviving mutant (must match) and an observable one (must differ); in CI |
| `make views` | the hand-off views in build/views (`VIEWS_DIR`, `VIEWS_STEPS` and `VIEWS_ODB` for a trial elsewhere): GDS, LEF, netlist, SPEF, the SDC of each mode, one Liberty a corner (each corner in its own session, from an SDC without driving cells and port loads) and the sensor's LEF, Liberty and model; a check step reads each back |
| `make clock-report STAGE=...`, `make stage-report STAGE=...` | insertion delay of each clock tree and skew at the port registers; slack, area and cells of a stage |
| `make check-floorplan` | the floorplan, keep-out, band and scan targets on a placed or routed database (`PLACED_ODB=`) |
| `make check-floorplan-bad`, `make check-vdda-drop-bad`, `make scan-shift-bad`, `make four-state-bad`, `make bench-window-bad` | each own check on its bad cases, which must fail; the last runs the bench's sensor reset window on two patched copies of the RTL (in CI) |
| `make model` | the Murphi models of the table update protocol |
| `make scan-shift`, `make four-state` | the scan shift and four-state reset simulations |

Times at 12 threads on this machine, from an empty build/ (f18 and f19, nothing else running but where said):
synthesis 2 min, global placement 21, clock tree 13, global route 34, detailed route 1 h 58 min (two trials beside
it; f16's took 1 h 19 min alone), the base variant 3 h 26 min in all; the ECO round 2 h 23 min (its full route 2 h
2 min, peak 35.6 GB); the last repairs 12 minutes (their held route 3); the sign-off run 44 minutes with the own
checks beside it. The whole `make signoff` takes about 6 h 45 min.

build/ holds everything generated; nothing in it is committed.
