=======================
evpn_engine integration
=======================

``evpn_engine`` is the MAC learning and ARP suppression engine of one ingress pipeline. It is delivered as one hard
block of 418 x 375 um and placed eight times on the chip, once per pipeline. It takes three clocks and three resets,
VDD and VSS from the chip's grid on its M9 straps, and its own sensor supply VDDA from a dedicated bump. It leaves the
middle third of M7 free over its whole height for the chip's buses.

The views the chip receives are release 1.2's (commit ``94f59d6``): ``make views`` on run f22's signed-off database
(runs/f22_failed_list.rst), on which ``signoff run --release`` passed at that commit.
f22 carries the RTL's one change since the freeze, the failed list emptied by software's MAC table writes, and SDC
views that a timing tool reads alone. Its floorplan, pins, grid, scan chains and constraints are those of releases
1.0 and 1.1, and the clock tree stage moves each output port's buffer to its pin as in release 1.1. The clock figures
and the views' figures below are f22's. Other figures name their run: f22, run f15 (runs/f15_band_grid_signoff.rst)
or run f11 (runs/f11_clean_signoff.rst), which had the same floorplan, pins and grid.

Outline and pins
================

The outline was fixed at RTL freeze from the cell area measured after the first global route, and the plan derives
it (evpn_engine plan, Area and outline).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Width x height
     - 418 x 375 um
   * - Die area
     - 156,750 um2
   * - Core
     - 1.08 um inside the outline on every side
   * - Signal pins
     - 456, on the die edge, each 0.5 um deep
   * - Supply pins
     - VDD, VSS and VDDA, on M9 inside the outline

Each interface keeps to one side, so that the pipeline, the register bus and the notice path reach the block without
crossing it. West and east pins alternate between M4 and M6, 0.192 um apart, and sit around mid-height, where their
wires cross the SRAM regions along the channel between the tiers. South and north pins are on M5 and lie under the
band. The positions below are those of the f11 abstract, and f15's abstract has the same pins. ``flow/floorplan.tcl``
derives them from the SRAM regions, so they stay where they are as long as the floorplan does.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 12 28

   * - Side
     - Ports
     - Pins
     - Layer
     - Position (um)
   * - West
     - ``mac_req_valid``, ``mac_req_vni[23:0]``, ``mac_req_mac[47:0]``, ``mac_req_src``, ``mac_req_tep[12:0]``
     - 87
     - M4, M6
     - y = 173.6 to 190.1
   * - West
     - ``arp_req_valid``, ``arp_req_vni[23:0]``, ``arp_req_ip[31:0]``
     - 57
     - M4, M6
     - y = 190.5 to 201.2
   * - East
     - ``mac_rsp_valid``, ``mac_rsp_hit``, ``mac_rsp_remote``, ``mac_rsp_dest[12:0]``, ``mac_rsp_err``
     - 17
     - M4, M6
     - y = 180.9 to 184.0
   * - East
     - ``arp_rsp_valid``, ``arp_rsp_hit``, ``arp_rsp_mac[47:0]``, ``arp_rsp_err``
     - 51
     - M4, M6
     - y = 184.3 to 194.0
   * - South
     - ``ntf_valid``, ``ntf_ready``, ``ntf_data[95:0]``
     - 98
     - M5
     - x = 140.4 to 203.4
   * - South
     - ``sensor_clk``, ``sensor_rst_n``, ``sensor_trip``
     - 3
     - M5
     - x = 204.7 to 206.1
   * - South
     - ``axi_clk``, ``axi_rst_n``
     - 2
     - M5
     - x = 207.4 to 208.0
   * - South
     - AXI4-Lite (``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``)
     - 106
     - M5
     - x = 209.3 to 277.6
   * - North
     - ``scan_in[15:0]``, ``scan_out[15:0]``, in chain order from the west
     - 32
     - M5
     - x = 141.9 to 276.1
   * - North
     - ``rst_n``, ``clk``, ``scan_en``
     - 3
     - M5
     - x = 205.3, 209.0 and 212.8

