# evpn_engine

`evpn_engine` is the EVPN MAC learning and ARP suppression engine of a leaf switch ASIC, one per 200 Gb/s ingress
pipeline. Every cycle it can look up one MAC key ({VNI, MAC}, answered with the remote tunnel endpoint or local port)
and one ARP key ({VNI, IPv4}, answered with the bound MAC), exactly 8 cycles after the request. It learns the source
addresses of decapsulated packets, ages them out, reports every MAC table change as a notice, and gives software
indirect table access over AXI4-Lite. It is one flat ASAP7 block at 1.0 GHz with 21 table SRAMs (`MAC_WAYS` = 5),
two notice SRAMs and the thermal and voltage sensor as a black box.

![Layout of run f15](runs/layout.png)

Run f15 after its second ECO round (`scripts/layout_picture.py` on its final database): the table SRAM columns west and
east, the notice SRAMs, the sensor with its keep-out, the outline of the M7 band kept for the chip's buses, and the
standard cells as density in 4 um squares. Routing is not drawn.

## Status

The block is not signed off. The latest pass with a sign-off run is f15 (runs/f15_band_grid_signoff.rst): `make signoff NUM_CORES=12`
in a clean clone of commit `4ca875e` up to the routed base variant and a first ECO round, then `make eco` again with
commit `4173f12` (the same flow inputs up to the routed base variant, the ECO round's new margins and clock
repeaters), then `signoff run signoff/evpn_engine.toml --record` on that ECO variant with commit `2183508`. The
flow inputs of `2183508` equal those of `4ca875e` up to the routed base variant and those of `4173f12` for the ECO
round, and later commits leave the inputs of the flow up to the ECO round unchanged (they add the last repairs,
outside `make signoff`), so `make signoff` from a clean checkout of `2183508` or later rebuilds this database; f16
rebuilt it with `make eco` at commit `f50ab48` and got f15's figures at every point it compared. f15's sign-off run
ended `SIGNOFF OPEN` with 25 checks passed: setup at SS (-15.4 ps on 4 endpoints), slew (2 pins at SS, worst 367.2
ps) and one router marker at the sensor halo's routing blockage stay open in signoff/pending with their attempts.
The band grid within the deck's M6 width rules closed the static drop (VDD 2.22%, VSS 2.46%) with no M6.W.2
marker; the capacitance miss and the clock slew miss are closed; hold, DRC, LVS, the functional checks and every
own check pass.

The ECO round routes the whole block again after its repairs, and that route moves the last few paths by more than
any margin the round keeps (runs/f15_band_grid_signoff.rst). The next step is the last repairs on the routed
database with every other wire held (`make eco-final`: flow/eco_final.tcl, flow/eco_final_route.py). Run f16
(runs/f16_held_route.rst) rebuilt the flow from an empty build/ with commit `f50ab48` on a new machine: the base
variant and the ECO round gave f15's figures at every point compared. Its last repairs (commit `89200c9`) closed
setup (+15.1 ps with 7 threshold-voltage swaps) and slew (2 buffers) on the flow's own extraction and routed the 7
changed nets among 60,631 held nets in 10 minutes, but left the router marker at the sensor halo's blockage, so
the stage wrote no database and is not yet part of `make signoff`; no sign-off run read it. The figures below stay
those of f15's recorded sign-off run. Release 1.0 waits for a signed-off database; the hand-off views were written
from f15's ECO variant for trial.

## Targets and measured figures

The figures come from f15's second ECO round and its recorded sign-off run (`signoff run --record` at commit
`2183508`, runs/f15_band_grid_signoff.rst, runs/signoff.csv), and the own checks from the same database. Paths
through the SRAMs rest on their typical-only timing views with a 10% derate, so those figures are estimates; so are
power and drop, since the SRAMs' and the sensor's power is only what their views state.

