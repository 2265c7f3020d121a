=================
evpn_engine plan
=================

``evpn_engine`` is the MAC-to-tunnel learning and ARP suppression engine of the leaf switch. The chip has eight of
them, one per 200 Gb/s ingress pipeline. Each cycle the pipeline may send one MAC key and one ARP key. The engine
answers the MAC key with the remote tunnel endpoint or local port that the address lives behind, and the ARP key with
the MAC address bound to the IPv4 address, so the switch can answer ARP requests locally instead of flooding them
over the fabric. Source addresses of decapsulated packets that are new or have moved are learned by the hardware, and
entries that stop appearing age out. Software sees every change to the MAC table as a notice and can search, insert,
delete and raw-access both tables through registers.

The block is one flat level in ASAP7 at 1.0 GHz, with about 51,000 cells, 23 SRAM macros and one sensor macro. What
is seen at its ports and registers is given exactly in the interface specification (evpn_engine interface), which
holds where it and this plan differ.

Function
========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Function
     - Summary
   * - MAC lookup
     - Key {VNI, MAC} in a table of ``MAC_WAYS`` = 5 hashed ways of 2,048 buckets (10,240 entries). Answer hit,
       remote, dest (13 bits) and an error flag, exactly 8 cycles after the request.
   * - ARP lookup
     - Key {VNI, IPv4} in a table of 2 ways (4,096 entries). Answer hit, MAC and an error flag, 8 cycles later.
   * - Learning
     - A decapsulated source that misses, has moved, or needs its age refreshed pushes (key, endpoint) into a
       16-entry learn queue, and the update engine writes the table.
   * - Aging
     - One MAC bucket index per programmed interval. Dynamic entries that are not refreshed are deleted at the fourth
       visit.
   * - Software access
     - AXI4-Lite registers on a 500 MHz clock, with indirect search, insert, delete, raw read and raw write, counters
       and an error log.
   * - Notices
     - Every MAC table change that a lookup can see leaves a 96-bit notice on a valid and ready port, in write
       order, from a 256-entry FIFO.
   * - Sensor
     - The sensor team's thermal and voltage sensor, with a registered trip output and its code readable by software.

Every table entry carries a Hsiao SEC-DED code over its 109 data bits. Single errors are corrected on every read, and
a way with an uncorrectable error is treated as occupied, never matches, and is never rewritten by the hardware, so
an error is reported rather than hidden.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Role
   * - ``evpn_engine``
     - Top level. Ports, the reset synchronizers ``u_core_reset``, ``u_axi_reset`` and ``u_sensor_reset``, and the
       units below.
   * - ``mac_lookup``
     - MAC table SRAMs and the eight-stage MAC pipeline, with ``h3_hash``, ``bank_arbiter``, ``secded_decode``,
       ``way_compare`` and ``hit_select``. Makes the learn decision. Instance ``u_mac_lookup``.
   * - ``arp_lookup``
     - ARP table SRAMs and the ARP pipeline, built the same way without learning. Instance ``u_arp_lookup``.
   * - ``update_engine``
     - All table writes: the table clear, software commands, aging steps and learns, one operation at a time.
   * - ``learn_queue``
     - 16 pending learns, merged by key, and the failed list.
   * - ``aging_scanner``
     - Aging timer with credits, and the bucket index.
   * - ``notice_fifo``
     - 256 notices on two ``sram_256x64`` with SEC-DED, clock gated when idle. Instance ``u_notice_fifo``.
   * - ``axi_regs``
     - AXI4-Lite slave, registers, counters, command hand-over, and the sensor settings and code crossings.
   * - ``sensor_if``
     - Sensor clock domain, with the ``tv_sensor`` macro, its clock gate and ``sensor_trip``. Instance
       ``u_sensor_if``.
   * - Wrappers
     - ``sram_2048x39`` and ``sram_256x64`` around the SRAM macros, ``clock_gate`` around the ICG cell,
       ``sync_cell`` and ``reset_sync`` for every crossing and reset.

The table macros are ``g_way[W].g_part[K].u_ram.u_macro`` inside their lookup unit, K = 0 to 2 holding image bits
39K to 39K+38. The notice macros are ``g_half[H].u_ram.u_macro`` inside ``u_notice_fifo``, and the sensor is
``u_sensor_if.u_sensor``. The floorplan finds them by these names.