Port budgets
------------

A budget is the part of the period that lies outside the block, and the block meets the rest. It counts from the
mean arrival of the clock at the block's port registers, which the timing views include. The block's own timing
drives every input from a ``BUFx4_ASAP7_75t_R`` and loads every port with 10 fF, so a weaker driver or a longer
wire on the chip side comes out of the chip's share. Minimum delays are 0 ps, so the chip side must meet hold at the
pin.

.. list-table::
   :header-rows: 1
   :widths: 24 14 40 22

   * - Ports
     - Clock
     - Functional mode
     - Scan shift
   * - MAC and ARP requests
     - ``clk``
     - Input delay 400 ps
     - 4 ns each way
   * - MAC and ARP answers
     - ``clk``
     - Output delay 500 ps
     - 4 ns each way
   * - AXI4-Lite
     - ``axi_clk``
     - 900 ps each way
     - 4 ns each way
   * - Learn notices
     - ``clk``
     - 450 ps each way
     - 4 ns each way
   * - ``sensor_trip``
     - ``sensor_clk``
     - Output delay 10 ns
     - 4 ns
   * - ``scan_in[c]``, ``scan_out[c]``
     - the chain's clock
     - 40% of the period each way: 400 ps on chains 0 to 13, 800 ps on chain 14, 8 ns on chain 15
     - 4 ns each way
   * - ``rst_n``, ``axi_rst_n``, ``sensor_rst_n``
     - none
     - Maximum delay of one period of the domain (1, 2 and 20 ns), no hold check
     - Maximum delay 4 ns

The scan ports carry no function in functional mode, but their first and last flops are still timed against the
chain's clock, so the chip must meet those budgets there too. ``scan_en`` is a static input, held at 0 in functional
mode and at 1 in shift.

M7 band
=======

The middle third of M7, from x = W/3 to 2W/3 of the block width (139.33 to 278.67 um) and over the full height,
belongs to the chip's buses. The block has no wire, via, strap or pin on M7 there, and the abstract leaves that area
open on M7 while it blocks M1 to M9 everywhere else over the outline. The chip may use every M7 track in the band,
and the block relies on nothing in it. Since the block uses M1 to M7 elsewhere for signals and M8 and M9 for power,
no chip signal may cross the block on any other layer.

The block's own extraction sees nothing on M7 in the band. The coupling between the chip's bus wires and the block's
M6 wires below them is therefore only in the chip's own extraction.

Supplies
========

VDD and VSS reach the block on its M9 straps, onto which the chip's grid lands from above. Each strap is 1.6 um wide
and runs from y = 1.07 to 373.69 um, at a pitch of 21.6 um.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Net
     - Layer
     - Pin shapes in the f11 and f15 abstracts
   * - VDD
     - M9
     - 19 straps at x = 7.08 + 21.6 k um (k = 0 to 18). The strap at x = 136.68 um is cut from y = 187.64 to 196.04
       um around the VDDA pin.
   * - VSS
     - M9
     - 20 straps at x = 4.28 + 21.6 k um (k = 0 to 19). The strap at x = 133.88 um is cut in the same place.
   * - VDDA
     - M9
     - One pin of 1.6 x 4.0 um at x = 135.53 to 137.13 um, y = 189.84 to 193.84 um, just west of the M7 band.

The band grid of f15 changed only M6 inside the block, so the M9 straps are those of f11.

VDDA is a separate net for the sensor, at core voltage, and must come from a dedicated bump. The chip connects the
bump to this pin alone, and VDDA must not be tied to VDD anywhere on the chip. Inside the block it runs from the pin
down to M6, along three parallel M6 wires to the sensor, and through an M5 stub onto the sensor's M4 pin, with via
arrays of eight cuts or more at every level.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Load
     - Figure
     - Source
   * - VDD, whole block
     - 92.9 mW, about 147 mA at 0.63 V
     - Sign-off power on the testbench's workload at SS in f15, an estimate
   * - VDDA, sensor
     - 0.4 mW, 0.635 mA
     - The sensor team's figure, added by the sign-off configuration

