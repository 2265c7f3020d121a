run,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
f01,2_3_floorplan_tapcell,,,,,,,,grid stopped at PDN-0233 (sensor macro grid empty)
f02,3_place,126.8,0.0,-241.6,congestion 1.008,,7368,53.3,ideal clocks at SS; SRAMs above the core by 10 nm; new cells without supply
f03,3_place,125.0,0.0,-253.1,congestion 1.010,,7371,53.3,four MAC ways; landing checks and floorplan check pass
f04,3_place,94.1,0.0,-242.2,congestion 1.016,,8158,52.8,five MAC ways at 418 x 372 um; 3 um SRAM column gaps; all checks pass
f05,4_1_cts (stopped),-95.7,-6226.8,-554.2,,,,,clock tree on f04: hold repair stopped at RSZ-0060 after 12540 buffers
f06,4_1_cts,47.3,0.0,10.2,,,8962,,clock tree with a BUFx12f for each table SRAM; 5542 hold buffers; figures of make stage-report
f07,5_1_grt,19.9,0.0,9.4,0,,9058,,"global route with repair in flow/grt.tcl; cells lifted off the SRAM columns, legalizer reach 200 um; 1036 hold buffers"
f08,6_final,10.5,0.0,-13.5,0,0,,53.4,routed and signed off whole: setup +10.5 ps at SS; hold -13.5 ps at SS and -11.3 ps at FF (scan inputs); router and antenna clean; 8 SRAMs left without clock by the tree builder
f09,3_place,114.9,0.0,-245.2,,,8220,52.4,frozen RTL (no FSM extraction) at the fixed 418 x 375 um outline; landing checks and early sign-off pass
f10,5_1_grt,15.9,0.0,0.5,0,,,,frozen RTL at 418 x 375 um: global route with no overflow; all 21 SRAM clock buffers on the tree; detailed route not started
e01,5_9_eco (stopped),10.5,0.0,-6.0,,4292,,,ECO trial on f08: 648 cells added; first router iteration 1 h at 4 threads with 30 GiB; stopped when f11's detailed route started
f11,6_final,31.8,0.0,-4.8,0,11,9122,53.0,make signoff from a clean checkout of e04f671: 11 router markers (V4 cuts on the sensor's pins against the keep-out blockage); hold -4.8 ps at FF (scan_in); 10 slew misses; IR VDD 4.39%
e02,5_9_eco (stopped),31.8,0.0,-4.3,,2093,,,ECO round on f11: 59 cells added and 118 nets rerouted; the router swept the whole block in its first iteration (68 min at 4 threads; 31 GB) and again in its second; stopped for f12's detailed route
f13,6_final,-26.0,-26.0,-7.8,0,2,,53.1,make signoff from a clean checkout of ca0d673 (ECO round stopped at DRT-1231; sign-off by hand on the base variant): IR VDD 2.23% VSS 2.41% pass; port buffers pass; 2 V4 cut spacing markers at the sensor; 2 slew pins; hold -7.8 ps at FF; setup -26.0 ps; clock slew 133.3 ps at TT
f14,6_final,26.2,0.0,-8.0,0,0,,53.1,make signoff from a clean checkout of ab28813 (base variant): V4 openings past both pin ends (0 router markers); 30 ps setup margin (setup +26.2 ps); hold -8.0 ps at FF and 2 slew pins and 2 clock slew pins as in f13 (slack/electrical/clocks/routing checks only)
f14-eco,6_final,23.6,0.0,1.5,0,0,9299,53.1,make eco with 4c455be on f14's base: 4 clock sinks moved to nearer leaves; 84 hold and 33 slew buffers; whole block routed again (first attempt with incremental route stopped 3 times at DRT-1231 and ended with 1645 markers); whole signoff --record: FAIL on drc M6.W.2 (band grid 1.088 um M6 straps); slew 9 pins (612.2 ps) and 1 capacitance from HB1xp67 long-wire buffers (ECO lacked set_dont_use)
f15,6_final,16.0,0.0,-0.9,0,0,,53.1,make signoff from a clean checkout of 4ca875e (base variant; flow's own timing on its extraction): band M6 as pairs of 0.544 um straps at 2.7 um; global route setup +45.9 ps hold +15.0 ps; detailed route 0 markers
f15-eco1,6_final,-11.0,-21.5,3.9,0,0,9235.0,53.1,ECO round of 4ca875e (don't-use list applied) and the whole signoff run of make signoff: FAIL; drc without M6.W.2; ir VDD 2.21% VSS 2.46% VDDA 1.14%; capacitance pass; setup -11.0 ps (2 endpoints); slew 1 pin 375.9 ps; clock slew 62.3 ps at TT
f15-eco2,6_final,-15.4,-29.2,0.3,0,1,9243.9,53.1,make eco with 4173f12 and the whole signoff --record at 2183508 (OPEN; 25 passed) (setup margin 30 ps; slew margin 30%; clock repeaters): whole signoff FAIL; clocks pass; setup -15.4 ps (4 endpoints); slew 2 pins 367.2 ps; 1 router marker (M3 spacing to the sensor halo blockage)
f15-final,5_10_final (stopped),35.8,0.0,5.3,,138,,,"make eco-final with 736796b on the second round: 17 VT swaps (setup +35.8 ps on kept wires), 2 slew buffers, 11 hold buffers, 1 cell moved off the marker, 29 nets rerouted; incremental detailed route: 746 markers after iteration 1, 138 after 2, stopped at DRT-1231 (found_entry[40] D) in iteration 3"
f16-eco,6_final,,,,0,1,,,make eco with f50ab48 on a new machine from an empty build: the base variant and the ECO round gave f15's figures at every point compared (setup +16.0 ps at the final report; ECO round 424 nets changed; 1 router marker); no sign-off run
f16-final,5_10_final (stopped),15.1,0.0,0.3,,1,,,"make eco-final with 89200c9: 7 VT swaps before the incremental global route (setup +15.1 ps on the flow's extraction), 2 slew buffers, no hold buffer, 1 cell moved, 7 nets routed with 60631 nets held (10 min at 12 threads; peak 6.2 GB); 1 marker left (M3 spacing of _07354_ to the sensor halo blockage), so no database written"
f17a,5_10_final (stopped),15.1,0.0,0.3,,1,,,make eco-final with 46e425d: f16's repairs (7 VT swaps; 2 slew buffers; _83485_ moved 2 rows) and guides widened one global-route cell for a changed net left in a marker: round 0 left the halo marker on _07354_; round 1 (_07354_ widened) cleared it but net10673 got a V4 cut short in the sensor keep-out's blockage at (181.344; 182.4); round 2 the same at (181.92; 182.4); no database
f17b,5_10_final (stopped),15.1,0.0,0.3,,1,,,make eco-final with fd5e5e2: no cell moved; _07354_ routed again with widened guides: V4 cut short of _07354_ in the keep-out's blockage at (179.904; 184.224); no database
f17c,6_final,15.1,0.0,0.3,,0,,,make eco-final with 627b91b: the ECO round's marker net left as routed; 4 nets routed with no marker; flow's final report setup +15.09 ps; its sign-off run was stopped after 12 checks (all passed) once f17d was built
f17d,6_final,15.1,0.0,0.3,,0,9244.1,53.1,make eco-final with f6a7638 (marker net _07354_ routed inside its pins' bounding box + 3 um; outside the keep-out on M1 to M4; 0 markers) and make signoff --record at 82f50e4: FAIL; setup +15.1 ps and slew pass (pending rows stale); 1 marker of net10564 against net10078 at (298.79; 174.29) um (signoff drc M3.S.6 and routing Corner_Spacing/M3); the rest pass
f17e,6_final,15.1,0.0,0.3,,0,9244.1,53.1,make eco-final with f030927 (the marker net routed inside its bounding box; net10564 kept off the f17d corner-spacing spot by flow/eco_final_avoid.txt; 0 router markers) and make signoff SIGNOFF_FLAGS=--record at f030927: SIGNOFF PASS (28 passed); setup +15.1 ps; hold +0.3 ps at FF; slew worst 301 ps; ir VDD 2.22% VSS 2.46% VDDA 1.14%; own checks and bad cases pass
f17r,6_final,15.1,0.0,0.3,,0,9244.1,53.1,signoff run --release at d3124b8 on f17e's database: SIGNOFF PASS (29 passed; record 18 of 18 within the committed figures); release 1.0
f18-base,6_final,16.0,0.0,,0,0,,,make signoff NUM_CORES=12 from a clean checkout of release commit 969fa81 with an empty build on a new machine: the base variant (21:39 to 01:05 UTC; detailed route 1 h 58 min; 0 violations) gave f16's figures at every point compared (global route 454 slew and 842 + 1 hold buffers; setup +16.0 ps at the final report)
t18-port,5_1_grt,46.7,0.0,15.0,0,,,,make port-buffer-trial NUM_CORES=3 with 1a69414 on f18's placed database: 103 output port buffers moved to their pins (3504.8 um); at global route 507 slew buffers and 865 + 1 hold buffers; views arcs_slow on placement parasitics +1.05 ps at most (pass) against 48 outputs over 2 ps (up to +27.87 ps) in the base variant; not in the signed-off flow
t18-scan,5_1_grt,41.9,0.0,15.0,0,,,,make scan-order-trial NUM_CORES=2 with 1a69414 on f18's placed database: chains in clock leaf order (neighbours on different leaves 5837 to 802); hold buffers 5083 at the clock tree (base 4953) and 5468 at global route (base 5796); one-leaf scan hops at 14.3 ps of hold slack against the 15 ps repair margin; not in the signed-off flow
f19,6_final,15.1,0.0,0.3,,0,9244.1,53.1,"make signoff NUM_CORES=12 at release commit 969fa81, f18's clone and build carried on after its session ended (ECO round from its start, last repairs, sign-off run): SIGNOFF PASS (29 passed; record 18 of 18), pending empty, own checks and bad cases passed; every figure equal to f17e's"
f19r,6_final,15.1,0.0,0.3,,0,9244.1,53.1,signoff run --release at 969fa81 on f19's database: SIGNOFF PASS (29 passed; record 18 of 18); release 1.0 on a database rebuilt from its own commit
t19-pins,5_1_grt,46.7,0.0,15.0,0,,,,"make signoff NUM_CORES=12 OUTPUT_BUFFERS_AT_PINS=1 at ac8450d from f18's placed base variant (make source-dates dated the sources back; floorplan and place kept): 103 port buffers at their pins; global route as t18-port at 12 threads; views on the global-routed database pass arcs_slow, arcs_typical and arcs_fast (+1.05, +0.69, +0.51 ps at most); detailed route begun, not finished in the session"
t20-shift,5_1_grt,43.1,0.0,10.0,0,,,,"make shift-hold-trial NUM_CORES=3 at 4efe707 on f18's placed database: each hold repair first with the scan flops' SI checks disabled at 15 ps, then hold alone at 10 ps; hold buffers 3092 at the clock tree (base 4953) and 3858 at global route (base 5796), 1641 of them on scan inputs (base 3453), none on hops within one clock leaf; 57867 cells (base 59804); not in the signed-off flow"
f20,6_final,25.7,0.0,4.9,,0,9253.5,53.1,"make signoff NUM_CORES=12 OUTPUT_BUFFERS_AT_PINS=1 at ac8450d, f19's pins pass carried on from its global route (detailed route, ECO round, last repairs with nothing to repair, sign-off): SIGNOFF PASS (29 passed; record 18 of 18), pending empty, own checks and bad cases passed; make views on it: VIEWS PASS, arcs at SS, TT and FF within +0.02 ps; setting off by default, release 1.0 unchanged"
f20r,6_final,25.7,0.0,4.9,,0,9253.5,53.1,signoff run --release at 6060123 on f20's database: SIGNOFF PASS (29 passed; record 18 of 18); meets the release bars; not a release (setting off by default)
f21r,6_final,25.7,0.0,4.9,,0,9253.5,53.1,"signoff run --release at eb423f4 (OUTPUT_BUFFERS_AT_PINS on by default) on f20's database: SIGNOFF PASS (29 passed; record 18 of 18 against f17e's record); release 1.1"
t21-eco-held,5_9_eco,,,,,2,,,"make -o final eco ECO_VARIANT=eco_held ECO_REROUTE=held NUM_CORES=3 at 1c3afc1 on f20's routed base variant: f20's repairs (438 nets, 70497 cells); held route of 703 nets (265 kept nets over 219 touched cells) among 60014 held, round 0 in 2 h 36 min at 3 threads (cpu 6 h 20 min against 17 h 9 min for f20's whole-block route) to 2 markers at the sensor keep-out (V4 cut short, M3 spacing); round 1 stopped for memory; off by default"
t22-views,5_1_grt,,,,,,,,"make views VIEWS_CLOCK_TREE=1 NUM_CORES=3 at 29f588a on f22's global-routed database: six SDC views (1,796 port delays at 449 ports each) read back alone and equal to their corner's resolved constraints; the reference pins of clk and sensor_clk differ between SS, TT and FF; make views-sdc-bad failed the check at arp_req_ip[0] for both bad copies"
f22a,6_final,,,,0,2,,,"make signoff NUM_CORES=12 at 5eef21a (failed list emptied by software's MAC table writes) from an empty build/ on a new machine, sign-off run at 08c4421: drc failed, M4.S.2 (40 nm) between the held route's changed net net18599 and the kept net net17353 at (297.90, 205.07) um; stopped during the routing check"
f22,6_final,17.2,0.0,3.8,0,0,9202.8,53.1,"f22a carried on at d67d1f2 (the spot in flow/eco_final_avoid.txt, last repairs again): SIGNOFF PASS (28 passed; record written to runs/signoff.csv), pending empty, own checks and bad cases passed; make views: VIEWS PASS with the SDC views read alone and equal to sign-off's constraints at every mode and corner"