Lookup pipeline
===============

Each table has its own pipeline, and both run side by side. A request sampled at edge t is answered at edge t+8, and
that bound fixes the depth at eight stages.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Stage
     - Cycle
     - Work
   * - S0
     - t
     - Request registers at the west side of the logic.
   * - S1
     - t+1
     - H3 hash per way to an 11-bit bucket.
   * - S2
     - t+2
     - Bank arbitration. The lookup takes the slot, and otherwise the update engine may use it. Address, enables and
       write data travel to the macros, which sample them at the end of the cycle.
   * - S3
     - t+3
     - SRAM read and the wire back to the capture registers.
   * - S4
     - t+4
     - Syndrome, correction and error flags, one decoder per way.
   * - S5
     - t+5
     - Key compare per way.
   * - S6
     - t+6
     - Hit select, result multiplexer, learn decision.
   * - S7
     - t+7
     - Answer registers at the east side of the logic. They drive the answer ports in cycle t+8.

Every stage carries a tag that says whether the slot belongs to a lookup or to the update engine, and the engine
reuses S3 to S6 for its own reads. The engine is granted a cycle in which S1 holds no lookup, takes S1 and the S2 slot
after it, and gets its read result in the fifth cycle after the grant. A write granted in cycle c reaches the macros
at the edge that ends cycle c+1, so a read whose S2 is in cycle c+2 or later sees it. While the tables are cleared,
lookups take no slot and the engine is granted every cycle.

Lookups win every slot. The sender leaves one MAC and one ARP cycle idle in every eight, so the engine gets at least
one slot in eight on each table, and the throughput is seven MAC and seven ARP lookups per eight cycles.

Stage budgets
-------------

The two stages that cannot move are S3 and S4, because the macro read and its wire cannot be split and the
correction must be complete before the compare. Both are worked out at SS, 0.63 V, 100 C.

.. list-table:: S3, SRAM read and wire
   :header-rows: 1
   :widths: 60 20

   * - Part
     - ps
   * - Macro clock to output, 218 ps with the 10% derate of a typical-only view
     - 240
   * - Buffered wire of about 360 um at about 45 ps per 100 um, with 5% derate
     - 170
   * - Capture flop setup
     - 40
   * - Setup uncertainty
     - 30
   * - Total, leaving about 520 ps for clock skew between macros and capture flops
     - 480

The 360 um is the longest route we allow: from the far end of an outer-column macro, about 117 um across the five
inner columns, up to 170 um along the tier, and 70 um into the band. Capture flops placed at the band edge next to
their way shorten it to about 200 um.

.. list-table:: S4, SEC-DED correction
   :header-rows: 1
   :widths: 60 20

   * - Part
     - ps
   * - Syndrome, XOR of up to 57 bits in six XOR2 levels of about 55 ps
     - 330
   * - Fan-out of the 8 syndrome bits to 117 column decoders, two buffer levels
     - 60
   * - Column decode, an 8-input AND in two levels
     - 80
   * - Correction XOR
     - 55
   * - Local wire
     - 50
   * - Clock to output, setup and uncertainty
     - 130
   * - Total
     - 705

The uncorrectable flag needs the parity of the syndrome and a NOR over all 117 decodes, about three levels more than
the corrected data. The compare in S5 does not need it, so the flag may finish in S5 next to the compare if S4 is
short of time.

The input path from the west pins is about 560 ps (400 ps outside, about 100 ps of buffer and wire across the west
macro region, and setup with uncertainty), and the output path to the east pins about 710 ps (clock to output and
uncertainty, about 120 ps of wire and output buffer, and 500 ps outside). Both have room to spare.

Update engine
=============

The update engine owns every write to both tables and runs one operation at a time. An operation reads the buckets
it needs in every way in an idle slot, decides, computes the new entries with their check bits, writes all changed
ways in one later idle slot, and writes its notices into the FIFO. Only then does the next operation start. Because
of this, each learn, software command and aging step is atomic per key, and no lock or bypass between operations is
needed.

When it is free, the engine takes the highest of these sources that has work:

#. the table clear after a core reset,
#. a software command,
#. an aging step that is due (two credits),
#. the head of the learn queue,
#. an aging step that is not yet due (one credit).