IR drop share
-------------

Sign-off measures the static drop inside the block with ideal supplies at its M9 pins. The limits are 3% of 0.63 V
(18.9 mV) on VDD and on VSS, and 2% (12.6 mV) on VDDA. These are the block's share only. The chip's own drop from the
bumps to these pins comes on top, since the two are in series, so the chip's grid may drop no more than the chip's
total allowance less the block's 3% (2% on VDDA). For example, a chip that allows 5% from bump to cell leaves its own
grid 2% to the block's pins.

.. list-table::
   :header-rows: 1
   :widths: 14 22 36 28

   * - Net
     - Block limit
     - f11
     - f15
   * - VDD
     - 3%, 18.9 mV
     - 4.39%, 27.6 mV, in the middle of the band (fails)
     - 2.22%, 14 mV at (196.7, 168.2) um
   * - VSS
     - 3%, 18.9 mV
     - 4.49%, 28.3 mV, in the middle of the band (fails)
     - 2.46%, 15.5 mV at (196.7, 167.9) um
   * - VDDA
     - 2%, 12.6 mV
     - 1.141%, 7.19 mV (passes)
     - 1.14%, 7.19 mV at (183.0, 191.8) um

The band between the SRAM regions has no M7, so it is fed sideways on M6 from the M7 straps at its edges, and that is
where f11 exceeded the limit. f15 draws a 0.544 um M6 strap of VDD and one of VSS every 2.7 um over the band (the deck
allows M6 at most 0.64 um wide), and the worst point, still in the middle of the band, is within 3%.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 14 48

   * - Clock
     - Functional
     - Scan shift
     - Setup uncertainty
     - What the chip must provide
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - 30 ps
     - The core clock of the engine's ingress pipeline.
   * - ``axi_clk``
     - 500 MHz
     - 100 MHz
     - 60 ps
     - A second output of the same clock generator, with each rising edge aligned with every other rising edge of
       ``clk`` at the block pins.
   * - ``sensor_clk``
     - 50 MHz
     - 100 MHz
     - 0.5 ns
     - Any 50 MHz source. It is asynchronous to both other clocks.

Hold uncertainty is 8 ps on every clock.

The insertion delay of a clock is its mean arrival at the registers it reaches, counted from the block pin. The
Liberty views carry each clock's insertion as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its
pin, so the chip's tree can balance the block's registers against its own. The figures below are the mean, least
and greatest register arrivals in sign-off's functional timing of run f22's final database (its per-register clock
arrivals at each corner in the sign-off run's timing/func/*/sta.tsv, 10,748 registers on ``clk``, 329 on
``axi_clk`` and 33 on ``sensor_clk``).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 398.2 ps (381.1 to 433.6)
     - 308.8 ps (294.0 to 340.9)
     - 258.6 ps (244.8 to 288.2)
   * - ``axi_clk``
     - 401.8 ps (384.4 to 414.1)
     - 301.4 ps (284.1 to 313.7)
     - 243.5 ps (226.0 to 256.0)
   * - ``sensor_clk``
     - 192.3 ps (187.5 to 231.8)
     - 143.0 ps (138.8 to 173.0)
     - 116.2 ps (112.2 to 140.4)

The greatest ``sensor_clk`` arrivals are those of two reset synchronizer flops at the south edge, which the ECO
round gives a clock repeater of their own (about 38 ps later than any other at SS). The spread of arrivals at the
port registers of each clock was 11.2 to 20.9 ps at SS in f11.

