f14: V4 openings past the pin ends, setup margin at global route, and the first complete ECO round
==================================================================================================

``make signoff NUM_CORES=12`` in a fresh clone of commit ``ab28813`` with an empty build/ on a new machine. Before
its ECO round began, the clone was fast-forwarded to commit ``c4af867``, which changes only the ECO round's scripts
(flow/eco.tcl, the new flow/clock_outliers.tcl), the Makefile's report targets and documents. Every stage up to the
routed base variant has the same inputs in both commits, so ``make signoff`` from a clean checkout of ``c4af867``
rebuilds this run.

Changes against f13
-------------------

V4 at the sensor pins
  f13's two markers were V4 cut spacing (Lef58CutSpacingTable) at ``sensor_code[0]`` and ``[1]``, each a box of
  0.008 um between a cut flush with the pin's east end and the V4 blockage, which began exactly at that end. The
  opening over each signal pin now reaches 0.048 um past both ends of the pin, which is more than the 0.034 um cut
  spacing. M4 east of the pins stays blocked, so no cut can stand beyond them.

Setup margin
  Global route left f13 at +3.9 ps, and sign-off read -26.0 ps after detailed route
  (``u_update_engine.decided_way[1]`` to ``mac_eng_write_data[576]``). Repair after the tree and after global route
  now aims at 30 ps (``SETUP_SLACK_MARGIN``), and the last hold repair at global route keeps that margin instead of
  0. Global route ended at +33.7 ps with 2 cells swapped to a faster Vt.