An operation starts only when the notice FIFO has room for every notice it can leave, counting those still in flight
(one for a learn or a MAC insert, delete or raw write, and ``MAC_WAYS``, which is five, for an aging step). An aging
step is therefore never cut short by a full FIFO, and a notice is never lost.

Software commands cross from ``axi_clk`` to ``clk`` as a request held for one ``axi_clk`` cycle, which the core detects
by its edge. The command, busy flag and status live in the core domain, so a reset of either side can never leave a
completion that belongs to an older command. A core reset aborts the command. An AXI reset aborts a command whose write
has not been granted and lets a granted one finish without reporting it.

After every core reset the engine clears both tables, writing zero entries (a valid codeword) to one bucket index of
every way per cycle, 2,048 cycles in all. Lookups are answered as misses meanwhile and software commands wait.

Learning and aging
==================

A MAC lookup with ``mac_req_src`` set pushes (key, endpoint) when it misses, when it hits a dynamic entry whose remote
bit or endpoint differs from the packet's (a move, also from a local port to a tunnel), or when it hits exactly with
a nonzero age (a refresh). The engine decides again from its own read what to do, so a push that is stale by the time
it is handled does no harm.

The queue holds 16 pushes and merges them by key. A push whose key is already queued overwrites the queued endpoint
in place, so a move is never lost behind a refresh. A push equal in key and endpoint to the learn in progress is
refused, and a push of that key with another endpoint is queued. To keep the queue's cycle short, a push is compared
against the 16 queued keys in one cycle and applied in the next, and a push that matches the push just ahead of it
in the apply stage takes that push's slot.

A key whose learn finds all its buckets full enters a four-entry failed list, and its pushes are refused until the list
is emptied. The list is emptied when an aging step starts and when a software command's write to the MAC table is
granted. Either can free a way of a listed key's buckets, and the command can also write the key itself, after which
refusing the key serves nothing. Without the list, one unlearnable source sending every few cycles would hold the queue
for good while nothing in the table changes. The aging step is also ranked above the queue once it is due, so such a
source can never hold aging off.

The aging scanner counts ``AGE_INTERVAL`` cycles and adds a credit each time, up to two. With two credits the step is
due and ranks above the learn queue, with one it waits for an empty queue. Steps run at one per interval on average, and
a busy queue delays a step by one interval at most. Nonzero intervals below 64 cycles are not supported, because steps
then fall behind the timer and can hold off learning. A step visits one bucket index in every MAC way, adds one to the
age of each dynamic entry, and deletes the entries whose age was already 3, with an AGE_OUT notice each. At an interval
of I cycles an entry lives between 3 x 2,048 x I and 4 x 2,048 x I cycles after its last refresh.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 50

   * - Use
     - Macro
     - Count
     - Organization
   * - MAC table
     - ``fakeram7_2048x39``
     - 15
     - 5 ways of three macros, 2,048 buckets, 117 bits an entry.
   * - ARP table
     - ``fakeram7_2048x39``
     - 6
     - 2 ways of three macros.
   * - Notice FIFO
     - ``fakeram_256x64``
     - 2
     - Side by side as one 128-bit word, 96 notice bits and 8 check bits. Clock gated when idle.

A way entry is 109 data bits and 8 check bits of a Hsiao (117,109) code, spread over the three macros of the way. The
field layout, the code and the hash are defined in the interface specification, section Formats. Each way uses its own
H3 hash, so keys that collide in one way rarely collide in another.