``clk`` and ``axi_clk`` are timed together as synchronous clocks. The ``axi_clk`` tree reaches far fewer registers
and comes out shallower, so after the trees are built, ``flow/cts_tree.tcl`` puts ``BUFx4_ASAP7_75t_L`` buffers at
the ``axi_clk`` root, one at a time, until the mean register arrival of ``axi_clk`` at the slow corner is less than
15 ps earlier than that of ``clk``. In f11 this took 9 buffers, and after routing the two means at SS were 7.5 ps apart.
In sign-off's timing of f22, ``axi_clk`` arrives 3.6 ps after ``clk`` on average at SS and 15.1 ps before it at FF,
since sign-off extracts the routed trees while the balance was set on estimated wires. Port skew passes at every
corner. The AXI
ports therefore get their own clock at the boundary rather than a clock divided inside the block.

Because the two trees are balanced from pin to register, the chip must deliver ``clk`` and ``axi_clk`` to the block
pins with their common rising edges aligned. Our constraints treat the two pins as aligned and cover skew between
them only through the clock uncertainty, so the chip keeps that skew small and reports its figure to us, and we add
it to the constraints.

``sensor_trip`` is launched by a flop on ``sensor_clk``. A receiver on another clock must synchronize it.

Resets and start-up
===================

Each reset is active low, asserted asynchronously and released through a synchronizer of four flops inside the block.
The chip may assert and release the three resets in any order, and a reset of one domain alone leaves the other two
running. The domain's clock must run while its reset is low, and the reset must stay low for at least three cycles
of that clock, so that the domain's logic sees it.

Counting edges of a domain's clock from the release of its reset (edge 1 is the first edge that meets the
synchronizer's recovery time), the domain's logic is held in reset at edges 1 to 4 and works from edge 5. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port
     - First accepted transfer after its reset
   * - MAC and ARP requests
     - Sampled at ``clk`` edge 5 after ``rst_n`` rises and answered at edge 13. The ports have no ready signal, so
       the pipeline must keep ``mac_req_valid`` and ``arp_req_valid`` low while ``rst_n`` is low and up to edge 4.
       Requests in those cycles are ignored.
   * - AXI4-Lite
     - A handshake can complete at ``axi_clk`` edge 5 after ``axi_rst_n`` rises at the earliest. The master keeps its
       valids low during the reset, as AXI requires.
   * - Learn notices
     - ``ntf_valid`` stays low through the table clear, which runs for 2,048 cycles after the core reset.
   * - Sensor
     - The settings in ``SENSOR_CTRL`` reach the sensor within 20 ``sensor_clk`` cycles after ``sensor_rst_n``
       rises, and the first code follows 16 cycles later.

At power-up the tables hold unknown data, and the block clears them after every core reset. Software should wait for
``STATUS.CLEARING`` to read 0 before it relies on the tables, although commands written earlier simply wait. Lookups
during the clear are answered as misses. A core reset also aborts a software command and empties the notice FIFO,
and an AXI reset returns the registers to their reset values, which turns aging off until software writes
``AGE_INTERVAL`` again. The interface specification (evpn_engine interface, Resets) gives what each port does during
and after each reset.

The ingress pipeline must leave, in any eight consecutive cycles, one cycle without a MAC request and one without an
ARP request. The block answers every request correctly without them, but learning, aging and software commands only
use those idle cycles.

The notice receiver may hold ``ntf_ready`` low for as long as it needs. While the notice FIFO is full, learns and
aging steps wait and the learn queue drops new learns and counts them, so a receiver that stalls for long loses
learns but never notices.

Clock-domain crossings
======================

Inside the block, ``clk`` and ``axi_clk`` form one synchronous system, and every signal between them is held for at
least one whole ``axi_clk`` cycle. ``sensor_clk`` is asynchronous to both, and its crossings run only between the
AXI registers and ``sensor_if``. Every crossing is listed in ``signoff/evpn_engine.toml``, and sign-off's crossings
check passed in f11 with no crossing left without an entry.

