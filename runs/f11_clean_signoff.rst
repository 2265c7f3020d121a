f11: make signoff from a clean checkout
=======================================

``make signoff NUM_CORES=12`` in a fresh clone of commit ``e04f671`` with an empty build/ (the frozen RTL, the
418 x 375 um outline, the 20% slew margin, the scan input buffers and the V4 blockage over the sensor keep-out),
12 threads in every stage. It ran in one piece: synthesis, floorplan, placement, clock tree, global route, detailed
route, fill, GDS, the whole ``signoff run``, the own checks on the final database and all their bad cases.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis and floorplan
     - 5 min
     - 11,093 flops swapped to scan flops, 11 kept out of the chains (synchronizer first stages)
   * - Placement
     - 35 min
     - design area 81,246 um2, 52%
   * - Clock tree
     - 12 min
     - 21 table SRAM clock buffers on the tree, 6 input ports buffered, axi_clk root behind 9 balance buffers
       (clk leads by 8.3 ps), 5,160 hold buffers
   * - Global route with repair
     - 27 min
     - no overflow; 109 slew buffers, 1,156 hold buffers; setup +15.0 ps, hold +5.8 ps
   * - Detailed route
     - 2 h 28 min, 35 GB
     - 20,826 violations after the first iteration, 24 after the sixth, 11 from the 43rd to the 64th and last;
       no antenna violation
   * - Fill, final report and GDS
     - 9 min
     - the flow's own report (OpenRCX): setup +31.8 ps, hold -4.4 ps at scan_in[9], 10 slew violations
   * - Whole sign-off run
     - 48 min
     - ``SIGNOFF FAIL``, 17 checks passed

.. code-block:: text

   violation type: Cut Short
       srcs: obstruction: ... net:u_sensor_if.sensor_code\[0\]
       bbox = (182.1120, 185.3760) - (182.1360, 185.4000) on Layer V4

The 11 router markers left are V4 cuts on the sensor's own signal pins (x 182.0 to 182.24 um), against the V4
blockage that commit ``e04f671`` laid over the keep-out. The router reaches those pins from M5 through the pin
itself, which the requirement allows ("but to its pins") and which breaks no rule of the kit (sign-off drc passed),
but the blockage forbids it, so sign-off's routing check counts 11 cut shorts. No other net has a shape on M1 to M4
over the keep-out any more (own check keepout_wires: 0 shapes, against 39 in f08). The next floorplan needs an
opening in the V4 blockage over each signal pin.

Sign-off, against f08:

.. list-table::
   :header-rows: 1

   * - Item
     - f08
     - f11
   * - Setup at SS
     - +10.5 ps, 8 SRAMs untimed
     - +31.8 ps, all SRAMs clocked
   * - Hold
     - -13.5 ps at SS, -11.3 ps at TT and FF
     - -4.8 ps at FF only (scan_in[9], 8 endpoints); SS and TT pass
   * - Slew over 320 ps (SS / TT / FF)
     - 64 / 44 / 48, worst 365.7 ps
     - 10 / 7 / 6, worst 386.8 ps
   * - Clock slew
     - 60.6 ps against 60 at TT
     - passes
   * - Undriven SRAM clock buffers
     - 8
     - 0 (structure, equiv, gatesim, constrained pass but for their stale pending rows)
   * - rtl (registers and SRAM inputs against the RTL)
     - 822 registers, 242 SRAM inputs differ
     - passes but for its stale pending rows
   * - Power, IR
     - could not run
     - 92.0 mW; drop VDD 4.39%, VSS 4.49% (limit 3%), in the middle of the band; VDDA passes
   * - Port buffers
     - 14 scan inputs
     - 7 scan outputs
   * - routing
     - passed
     - 11 V4 cut shorts with the keep-out's blockage (above)
   * - drc, lvs
     - passed
     - passed

The own checks on the f11 database: every floorplan and keep-out target passes (utilization 53.0%, aspect 1.115,
SLVT 9.1% of 59,499 cells, sensor 20.0 um from the centre, keepout_wires 0 shapes, nearest SRAM 46.0 um, M7 band
free, 16 scan chains of 11,093 flops), and the VDDA drop is 1.141% (7.19 mV, limit 2%), read from sign-off's ir
figures.

The scan shift simulation on the final netlist passes (16 chains shifted and unloaded, the sensor's clock still
during shift), the four-state simulation passes, and every bad case of the own checks failed as it must (four routed
keep-out and band cases, four VDDA cases, three scan cases, one reset case). ``make signoff`` therefore exited 2
for the sign-off run's verdict alone. ``make views`` on the f11 database afterwards passed all its checks.

Clock trees (``make clock-report STAGE=6_final``), SS: clk mean insertion 416.6 ps, axi_clk 424.1 ps, sensor_clk
198.7 ps; spread at the port registers 11.2 to 20.9 ps.