``MAC_WAYS`` is the sizing parameter, from 3 to 5. The number of macros, hashes, decoders and comparators follows it,
and so does the floorplan, which takes its column count from the number of macros. We set it to 5 at the first
synthesis (ORFS with the project's settings, ASAP7 LVT, RVT and SLVT, flat), because 5 ways come nearest the planned
50,000 cells. Each way adds or removes about 4,300 cells, so 3 ways would land near 42,000 and were not synthesized.

.. list-table:: First synthesis
   :header-rows: 1
   :widths: 30 30 40

   * - Variant
     - ``MAC_WAYS``
     - Cells
   * - ways4
     - 4
     - 46,403
   * - ways5
     - 5
     - 50,685

The fakeram macros have a typical view only, so the constraints derate them by 10%, and every timing figure that
depends on them is an estimate. Their model gives unknown read data when the macro is not enabled, so every read is
qualified by its stage tag before it reaches a control decision.

Clocking and resets
===================

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 14 48

   * - Clock
     - Functional
     - Scan shift
     - Setup uncertainty
     - Source and relation
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - Core clock, north pin.
   * - ``axi_clk``
     - 2.0 ns
     - 10 ns
     - 60 ps
     - Second output of the chip's clock generator, south pin, rising edges aligned with every other ``clk`` edge.
   * - ``sensor_clk``
     - 20 ns
     - 10 ns
     - 0.5 ns
     - Asynchronous, south pin.

Hold uncertainty is 8 ps on every clock. ``clk`` and ``axi_clk`` are timed as one synchronous system, and the clock
tree step balances the ``axi_clk`` tree against the ``clk`` tree. Every signal between the two is held for at least
one whole ``axi_clk`` cycle, so neither side depends on which ``clk`` edge it sees first.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 26 40 34

   * - From, to
     - Signals
     - Scheme
   * - ``axi_clk`` to ``clk``
     - Command request and fields, ``CTRL``, ``AGE_INTERVAL``, AXI reset level
     - Synchronous, held for a whole ``axi_clk`` cycle or longer
   * - ``clk`` to ``axi_clk``
     - Command status and result, ``STATUS``, counters, ``ERR_LOG``
     - Synchronous, read directly
   * - ``sensor_clk`` to ``axi_clk``
     - Code request toggle, settings acknowledge, TRIP level
     - ``sync_cell``, two flops
   * - ``sensor_clk`` to ``axi_clk``
     - Held code
     - Qualified by the synchronized request
   * - ``axi_clk`` to ``sensor_clk``
     - Settings request
     - ``sync_cell``, two flops
   * - ``axi_clk`` to ``sensor_clk``
     - Held settings copy
     - Qualified by the synchronized request
   * - Reset ports
     - ``rst_n``, ``axi_rst_n``, ``sensor_rst_n``
     - ``reset_sync`` in each domain

Each domain's reset synchronizer has two flops with an asynchronous clear followed by two plain flops. The plain flops
keep the asynchronous assertion from reaching any flop that samples reset as data. Every other flop takes the
synchronized reset synchronously, so all of them can become ASAP7 scan flops, which have no asynchronous reset. The
domain's logic is held in reset at edges 1 to 4 after its port rises and works from edge 5. The request ports cannot
refuse a request, so the sender keeps them idle until then.

A reset of one domain leaves the other two running. A core reset stops answers and notices, empties every queue,
aborts a software command and starts the table clear. An AXI reset returns the registers to their reset values. A
sensor reset turns the sensor off and drops ``sensor_trip``, and when it ends the settings are delivered again. The
interface specification, section Resets, gives what each port does during and after each of them.

Modes and scan
==============

There are two modes, ``func`` and ``shift``, with one SDC each. In ``func``, ``scan_en`` is held at 0 by case
analysis and the port budgets of the requirements apply. In ``shift``, ``scan_en`` is 1, every clock runs at 10 ns,
and every port, ``sensor_trip`` included, has a 4 ns budget each way.

Flops are swapped to ``SDFH`` scan flops after floorplan and stitched by location after global placement, in sixteen
chains that each stay within one clock domain: chains 0 to 13 on ``clk``, 14 on ``axi_clk`` and 15 on ``sensor_clk``.
No chain crosses a domain, so no lockup latch is needed. The reset synchronizer flops and the first flop of every
synchronizer stay out of the chains. At 5 ways the placed design has 11,104 scan flops, so chains 0 to 13 hold 768 or 769
flops each, chain 14 holds 324 and chain 15 holds 27. Clock gates are ``ICGx*`` cells with ``SE`` on ``scan_en``. The
sensor's clock gate is closed while ``scan_en`` is high, so the sensor never sees the shift clock.

Floorplan
=========

Area and outline
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Size
     - Area (um2)
   * - Table macros, 21 x ``fakeram7_2048x39``
     - 20.33 x 166.6 um
     - 71,127
   * - Notice macros, 2 x ``fakeram_256x64``
     - 16.72 x 42 um
     - 1,404
   * - Sensor ``tv_sensor``
     - 14 x 12 um
     - 168
   * - Standard cells after detailed placement at 5 ways (51,237 cells)
     - 
     - 8,160
   * - Total
     - 
     - 80,859

The cell area is measured on a placement at 5 ways, before the clock tree is built. At 53% utilization the core
must hold 80,859 / 0.53, about 152,600 um2.

The width follows from the macro columns and the band. A region of six columns 3.0 um apart is
6 x 20.33 + 5 x 3.0 = 137.0 um wide and stands on its edge of the core, 1.08 um inside the outline. Both regions
must stay outside the middle third of M7, because the M7 straps run outside it only, and the table macros under
them draw about three quarters of the block's power. Each region with its inset must therefore fit into an outer
third of the width, which needs at least 3 x 138.1 = 414.2 um. At 418 um the band between the regions is 141.8 um
wide, from x = 138.1 to 279.9 um, and holds the middle third of M7 (x = 139.3 to 278.7 um) with about 1.2 um to spare
at each side.

The height is that of the two tiers of table macros, 2 x 166.6 um, plus a channel between them and the core inset.
The first pass to GDS was laid out at 418 x 372 um. After its global route (run f07) the cells, taps and macros
covered 53.4% of that core, about 82,130 um2, so at 53% the core needs about 154,960 um2. With the core 415.84 um
wide that is a core height of 372.7 um, and the outline is fixed at RTL freeze as below.

.. list-table::
   :header-rows: 1

   * - Outline
     - Value
   * - Width x height
     - 418 x 375 um
   * - Die area
     - 156,750 um2
   * - Core
     - 415.84 x 372.84 um, 1.08 um inside the outline
   * - Aspect ratio
     - 1.115
   * - Channel between the tiers
     - 39.4 um

RTL freeze
----------

The RTL was frozen after the first pass to GDS. That pass brought two changes, both from sign-off's comparison of the
netlist with the RTL, which could not pair some registers that synthesis had legally folded:

* The update engine's per-way read flags (``found_present``) were registers without reset that only ever loaded
  constants, and synthesis removed or merged them. They are now a wire derived from the operation's table.
* The AXI register file's address decode (``word_mapped``) was a case statement, which synthesis turned into a ROM
  with the address register moved into it. It is now a set of range compares, proved equal to the old function over
  all 1,024 word addresses.

Synthesis also keeps Yosys's state machine extraction off, so that the engine's decision registers, which have no
reset, keep their encoding. From the freeze on, an RTL change needs a reason from a report, a review or a failing
test, and is listed here.

Changes since the freeze:

* ``failed_clear`` in the update engine also empties the failed list when a software command's MAC table write is
  granted (see Learning and aging). The reason is a failing directed test: a listed key whose bucket software had
  freed, or which software had written, stayed refused until the next aging step. The three cases are in test
  ``learn``, and ``make bench-failed-list-bad`` shows them failing on the old rule.

Macro regions and the band
--------------------------

The twenty-one table macros stand in two regions, west and east, each six columns wide and two tiers high. Every
macro faces the band. The macros' pins are on their west edge, so the west region's macros are mirrored. The three
macros of a way stand together. MAC ways 0 and 1 and ARP way 0 are in the west, MAC ways 2, 3 and 4 and ARP way 1 in
the east, which fills all 12 of its slots. The west region holds nine table macros, and the bottom slot of its inner
column holds the two notice macros, mirrored to face the band and outside the M7 middle third. It uses 10 of its 12
slots and leaves its outer column empty. A region needs half its slots in columns, rounded up, and the larger region
sets the count for both, so the fifth MAC way gives six columns a side.

The logic flows west to east through the band: request registers and hashes at the west side, capture flops and
decoders next to each region, compare and select in the middle, and answer registers at the east side. The AXI
registers and the notice port logic sit at the south end of the band, next to their pins. The channel between the
tiers holds the repeaters of the request and answer wires that cross the macro regions.

Routing
-------

Signals use M1 to M7, and M7 is blocked over its middle third for our signals and power, which covers the band but
for about 1.2 um at each side. About 2,200 macro nets (92 signal pins on each table macro and the notice macros' pins)
end in the band. Inside it, M4 and M6 give about 13,500 horizontal tracks over the 370 um height and M3 and M5 about
6,900 vertical tracks across its width, so the band can do without M7 if the macro nets enter on M4 and M6 spread over
the height. The five outer columns of a tier reach the band over the inner macros on M6, 460 wires against about 2,600
M6 tracks over a tier, or 23% once the supply straps are taken out.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Side
     - Ports
     - Pins
     - Edge used at 4 tracks a pin
   * - West
     - MAC and ARP requests
     - 144
     - about 28 um
   * - East
     - MAC and ARP answers
     - 68
     - about 13 um
   * - South
     - AXI4-Lite (106), notices (98), ``sensor_trip``, ``axi_clk``, ``axi_rst_n``, ``sensor_clk``, ``sensor_rst_n``
     - 209
     - about 40 um, within the band
   * - North
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - about 7 um

The west and east pins are placed around mid-height, so their wires cross the macro regions along the channel, and
the south pins lie within the band next to the AXI and notice logic.

Sensor placement
----------------

The thermal map asks for the sensor within 25 um of the block center. Its center is 20 um west of the die center,
at about (189, 187.5) um, with its pins facing west, so that the VDDA run from the M9 pin west of the M7 middle third stays
short. It has a 4 um hard halo free of cells, routing blockages on M1 to M4 over the sensor and its halo except for an M4
corridor in front of its pins, a V4 blockage over the same area except over its supply pins (so that the corridor's
tracks can be entered only from the halo's edge and lead only to the pins), and no SRAM within 15 um. The nearest macro edge, the west region's
inner column at x = 138.1 um, is about 44 um from the sensor. ``sensor_if`` sits just west of the sensor.

Power grid
==========

M1 and M2 carry the rails along the rows. M5 straps run vertically over the whole block, including over the macros'
M4 supply pins, and M6 straps run horizontally. M7 straps run outside the middle third only. M8 and M9 form the top
mesh, fed from bumps, and carry no signals. The band has no M7, so its power comes from the M7 straps over the inner
macro columns down to wide M6 straps that cross the band.

.. list-table:: Power assumed for the grid
   :header-rows: 1
   :widths: 50 25 25

   * - Load
     - Each
     - Total
   * - Table macros, 1.345 pJ a clock edge at 1 GHz plus 0.13 mW leakage from their Liberty
     - 2.82 mW
     - 59.2 mW
   * - Notice macros, the assumed figure, above their gated Liberty power
     - 0.8 mW
     - 1.6 mW
   * - Logic in the band, estimate
     - 
     - 20 mW
   * - VDD total, about 128 mA at 0.63 V
     - 
     - 81 mW
   * - Sensor on VDDA
     - 0.4 mW
     - 0.64 mA

The table macros' Liberty power is above the assumed 2.0 mW, so the IR analysis uses the Liberty power there, and the
grid over the macro regions is sized for 2.8 mW a macro. The gated notice macros fall below their assumed 0.8 mW, so
the sign-off configuration adds 0.8 mW to each, and 0.4 mW to the sensor. The workload run of the testbench sets the
logic figure.

The limit is 3% of 0.63 V, 18.9 mV, on VDD and on VSS each. The weakest place is the middle of the band, fed from its
two edges through M6 only. A strip of width L fed from both edges, drawing a current density j, drops
V = j x (R / f) x L\ :sup:`2` / 8 at its middle, where R is the M6 sheet resistance and f the fraction of M6 that one
net's straps cover. We first sized the band for 20 mW spread over the whole 141.8 x 370 um band, which gave about
0.58 mV / f, and chose 0.544 um straps every 5.4 um (f = 10%) for a lateral drop under 6 mV.

The first routed pass (run f11) showed that this was too light. The logic drew 26.2 mW in the band, not 20, and the
placer packed it into a strip about 150 um tall across the middle of the band, so the current density there was about
three times the one assumed. Sign-off's analysis gave 4.39% on VDD and 4.49% on VSS. Most of that drop builds up
before the band: about 20 mV at its edge (x = 140 um), where the band's whole current leaves the M7 straps of the
inner macro columns, and another 7.6 mV across the half band on M6.

We tried grid variants on f11's routed database, with the grid rebuilt and solved by the flow's grid analysis
(OpenROAD's analyze_power_grid), using the per-instance power and layer resistances of f11's sign-off ir run, which
the unchanged grid reproduced exactly.

.. list-table:: Grid variants on f11's placement, VDD drop
   :header-rows: 1
   :widths: 40 20 20 20

   * - Variant
     - M6 straps
     - M7 pitch
     - Drop
   * - f11 grid
     - 0.544 um
     - 10.8 um
     - 4.39%
   * - M8 at 10.8 um pitch
     - 0.544 um
     - 10.8 um
     - 4.11%
   * - Denser M7
     - 0.544 um
     - 5.4 um
     - 3.83%
   * - M6 at 2.7 um pitch
     - 0.544 um
     - 10.8 um
     - 2.90%
   * - Wider M6
     - 1.088 um
     - 10.8 um
     - 2.91%
   * - Wider M6, denser M7
     - 1.088 um
     - 5.4 um
     - 2.51%
   * - Same, M7 also 1.088 um wide
     - 1.088 um
     - 5.4 um
     - 2.66%
   * - Same, and M8 at 10.8 um
     - 1.088 um
     - 5.4 um
     - 2.50%
   * - M6 at 1.6 um, denser M7
     - 1.6 um
     - 5.4 um
     - 1.95%

The M6 straps take tracks from the band's horizontal signals. In f11 the signals filled up to 34% of the M6 tracks
in the busiest 35 x 25 um windows of the band. A pair of 1.088 um straps every 5.4 um leaves 56% of the tracks, and a
pair of 1.6 um straps only 37%, which those windows would overflow. We therefore took 1.088 um M6 straps and M7 at
5.4 um outside the band (2.51% on f11's placement), and spread the logic over more of the band: the placement density
goes from 0.62 to 0.50, which lowers the current per M6 strap in the busy strip and the M6 signal demand with it.
Sign-off measured 2.23% on VDD and 2.41% on VSS with that grid (f13, f14).

The deck, however, allows M6 at most 0.64 um wide (M6.W.2), and its M6.W.3 rules out widths that are even multiples
of 32 nm up to that, so a 1.088 um strap cannot be drawn, and neither can one of 0.64 um. The grid now draws the
same metal as two 0.544 um straps (17 x 32 nm) for each wide one: VDD and VSS pairs every 2.7 um instead of every
5.4 um, 0.096 um apart, with M7 at 5.4 um outside the band as before. On f11's placement this is the "M6 at
2.7 um pitch" row against the "Wider M6" row, 2.90% against 2.91%. The pairs cost M6 tracks: global route in f15
found 1.64 M M6 resources against 1.70 M with the wide straps (f12), 3.4% fewer, of which the signals used 11.7%.
In f15 the drop estimate on the placed database (``make ir-estimate``) was 8.15% on VDD and 8.65% on VSS against
8.26% and 10.08% for the wide straps on f12's placement, and sign-off's ir on the routed database gave 2.22% on VDD
and 2.46% on VSS in the recorded run, with no M6.W.2 marker (runs/f15_band_grid_signoff.rst).
``make ir-estimate`` runs the same analysis on a placed database with the tool's default activity, so that a new
placement can be ranked before routing, and sign-off's ir on the routed database gives the figure that counts.

VDDA
----

VDDA is a net of its own from a block pin on M9 (the dedicated bump) to the sensor's VDDA pin, and it must stay within
2% of 0.63 V, 12.6 mV, at 0.635 mA. That allows 19.8 ohm. The pin sits just west of the M7 middle third at about
x = 136 um, so the via stack does not use M7 tracks reserved for the chip buses. From there three parallel 0.544 um
M6 wires run about 47 um to the sensor, with via arrays of eight cuts or more at every level.

.. list-table:: VDDA resistance
   :header-rows: 1
   :widths: 60 20

   * - Part
     - ohm
   * - Three M6 wires of 46.6 um at 0.38 ohm per square, in parallel
     - 10.9
   * - Stack from M9 to M6, eight cuts on V8 (6.3 ohm a cut), V7 and V6 (8.2 ohm a cut)
     - 2.8
   * - Stack from M6 to the sensor's M4 pin, eight cuts on V5 and V4 (11.8 ohm a cut)
     - 3.0
   * - Total, 10.6 mV or 1.7% at 0.635 mA, against 19.8 ohm allowed
     - 16.7

A single M6 wire over the same run with single cuts would be 33 ohm of wire and 46 ohm of vias, four times the
allowance.
The resistances are the platform's figures for layers and cuts. The sign-off IR analysis and our own 2% check measure
the real drop on the routed net.

Sensor
======

The sensor team's ``tv_sensor`` is a 14 x 12 um black box with every pin on its west edge in M4: ``CLK``, ``EN``,
``SEL``, ``TRIP_LEVEL[9:0]``, ``CODE[9:0]``, ``VALID``, ``TRIP``, ``VDDA`` and ``VSS``. We write its views from the
sensor team's figures: a LEF abstract with a wide VDDA pin and obstructions on M1 to M4, Liberty for SS, TT and FF
(outputs 0.4 to 2.0 ns after ``CLK``, inputs 1.5 ns setup and 0.3 ns hold, 0.4 mW on VDDA), and a behavioural model
that converts every 16 clocks while enabled.

``sensor_if`` runs on ``sensor_clk``. It registers ``TRIP`` into ``sensor_trip``, holds each valid code for a
request and acknowledge crossing into ``axi_clk``, and receives the settings through a four-phase handshake that runs
all the time. The AXI side never waits for the sensor, so a held sensor reset cannot block the register bus, and when
a sensor reset ends the next round delivers the current settings. The macro's clock passes through a clock gate whose
enable is the inverse of ``scan_en``.

Sign-off targets
================

The block has no partitions, so flat timing across a hierarchy does not apply. Its drop limits are its own share,
measured from its M9 pins, and the chip's drop to those pins comes on top (see doc/integration.rst, IR drop share).
The targets hold at SS, 0.63 V, 100 C, and hold is checked at FF as well.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Target
     - Value
     - Checked by
   * - Core clock
     - 1.0 ns, uncertainty 30 ps setup and 8 ps hold
     - ``signoff`` timing
   * - AXI clock
     - 2.0 ns synchronous to ``clk``, 60 ps setup
     - ``signoff`` timing
   * - Sensor clock
     - 20 ns asynchronous, 0.5 ns setup
     - ``signoff`` timing and crossings
   * - Scan shift
     - 10 ns on every clock, 4 ns each way on every port
     - ``signoff`` timing, mode ``shift``
   * - Port budgets
     - Requests 400 ps, answers 500 ps, AXI 900 ps, notices 450 ps, ``sensor_trip`` 10 ns, from the mean clock
       arrival, ``BUFx4_ASAP7_75t_R`` and 10 fF
     - ``signoff`` timing
   * - Variation
     - 5% derate on cells and nets, 10% on the typical-only SRAM views
     - ``signoff`` timing
   * - Lookup latency
     - 8 cycles at most (exactly 8 by design)
     - Testbench goal ``bench_max_lookup_latency_cycles``
   * - Throughput
     - 7 MAC and 7 ARP lookups per 8 cycles
     - Testbench goals ``bench_mac_lookups_per_8`` and ``bench_arp_lookups_per_8``
   * - Cell count
     - Planned 50,000, configured 100,000, within 1.5 times that after synthesis
     - ``signoff`` size
   * - SLVT share
     - At most 25% of cells
     - Own script
   * - Outline
     - Rectangle, width to height 1.0 to 1.3, 53% utilization, fixed at RTL freeze
     - Own script
   * - Routing layers
     - Signals on M1 to M7, middle third of M7 free, M8 and M9 for power
     - ``signoff`` routing and own script
   * - Static IR drop
     - 3% on VDD and VSS, 2% on VDDA
     - ``signoff`` ir, and own script for VDDA
   * - VDDA
     - Separate net from bump to sensor, LVS clean
     - ``signoff`` lvs
   * - Sensor keep-outs
     - Center within 25 um of the block center, 4 um halo, no M1 to M4 over it, no SRAM within 15 um
     - Own script
   * - Scan
     - Sixteen chains, each in one domain
     - Own scan shift simulation
   * - Reset state
     - No control output unknown after reset
     - Own four-state simulation

Figures that rest on the typical-only SRAM views or on the abstract of the sensor are estimates, and the documents that
report them say so.