.. list-table::
   :header-rows: 1
   :widths: 13 30 27 30

   * - Scheme
     - From
     - To
     - Purpose
   * - reset
     - ``rst_n``
     - ``u_core_reset.clear_stage1``, ``clear_stage2``
     - Core reset, released through the core reset synchronizer
   * - reset
     - ``axi_rst_n``
     - ``u_axi_reset.clear_stage1``, ``clear_stage2``
     - AXI reset, released through the AXI reset synchronizer
   * - reset
     - ``sensor_rst_n``
     - ``u_sensor_reset.clear_stage1``, ``clear_stage2``
     - Sensor reset, released through the sensor reset synchronizer
   * - synchronizer
     - ``u_axi_regs.settings_request``, ``u_sensor_if.settings_acknowledge``
     - a ``sync_cell`` in the other domain
     - Four-phase settings handshake between ``axi_clk`` and ``sensor_clk``
   * - synchronizer
     - ``u_sensor_if.code_request``, ``u_axi_regs.code_acknowledge``
     - a ``sync_cell`` in the other domain
     - Four-phase code handshake between ``sensor_clk`` and ``axi_clk``
   * - synchronizer
     - ``u_sensor_if.sensor_trip``
     - a ``sync_cell`` on ``axi_clk``
     - Trip level read by software in ``SENSOR_STATUS``
   * - qualified
     - ``u_axi_regs.settings_enable``, ``settings_select``, ``settings_trip_level``
     - ``u_sensor_if.sensor_enable``, ``sensor_select``, ``sensor_trip_level``
     - Held copy of ``SENSOR_CTRL``, stable while ``settings_request`` is high and captured on its synchronized
       level
   * - qualified
     - ``u_sensor_if.code_held``
     - ``u_axi_regs.sensor_code``
     - Held sensor code, stable while ``code_request`` is high and copied on its synchronized level

The block's SDC bounds every path between ``sensor_clk`` and ``axi_clk`` to 2 ns without clock latency and drops its
hold check, in both modes, so that held data has settled before its synchronized request is seen. A chip that times
the block flat must keep these exceptions.

At the boundary, ``sensor_trip`` leaves on ``sensor_clk`` and must be synchronized by its receiver, and the three
reset inputs are asynchronous. Every other port belongs to ``clk`` or ``axi_clk``.

Scan
====

The block has sixteen scan chains, each within one clock domain, so no lockup latch is needed. Chain c runs from
``scan_in[c]`` to ``scan_out[c]``. The chains are cut into strips across the band from west to east, and their ports
follow in the same order along the north edge.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Chains
     - Clock
     - Flops
   * - 0 to 13
     - ``clk``
     - 767 or 768 a chain, 10,744 in all (f15)
   * - 14
     - ``axi_clk``
     - 322 (f15)
   * - 15
     - ``sensor_clk``
     - 27 (f15)

In f11, f14 and f15 the chains held 11,093 scan flops in all. The reset synchronizer flops and the first flop of every
synchronizer stay out of the chains.

To shift, the tester raises ``scan_en`` and runs all three clocks at 100 MHz, and every port has 4 ns each way at
that period. The sensor's clock gate is closed while ``scan_en`` is high, so the sensor macro never sees the shift
clock. After shift the state of the block is arbitrary, and every domain must be reset before functional use. In
functional operation ``scan_en`` must be held low.

Hand-off views
==============