Clock sinks far from their leaf buffer
  f13's clock slew miss (133.3 ps against 60 ps at TT at ``u_mac_lookup.u_bank_arbiter.write_data[331]``'s CLK) is
  a placement of the tree builder's clusters. That register hangs on ``clknet_leaf_304_clk_regs``, whose buffer and
  seven other registers sit 123 um away, while the buffer of ``clknet_leaf_303_clk_regs`` stands 9.8 um from it. A
  query of the tree (every leaf sink against its buffer) found 9 registers over 50 um from theirs:

  .. code-block:: text

     u_mac_lookup.s0_tep[9], s0_tep[1]                   55.7, 58.6 um   other leaf at 5.1, 5.3 um
     u_mac_lookup.u_bank_arbiter.write_data[331]          123.3 um        other leaf at 9.8 um
     u_mac_lookup.u_bank_arbiter.write_data[471]          52.0 um         other leaf at 38.2 um
     u_axi_reset.clear_stage1                             129.0 um        other leaf at 9.2 um
     u_sensor_reset.clear_stage1, clear_stage2            111.0, 110.5 um no other sensor_clk leaf nearer
     u_sensor_reset.retime_stage1, rst_n_sync             77.2, 74.7 um   no other sensor_clk leaf nearer

  The ECO round now moves each such register to the nearest leaf of its own tree when that leaf is at most half as
  far (flow/clock_outliers.tcl). In f14 it moved 4 and kept 5. The sensor reset synchronizers sit by their reset
  port at the south edge, about 110 um from the sensor clock tree, and stay as they are. On the routed base
  variant, the flow's timing at SS gives the clock pins 136.2 ps at ``write_data[331]``, 68.8 ps at
  ``u_axi_reset.clear_stage1`` and 57.3 ps at most at the sensor reset synchronizers. Sign-off counted 2 pins over
  60 ps at TT, which fits the first two. Its count leaves out the SRAM and clock gate pins (11,110 against the
  flow's 11,136): the table SRAMs' clock pins read up to 246.2 ps at SS on their 119 um wires from the buffers of
  the band's edge, which the 320 ps slew limit covers.

Hold at scan_in[9]
  Sign-off's hold miss is the path from ``scan_in[9]`` straight into the SI pin of ``u_arp_lookup.s4_raw[189]``, the
  head of chain 9, through one long-wire buffer. The same path at FF, timed by the flow on the global route
  estimate and on the routed extraction:

  .. list-table::
     :header-rows: 1

     * - FF, ps
       - global route
       - routed
     * - clock at the input delay's reference register
       - 279.1
       - 247.6
     * - clock at the capturing register
       - 322.9
       - 292.2
     * - port, long-wire buffer and wire to SI
       - 30.2 + 24.3 + 16.9
       - 20.8 + 19.9 + 7.8
     * - hold time (SI slew 57.2 and 27.0 ps)
       - 3.3
       - 5.2
     * - slack
       - +16.4
       - -9.3

  The two clock arrivals move together (44 ps apart in both), so the tree's routing is not the cause. The loss is
  in the data path: the global route estimate put 23 ps more delay on the port's two short nets than the routed
  wires have. At FF, a wire estimate that is too slow is optimistic for hold, so a margin at global route does not
  cover it. The ECO round repairs it against the extracted wires.

Base variant, before the ECO round
----------------------------------

Detailed route took 44 min 38 s at 12 threads (peak 34.7 GB) and ended with no violation. Sign-off's slack,
electrical, clocks and routing checks on the base variant
(``signoff run signoff/evpn_engine.toml -D variant=base --only slack,electrical,clocks,routing -j 3``):

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail pending/rules/*: nothing fails under the pending row evpn_engine:routing:rules/*: remove the row
   OPEN  clocks       20 of 22 items passed
           fail slew/func/TT: 133.33 ps (at most 60), u_mac_lookup.u_bank_arbiter.write_data[331]$_DFF_P_/CLK; 2 of 11110 pins over
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst _51529_/A 0.371 ns (at most 0.32), place8869/A 0.3217 ns (at most 0.32)
   FAIL  slack        38 of 43 items passed
           fail pending/setup/*: nothing fails under the pending row evpn_engine:slack:setup/*: remove the row
           fail hold/func/FF: -0.007964 ns (at least 0), scan_in[9] to u_arp_lookup.s4_raw[189]$_DFF_P_/SI; 2 of 23421 endpoints miss
           fail hold/func/TT: -0.002755 ns (at least 0), scan_in[9] to u_arp_lookup.s4_raw[189]$_DFF_P_/SI; 1 of 23421 endpoints miss
   figures: wire_length_um=8.1831e+05 period_ns=1 setup_slack_ns=0.026178 hold_slack_ns=-0.007964

Setup passes at +26.2 ps, and the router left no marker, so the V4 openings and the setup margin closed their
classes. Hold, slew and clock slew are f13's to the picosecond, as expected, since the flow's changes did not touch
those nets.

Hold buffers
------------

``make hold-buffer-report STAGE=5_1_grt`` (scripts/hold_buffer_report.tcl) counts the hold buffers after global
route by what they feed:

.. code-block:: text

   hold buffers: 6583 (163 fed by a port)
     macro_input       331
     mixed             582
     other_cell       1763
     register_data     149
     scan_in          3758
   scan_in paths between flops of one clock leaf net: 5372, with 233 hold buffers
   scan_in paths between flops of different leaf nets: 5692, with 4104 hold buffers

Most of them sit on scan shift paths, and nearly all of those join two registers on different leaf nets of the
tree. A shift path within one leaf needed 0.04 buffers on average, and one across leaves 0.72. The chains are
stitched by location before the tree is built. Stitched again after the tree, in leaf order, almost every shift
path would stay within one leaf, which should remove most of the 4,104. The SRAM inputs take 331, about 16 for
each of the 21 table SRAMs. Neither change was made in f14.

ECO round, first attempt: incremental route
-------------------------------------------

The round (commit ``c4af867``) read the base variant's own extraction and found what sign-off had found:

.. code-block:: text

   [INFO FLW-0920] before: setup 26.2 ps, TNS 0.0 ps, hold -9.3 ps, slew violations 2
   [INFO FLW-0926] clock sinks over 50 um from their leaf buffer: 4 moved, 5 kept
   [INFO RSZ-0034] Found 32 slew violations.
   [INFO RSZ-0038] Inserted 32 buffers in 32 nets.
   [INFO RSZ-0046] Found 30 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0921] ECO: 130 nets to route again, 71067 cells without fillers against 71005 before

Its first router run was killed by the kernel for memory (the ECO router at 33.7 GB beside a sign-off run and a
timing query on the base variant), and was started again alone. The router then stopped three times with DRT-1231,
each time on a pin of a net that the ECO had not touched: ``u_mac_lookup.eng_result_raw[221]``'s SE four minutes
into the first iteration, then ``u_arp_lookup.eng_result_raw[107]``'s SE and read data pin 22 of
``u_mac_lookup.g_way[2].g_part[2]``'s SRAM near its end. Each time the wires of the named net were removed and the
router ran again. The fourth run went through all 64 iterations, but the markers had grown with every stopped run
(201, 919, 1,472 and 2,227 at 70% of the first iteration), and from the fifth iteration on the router left 1,645 of
them untouched:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1645.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      0      2      0     82      0      3
   EOL                  0      6      0     66      0      2      0      1      0
   Metal Spacing      125    118      0     97      0      1      0      1      0
   Short                0     69     14    459      6     13     24    180      0
   eolKeepOut           0     57      0    298      0      6      0     15      0

A stopped run leaves its partial routing in the database, and the next run takes it as given. The round was stopped
there, before its final report. In any case the router's first iterations rip up and route every net of the block
again, kept wires or not, so an incremental route saved nothing here: the first two iterations took 14 and 16
minutes in the base variant's route and about as long in the ECO's. flow/eco.tcl now removes every wire after its
repairs and routes the block again from a fresh global route (``ECO_REROUTE = all``, commit ``4c455be``), with a hold
margin of 10 ps and a slew margin of 10% in place of 5, since every wire moves.

ECO round, second attempt: the whole block routed again
-------------------------------------------------------

``make eco NUM_CORES=12`` with commit ``4c455be`` in the same clone, on the same routed base variant:

.. code-block:: text

   [INFO FLW-0926] clock sinks over 50 um from their leaf buffer: 4 moved, 5 kept
   [INFO RSZ-0034] Found 33 slew violations.
   [INFO RSZ-0038] Inserted 33 buffers in 33 nets.
   [INFO RSZ-0046] Found 84 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 84 hold buffers.
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0921] ECO: 240 nets changed, 71122 cells without fillers against 71005 before
   Total         13463206       1415053           10.51%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

The fresh global route had no overflow, and detailed route ended with no violation after 64 iterations and 21
stubborn-tile iterations (about 64 minutes at 12 threads, peak 36.0 GB). Sign-off's slack, electrical and clocks checks on the ECO
variant (``--only slack,electrical,clocks -j 14``):

.. code-block:: text

   FAIL  electrical   3 of 13 items passed
           fail capacitance/func/SS: 1 pins over; worst wire19638/Y 31.28 fF (at most 23.04)
           fail slew/func/SS: 9 pins over; worst _51529_/A 0.6122 ns (at most 0.32), wire19638/Y 0.5962 ns (at most 0.32)
           fail slew/func/TT: 5 pins over; worst _51529_/A 0.4178 ns (at most 0.32), wire19638/Y 0.3931 ns (at most 0.32)
   FAIL  slack        42 of 44 items passed
           fail pending/setup/*: nothing fails under the pending row evpn_engine:slack:setup/*: remove the row
           fail pending/hold/*: nothing fails under the pending row evpn_engine:slack:hold/*: remove the row
   FAIL  clocks       22 of 23 items passed
           fail pending/slew/*: nothing fails under the pending row evpn_engine:clocks:slew/*: remove the row
   figures: period_ns=1 setup_slack_ns=0.023576 hold_slack_ns=0.00145

Setup (+23.6 ps), hold (+1.5 ps) and clock slew now pass. Slew got worse: 9 pins at SS against the base variant's 2,
and one output over the capacitance limit. All of them sit on four nets that carry write data from the logic in the
band to the top tier of SRAMs, about 110 um up the band's edge, and each now runs through one of the round's own
long-wire buffers:

.. code-block:: text

   wire19638 HB1xp67_ASAP7_75t_L at (334.5, 204.7)   Y net spans (277.6, 204.8) to (334.7, 316.8), into _51529_/A
   wire19641 HB1xp67_ASAP7_75t_L at (277.6, 233.3)   Y net spans (277.6, 233.4) to (277.7, 330.3), into _51677_/A
   wire19628 HB1xp67_ASAP7_75t_L at (140.4, 241.1)   Y net spans (140.4, 241.2) to (140.6, 350.3), into place8860/A
   wire19636 HB1xp67_ASAP7_75t_L at (140.5, 246.5)   Y net spans (140.5, 246.6) to (140.6, 355.7), into place8869/A

HB1xp67 is a delay cell, which the flow bars with every other ``*xp*`` cell. flow/eco.tcl never applied the flow's
don't-use list (``set_dont_use $::env(DONT_USE_CELLS)``, which the flow's own stages call), so repair_design took
the weakest cell as a repeater. The same omission gave the 84 hold buffers HB4xp67. A count of masters on both final
databases finds ``*xp*`` logic cells only in the ECO variant (84 HB4xp67 named hold*, 4 HB1xp67 named wire*). The
round now applies the list (commit ``83c8be9``); that version has not run yet.

Whole sign-off run on the ECO variant
-------------------------------------

With signoff/pending reduced to the slew and capacitance rows, ``signoff run signoff/evpn_engine.toml --record`` in
the clone at commit ``ed5bc31`` (the flow inputs of ``4c455be``) ran on the ECO variant's database and GDS in 25
minutes:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1453 s
           fail rule/M6.W.2: 136 of 'Max. vertical width of M6 : 640nm' at (207.54, 158.19) in evpn_engine, (207.98, 159.38) in evpn_engine, (207.54, 163.59) in evpn_engine and 133 more; stock blocks have none
           note: the deck ran on 320 of the die's 1596 windows; --seed draws others
   OPEN  electrical   3 of 13 items passed (slew and capacitance, as above, both pending)
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           3 of 3 items passed
   figures: ... cell_area_um2=9298.6 wire_length_um=8.179e+05 power_mw=92.876 period_ns=1 setup_slack_ns=0.023576 hold_slack_ns=0.00145 ...
   SIGNOFF FAIL evpn_engine (not signed off): 26 passed; failed: drc; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 26 passed checks are lock, size, structure, placement, design, equiv, bench, coverage, grid, gatesim, macros,
crossings, power, parasitics, mutants, slack, corners, lvs, rtl, constrained, exceptions, clocks, sdc, ir, routing
and goals. The drop on the ir check's reports is 2.23% on VDD, 2.41% on VSS and 1.14% (7.19 mV) on VDDA, the same
as f13.

The drc miss is new to us: f13's drc had not reported when its record was written, and f11's grid had no M6 wider
than 0.544 um. The band's M6 straps of f12 and f13 are 1.088 um wide, and the deck allows 0.64 um at most. So the
static drop passes only on a grid that the deck rejects, and that class is open again. The next grid must reach the
same lateral conductance with straps of 0.64 um or less, for example two 0.544 um straps in place of each wide one,
at the cost of more M6 tracks in the band.

The own checks on the ECO variant's final database: the VDDA drop passes (1.141%, 7.19 mV, against 2%), the scan
shift simulation passes (16 chains, 11,093 flops, 1,544 shift edges, 0 scan_out errors), and the four-state
simulation passes. The floorplan check passed every target but the two scan targets, whose tracer then followed
only BUF* cells and stopped at the HB4xp67 hold buffers on shift paths. It now follows HB* cells too
(commit ``2769091``), and then passes on this database: utilization 53.1%, aspect 1.115, SLVT 9.0% of 60,714
cells, no wire over the keep-out, the M7 band free, 16 chains of 11,093 flops (767 or 768 on clk, 322 on axi_clk,
27 on sensor_clk). The bad cases of all four own checks fail as they must, the floorplan check's with the new
tracer as well.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - f13 (base, by hand)
     - f14 base variant
     - f14 ECO variant (recorded run)
   * - Setup at SS
     - -26.0 ps
     - +26.2 ps
     - +23.6 ps
   * - Hold
     - -7.8 ps at FF, -2.9 ps at TT
     - -8.0 ps at FF, -2.8 ps at TT
     - +1.5 ps
   * - Slew over 320 ps
     - 2 pins at SS (371.0 ps)
     - 2 pins at SS (371.0 ps)
     - 9 pins at SS (612.2 ps), 5 at TT
   * - Capacitance
     - pass
     - pass
     - 1 pin (31.3 fF against 23.04)
   * - Clock slew at TT
     - 2 pins (133.3 ps)
     - 2 pins (133.3 ps)
     - pass
   * - Router markers
     - 2 (V4 cut spacing at the sensor)
     - 0
     - 0
   * - DRC
     - not reported
     - not run
     - 136 M6.W.2 markers (band grid)
   * - Static drop VDD / VSS / VDDA
     - 2.23% / 2.41% / 1.14%
     - not run
     - 2.23% / 2.41% / 1.14%

Not run in f14: the whole sign-off on the base variant (only its slack, electrical, clocks and routing checks), the
ECO round with the don't-use list (commit ``83c8be9``), and ``make views``.