| target | limit | measured | from |
|---|---|---|---|
| MAC lookups per 8 cycles | at least 7 | 7.0 | signoff bench, run test=workload, f15 |
| ARP lookups per 8 cycles | at least 7 | 7.0 | signoff bench, run test=workload, f15 |
| lookup latency | at most 8 cycles | 8 in every run | signoff bench, f15 |
| cells (first synthesis) | about 50,000, MAC_WAYS 3 to 5 | 50,656 at 5 ways (frozen RTL) | signoff size, f15 |
| cells after routing |  | 60,008 without fillers and taps | signoff placement, f15 |
| setup at SS, func, routed | WNS not negative | -15.4 ps (4 endpoints), open in signoff/pending | signoff slack, f15 |
| hold, func and shift, routed | WNS not negative | +0.3 ps (worst corner) | signoff slack, f15 |
| slew | at most 320 ps | 2 pins over at SS (367.2 ps at _51617_/A, 322.5 ps), 1 at TT and FF, open in signoff/pending | signoff electrical, f15 |
| capacitance | Liberty limits | pass | signoff electrical, f15 |
| clock slew | at most 60 ps | 37.0 ps (pass) | signoff clocks, f15 |
| utilization | 53% | 53.1% of the core (target 53 +- 5) | scripts/check_floorplan.tcl, f15 |
| aspect ratio | 1.0 to 1.3 | width/height 1.115 (418.0 x 375.0 um) | scripts/check_floorplan.tcl, f15 |
| SLVT share | at most 25% | 9.1% of 60008 cells (at most 25%) | scripts/check_floorplan.tcl, f15 |
| sensor centre from die centre | at most 25 um | 20.0 um from the die centre (at most 25) | scripts/check_floorplan.tcl, f15 |
| SRAM clearance to sensor | at least 15 um | nearest SRAM 46.0 um from the sensor (at least 15) | scripts/check_floorplan.tcl, f15 |
| no M1 to M4 wire over sensor and halo but to its pins | none | 0 supply and 0 signal shapes on M1 to M4 over the keep-out outside the pin corridor, 60636 routed signal nets | scripts/check_floorplan.tcl, f15 |
| M7 middle third free | no shape | M7 x 139.3 to 278.7 um: 0 pieces unblocked, 0 grid and 0 signal shapes inside | scripts/check_floorplan.tcl, f15 |
| scan chains | 16, balanced | 11093 flops, lengths 767 767 768 767 768 767 768 767 767 768 767 768 767 768 322 27 | scripts/check_floorplan.tcl, f15 |
| detailed route | no violation | 1 router marker (M3 spacing to the sensor halo's blockage), open in signoff/pending | signoff routing, f15 |
| DRC | no class beyond a stock block's | no marker outside the classes stock blocks break too, in the 320 of 1,596 windows sampled (pass) | signoff drc, f15 |
| LVS | clean | pass | signoff lvs, f15 |
| power |  | 92.9 mW (estimate) | signoff power, f15 |
| static drop, VDD and VSS | 3% | 2.22% and 2.46% | signoff ir, f15 |
| static drop, VDDA | 2% | 1.141% of 0.63 V, 7.19 mV at u_sensor_if.u_sensor (182.96, 191.844) (at most 2%, 12.6 mV) | scripts/check_vdda_drop.py on signoff ir, f15 |
| line and branch coverage | 90% | lines 100.0%, branches 99.7% | signoff coverage, f15 |
| mutants | at least 85% drawn, 70% control | 96.7% drawn (29 of 30), 100% control; the survivor is shown unobservable by `make secded-mutant-check` | signoff mutants, f15 |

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
  without driving cells and port loads, and a read-back check of every view (its arcs check fails on 31 outputs,
  listed under Open).

Open:
- Setup at SS: -15.4 ps on 4 endpoints of `u_update_engine.mac_eng_write_data` in f15's second ECO round, from
  `decided_way[0]` (signoff/pending; the first round's worst path, to bit 519, ran through a 52-load buffer and two
  weak gates). The ECO round's own route of the whole block moves these paths by more than its margin. The last
  repairs fix them with threshold-voltage swaps on the routed database (f16: +15.1 ps with 7 swaps on the flow's
  extraction), which wait for the marker below.
- Slew: 2 pins over 320 ps at SS (367.2 ps at `_51617_/A`), 1 at TT and FF, on long nets between the band's edge and
  the SRAM tiers (signoff/pending). Attempts: slew margins of 20% and 35% at global route (f11, f13, f14), the ECO
  round at 10% and 30% (f15), a buffer halfway in the last repairs (f15 not routed; f16 routed, no slew violation on
  the flow's extraction, waiting for the marker below). The placement keeps the logic in a strip across the middle
  of the band, and the first round's slew net ran 155 um up the band's east edge, where no cell stands; a placement
  that spreads the logic along the band should shorten such nets (not tried).
- One router marker (M3 spacing of net `_07354_` to the sensor halo's routing blockage, signoff/pending), left by
  the second ECO round's route and again by the last repairs' held route in f16 after its load was moved two rows
  down: the net's global route runs on M4 in the global-route cell row that holds the blockage's lower edge and
  drops to M3 there. Three attempts (f15's second round, f15's and f16's last repairs) have not closed it. Keeping
  that cell row free of new horizontal runs (a capacity adjustment on M3 and M4 under the halo's edge before the
  incremental global route) or a cell-free margin of a few rows under the halo in the floorplan are the next fixes;
  neither was tried.
- The last repairs stage (`make eco-final`): its held route completes and leaves only the marker above (f16), so
  it stops without writing a database; the ECO round's full route is the only completed path to sign-off.
- Hold buffers: 4,953 at the clock tree and 843 at global route in f15; f14 counted 3,758 of 6,583 on scan shift
  paths, nearly all between registers on different clock leaf nets (runs/f14_eco_signoff.rst). Chains stitched
  again in leaf order after the tree should remove most of them; not done.
- The AXI read data outputs and `sensor_trip`: their port buffers sit 71 to 148 um from their pins (f15's routed
  base), so 75 ps of the path to `axi_rdata[4]` at SS is port wire and its slew at the port reaches 276 ps. The
  Liberty views' clock-to-output of 30 of the 32 `axi_rdata` outputs and of `sensor_trip` differs from the block's
  own timing at 10 fF by -17.1 to +10.9 ps at SS (`make views` on f15's database, check arcs_slow fails); the other
  190 clocked outputs are within 2 ps. Placing these output buffers at their pins (and repairing the longer inner
  nets) is the fix; not done.
- The flow's own date tracking of the RTL (ORFS rebuilds synthesis when an RTL file is newer than its netlist) is
  left as it is, so a fresh checkout resynthesizes.

## Use

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the layout picture, rumur for `make model`,
and the installed `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the landing test: `make ci` |
| `make ci` | sign-off's lock, design, bench, mutants and coverage checks, the flow through detailed placement with the landing checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies) and the floorplan check, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow by stage, into build/flow; a stage is redone when a script it reads has changed |
| `make eco` | the ECO round on the routed base variant: clock sinks far from their leaf buffer moved to a nearer leaf, slew, hold and setup repair against the flow's own extraction, then the whole block routed again from a fresh global route, final report and GDS in the eco variant; redone when the content of its inputs changes |
| `make eco-final` | the last repairs on the ECO variant's routed database against its own extraction: setup by threshold-voltage swaps made before the incremental global route, slew and hold by buffers, each router marker of the round by routing its nets again inside their pins' bounding box grown by 3 um and outside the sensor keep-out on M1 to M4, then the changed nets routed with every other wire held as fixed shapes (flow/eco_final_route.py; in up to two more rounds, a kept net in a marker on a changed net is released and routed too, and a changed net left in a marker gets widened guides), final report and GDS in the eco_final variant; redone when the content of its inputs changes |
| `make eco-final-route-trial` | the held route of `make eco-final` on the flow's gcd design: five nets routed again with every other wire held; the same route stopped after its first iteration, which must fail on the markers left on those nets, name the kept net in them and the changed net for wider guides; and the route again with that net released and those guides widened |
| `make signoff` | the flow to GDS, the ECO round, the last repairs, the whole `signoff run` on the eco_final variant, then the own checks on its final database (floorplan and keep-out targets, VDDA drop, scan shift, four-state reset) and all their bad cases, which run beside the sign-off run; it fails if any part failed |
| `make ir-estimate STAGE=...` | the flow's own static drop analysis on a stage's database, to rank grids and placements before routing |
| `make hold-buffer-report STAGE=...` | hold buffers of a stage by what they feed (scan inputs, SRAM inputs, other cells, ports) and the scan shift paths within and across clock leaf nets |
| `make secded-mutant-check` | the SEC-DED decoder in its use against the surviving mutant (must match) and an observable one (must differ); in CI |
| `make views` | the hand-off views in build/views: GDS, LEF, netlist, SPEF, the SDC of each mode, one Liberty a corner (each corner in its own session, from an SDC without driving cells and port loads) and the sensor's LEF, Liberty and model; a check step reads each back |
| `make clock-report STAGE=...`, `make stage-report STAGE=...` | insertion delay of each clock tree and skew at the port registers; slack, area and cells of a stage |
| `make check-floorplan` | the floorplan, keep-out, band and scan targets on a placed or routed database (`PLACED_ODB=`) |
| `make check-floorplan-bad`, `make check-vdda-drop-bad`, `make scan-shift-bad`, `make four-state-bad`, `make bench-window-bad` | each own check on its bad cases, which must fail; the last runs the bench's sensor reset window on two patched copies of the RTL (in CI) |
| `make model` | the Murphi models of the table update protocol |
| `make scan-shift`, `make four-state` | the scan shift and four-state reset simulations |

f15 on this machine at 12 threads: synthesis 1 min, floorplan 1, placement 12, clock tree 5, global route 16,
detailed route 41, fill, report and GDS 4, then the ECO round about 60 minutes (its full route about 50), and the sign-off run 25 minutes.
The last repairs' incremental route took 13 minutes an iteration at 12 threads before it stopped.

build/ holds everything generated; nothing in it is committed.