``make views`` writes every view into ``build/views`` from the routed database, with each step in an OpenROAD session
of its own. The Liberty views are written at three corners, one corner a session, because with several corners
loaded ``write_timing_model`` gave the fast view the slow clock-to-output. A last step reads every view back and
checks it (below). On f22's database every check passed (``VIEWS PASS``).

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Content
   * - GDS
     - ``evpn_engine.gds``
     - The routed and filled block, with the SRAM and sensor macros as references.
   * - LEF
     - ``evpn_engine.lef``
     - Abstract with the outline, the signal pins and their layers, the supply pins on M9 (VDD, VSS and VDDA), and
       obstructions on M1 to M9 over the outline, with the M7 band left open.
   * - Liberty
     - ``evpn_engine_slow.lib``, ``evpn_engine_typical.lib``, ``evpn_engine_fast.lib``
     - Timing model of the routed block in functional mode at SS (0.63 V, 100 C), TT and FF, with the clock
       insertion delays and the port timing that the budgets assume. VDD, VSS and VDDA are power pins.
   * - Netlist
     - ``evpn_engine.v``
     - Final gate-level Verilog without physical-only cells, with the scan chains stitched.
   * - SPEF
     - ``evpn_engine.spef``
     - Parasitics extracted from the final layout by OpenRCX at the platform's one extraction corner. It serves all
       three Liberty views.
   * - SDC
     - ``evpn_engine_func_slow.sdc``, ``_typical.sdc``, ``_fast.sdc``, and the same three for ``shift``
     - The constraints of each mode as the corner's timing session resolved them, written by OpenSTA's
       ``write_sdc``. They need no other file.
   * - Sensor
     - ``tv_sensor.lef``, ``tv_sensor_ss.lib``, ``tv_sensor_tt.lib``, ``tv_sensor_ff.lib``, ``tv_sensor.sv``
     - Copies of the sensor views that the block was built and signed off with (`Sensor views`_).

The timing views are written from the functional SDC without its ``set_driving_cell`` and ``set_load``, because
``write_timing_model`` would count the driver and the 10 fF port load into every arc, and the chip adds its own.
(f14's views still held the load, and their clock-to-output at 10 fF counted it twice, about 27 ps too late at
``mac_rsp_valid`` at SS.) They carry none
of the SDC's derates either, so the chip applies its own on-chip variation. They model functional mode only. In scan
shift the chip meets the 4 ns port budgets, against which sign-off times the block in mode ``shift``.
``axi_bresp[0]`` and ``axi_rresp[0]`` are always 0, since the slave answers only OKAY or SLVERR, so the views give
them no clock arc.

Each port budget in ``constraints/`` is set against the register clock pin nearest its clock's mean arrival, so that
the budget moves with the clock tree. The pin is chosen when the file is read, by a Tcl helper of the sign-off
installation, and with one corner loaded it differs between corners (for ``clk`` in f22, an ARP lookup register
at SS and FF and an update engine register at TT). So every view gives each budget as ``-clock CLOCK -reference_pin PIN`` with the pin
that its corner's session chose, and the chip should time each corner with its own file. The files hold times in ps
and capacitances in fF without a ``set_units`` line, as the ASAP7 cell libraries do. Pins are named flat, as in the
netlist (``u_arp_lookup.s4_raw[221]$_DFF_P_/CLK`` is an escaped identifier there), and the exceptions'
reasons, which are comments in ``constraints/``, are not carried over.

The check step reads each view back: the GDS is a copy of the final one, the LEF has 456 signal pins and the three
supply pins on the 418 x 375 um outline with no obstruction in the M7 band, OpenSTA reads each Liberty with a pin for
every port and VDD, VSS and VDDA as power pins, the slow view is nowhere earlier than the fast one, the SPEF names the
design, and the netlist holds the SRAMs and the sensor and no physical-only cell. Each SDC view is read in a session
of its own corner without the sign-off installation (it may hold no ``source`` command), and its port delays (port,
clock, edge, reference pin, minimum or maximum, rise or fall, value) and its other commands, as written and as read
back, must equal those of ``constraints/`` resolved in that corner's session, and its port delays must equal those of
the constraints as the sign-off run's own session of that mode and corner read them. In f22 all six views passed,
with 1,796 port delays at 449 ports each. ``make views-sdc-bad`` shows the check
failing on a view with one delay 1 ps later and on one with a reference pin of the wrong clock. Each Liberty's clock-to-output of
every clocked output at 10 fF is also held against the block's own arrival at that port in the same session, from
the arc's clock and without derates, to within 2 ps. In f22 all 221 clocked outputs meet that at SS, TT and FF,
the view at most +0.02 ps from the block's own timing (``mac_rsp_valid`` at 10 fF: 625.0 ps at SS, 469.0 ps at TT,
379.5 ps at FF). A Liberty arc into a lumped load leaves out the resistance of a wire between the port's buffer and
its pin, so the clock tree stage moves each output port's buffer to its pin (103 buffers in f22). A chip still built
on release 1.0's views, where those buffers sat up to 148 um away, should time the ``axi_rdata`` outputs and
``sensor_trip`` with 20 ps of margin on the view's clock-to-output, or from the block's netlist and SPEF.

Sensor views
============

The sensor ``tv_sensor`` is the sensor team's black box, 14 x 12 um with every pin on its west edge in M4. Its centre
lies 20.0 um west of the block centre (f11), at about (189, 187.5) um, with its pins facing west. It has a 4 um halo
free of cells, no M1 to M4 wire over it or its halo but to its pins, and no SRAM within 15 um. We deliver its views
for the chip's tools along with the block's own.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content
   * - ``views/tv_sensor.lef``
     - Abstract with the pins in M4, a wide VDDA pin of three bars, and obstructions on M1 to M4 over the body.
   * - ``views/tv_sensor_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing at the three corners. Outputs change 0.4 to 2.0 ns after ``CLK``, and inputs need 1.5 ns setup and
       0.3 ns hold. The views carry no power, and the sign-off configuration adds the sensor's 0.4 mW on VDDA.
   * - ``views/tv_sensor.sv``
     - Behavioural model for simulation, converting every 16 clocks while enabled.

The block's GDS refers to the sensor by its cell name and holds no layout for it. The chip's GDS merge takes the
sensor team's layout. The SRAM macros are referred to in the same way.

Constraints at the top
======================

At the chip level the block's ports need these constraints, which mirror the block's own SDC.

* ``clk`` at 1.0 ns and ``axi_clk`` at 2.0 ns, defined from the same generator so that they are timed as
  synchronous, with ``axi_clk`` rising with every other ``clk`` edge. ``sensor_clk`` at 20 ns, asynchronous to both.
* Setup uncertainty of 30 ps on ``clk``, 60 ps on ``axi_clk`` and 0.5 ns on ``sensor_clk``, and 8 ps of hold
  uncertainty on each.
* Paths into the request pins arrive within 400 ps of ``clk``, and paths from the answer pins have 500 ps to their
  capture flops. AXI pins have 900 ps each way against ``axi_clk``, notice pins 450 ps each way against ``clk``, and
  ``sensor_trip`` 10 ns against ``sensor_clk``. Scan pins have 40% of their chain's period each way.
* The three reset inputs are asynchronous. They need only a bounded delay, since the block synchronizes them.
* In scan shift, ``scan_en`` is 1, every clock runs at 10 ns, and every port has 4 ns each way.

Open and estimated items
========================

Some of the block's figures rest on views that are not characterized, so they are estimates:

* The fakeram SRAMs have a typical view only, which serves every corner. The block's SDC derates them by 10%, twice
  the 5% of the cells, so every path through an SRAM is an estimate, and so are the Liberty arcs that contain one.
* The sensor views are written from the sensor team's datasheet figures (size, pins, the 0.4 to 2.0 ns output
  window, 1.5 ns setup, 0.3 ns hold and 0.4 mW), not from characterization. When the sensor team delivers its own
  views, the chip should use them, and the sensor interface must be timed again.
* Power and IR drop take the SRAMs' and the sensor's power only from their Liberty and the assumed figures (0.8 mW
  for each notice SRAM and 0.4 mW for the sensor), so the 92.5 mW and the drops are estimates.

Run f22 passed every sign-off check with nothing pending: setup +17.2 ps at SS, hold +3.8 ps at FF, no slew or
capacitance miss, no router marker, DRC in the sampled windows, LVS, the static drop (VDD 2.29%, VSS 2.57%, VDDA
1.14%), every functional check, and views whose arcs agree with the block's own timing at every corner.
