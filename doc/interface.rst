=========================
evpn_engine interface
=========================

The engine answers the MAC and ARP lookups of one 200 Gb/s ingress pipeline, learns remote MAC addresses from
decapsulated traffic, ages them out, and lets software read and write both tables through 32-bit registers. This
document gives everything that can be seen at its ports and in its registers, with the rules that decide the outcome
where two requests meet on one key, bucket, way or port. The testbench and the reference model are written from it,
and where it differs from the architecture notes, it holds.

The RTL is frozen. A later change needs a reason from a report, a review or a failing test, and doc/plan.rst lists
each one.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Parameter
     - Value
     - Effect
   * - ``MAC_WAYS``
     - 5 (3 to 5)
     - Number of hashed MAC ways. Each way has 2,048 buckets of one entry, so 5 ways hold 10,240 MAC entries.
       It appears in ``ID[3:0]`` and sets the notice room an aging step needs, 5 notices at 5 ways.
   * - ARP ways
     - 2, fixed
     - 4,096 ARP entries. It appears in ``ID[7:4]``.

Ports
=====

The text above each table gives the side of the block where its pins sit, their clock and their budget. Port budgets
count from the mean arrival of the clock at the block's registers. The reset ports are asynchronous.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Side
     - Meaning
   * - ``clk``
     - in
     - north
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - north
     - Core reset, active low, asynchronous.
   * - ``axi_clk``
     - in
     - south
     - Register clock, 500 MHz, synchronous to ``clk``. Its rising edges coincide with every other rising edge of
       ``clk``.
   * - ``axi_rst_n``
     - in
     - south
     - Register reset, active low, asynchronous.
   * - ``sensor_clk``
     - in
     - south
     - Sensor clock, 50 MHz, asynchronous to both other clocks.
   * - ``sensor_rst_n``
     - in
     - south
     - Sensor reset, active low, asynchronous.
   * - ``scan_en``
     - in
     - north
     - Scan shift enable. Low in functional operation.
   * - ``scan_in[15:0]``
     - in
     - north
     - Scan chain inputs, one per chain.
   * - ``scan_out[15:0]``
     - out
     - north
     - Scan chain outputs. They carry no function while ``scan_en`` is low.

MAC requests and answers
------------------------

Requests enter on the west side with a 400 ps input budget and answers leave on the east side with a 500 ps output
budget, both on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Meaning
   * - ``mac_req_valid``
     - in
     - A MAC request is present in this cycle. The port has no ready signal and cannot refuse it.
   * - ``mac_req_vni[23:0]``
     - in
     - VXLAN network identifier of the key.
   * - ``mac_req_mac[47:0]``
     - in
     - MAC address of the key.
   * - ``mac_req_src``
     - in
     - The address is the source MAC of a decapsulated packet, so the request may learn.
   * - ``mac_req_tep[12:0]``
     - in
     - Tunnel endpoint index that the packet came from. Used only when ``mac_req_src`` is 1.
   * - ``mac_rsp_valid``
     - out
     - An answer is present in this cycle.
   * - ``mac_rsp_hit``
     - out
     - The key was found.
   * - ``mac_rsp_remote``
     - out
     - On a hit, ``mac_rsp_dest`` is a tunnel endpoint index (1) or a local port (0).
   * - ``mac_rsp_dest[12:0]``
     - out
     - Remote endpoint or local port of the entry that hit.
   * - ``mac_rsp_err``
     - out
     - A way read for this answer had an uncorrectable error.

ARP requests and answers
------------------------

Same sides, budgets and clock as the MAC ports.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Meaning
   * - ``arp_req_valid``
     - in
     - An ARP request is present in this cycle. No ready signal.
   * - ``arp_req_vni[23:0]``
     - in
     - VXLAN network identifier of the key.
   * - ``arp_req_ip[31:0]``
     - in
     - IPv4 address of the key.
   * - ``arp_rsp_valid``
     - out
     - An answer is present in this cycle.
   * - ``arp_rsp_hit``
     - out
     - The key was found.
   * - ``arp_rsp_mac[47:0]``
     - out
     - The MAC address bound to the key, on a hit.
   * - ``arp_rsp_err``
     - out
     - A way read for this answer had an uncorrectable error.

While an answer valid is low, the other outputs of that answer carry no meaning.

Learn notices
-------------

South side, on ``clk``, 450 ps budget each way.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Meaning
   * - ``ntf_valid``
     - out
     - A notice is offered. Once raised, it stays high with ``ntf_data`` unchanged until ``ntf_ready`` is high at a
       rising edge of ``clk`` (except in a core reset).
   * - ``ntf_data[95:0]``
     - out
     - The notice, driven from a register. Format in `Notice format`_.
   * - ``ntf_ready``
     - in
     - The receiver takes the notice at a rising edge where ``ntf_valid`` and ``ntf_ready`` are both high.

At most one notice is transferred per cycle. The port may leave cycles without a notice between two notices.

Registers (AXI4-Lite)
---------------------

South side, on ``axi_clk``, 900 ps budget each way. The port is AXI4-Lite without the protection signals, with
12-bit byte addresses and 32-bit data.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Meaning
   * - ``axi_awvalid``, ``axi_awaddr[11:0]``, ``axi_awready``
     - in, in, out
     - Write address channel.
   * - ``axi_wvalid``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wready``
     - in, in, in, out
     - Write data channel.
   * - ``axi_bvalid``, ``axi_bresp[1:0]``, ``axi_bready``
     - out, out, in
     - Write response channel.
   * - ``axi_arvalid``, ``axi_araddr[11:0]``, ``axi_arready``
     - in, in, out
     - Read address channel.
   * - ``axi_rvalid``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rready``
     - out, out, out, in
     - Read data channel.

Sensor trip
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Meaning
   * - ``sensor_trip``
     - out
     - Temperature trip, registered on ``sensor_clk``. South side, 10 ns output budget.

In scan shift mode every port, ``sensor_trip`` included, has a 4 ns budget each way at the 10 ns shift period.
Every port is specified with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - Functional
     - Scan shift
     - Relation
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - Reference.
   * - ``axi_clk``
     - 2.0 ns
     - 10 ns
     - Rising edges aligned with every other ``clk`` edge. Paths between the two are timed as synchronous paths.
   * - ``sensor_clk``
     - 20 ns
     - 10 ns
     - Asynchronous. Every signal that crosses into or out of its domain goes through a synchronizer.

Every signal that crosses between ``axi_clk`` and ``clk`` is held for at least one full ``axi_clk`` cycle, so neither
side depends on the phase of ``clk`` within an ``axi_clk`` cycle.

Lookups
=======

Timing
------

We number the rising edges of ``clk``. A request sampled at edge t is answered at edge t+8, that is, its answer
registers load at edge t+7 and the receiver samples the answer at edge t+8. The latency is exactly 8 cycles for every
request: hit, miss, error, and the misses given while the tables are cleared. Answers leave in request order. A MAC
request and an ARP request in one cycle are independent and are both answered 8 cycles later.

A request reads its bucket in every way of its table in cycle t+2. It sees every table write that the update engine
made in an earlier cycle and none made later. Each table operation writes all its ways in one cycle, so a request never
sees half of an operation.

Answers
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Value
   * - ``mac_rsp_hit``
     - 1 if some MAC way holds a valid entry whose VNI and MAC equal the request's and whose read showed no
       uncorrectable error. If several ways do, the lowest way wins.
   * - ``mac_rsp_remote``, ``mac_rsp_dest``
     - The remote bit and dest field of the winning entry, after correction. Both 0 on a miss.
   * - ``mac_rsp_err``
     - 1 if any MAC way read for this request showed an uncorrectable error, whether the request hit or not.
   * - ``arp_rsp_hit``
     - 1 if some ARP way holds a valid entry whose VNI and IPv4 address equal the request's and whose read showed no
       uncorrectable error. The lowest way wins.
   * - ``arp_rsp_mac``
     - The MAC field of the winning entry, after correction. 0 on a miss.
   * - ``arp_rsp_err``
     - 1 if any ARP way read for this request showed an uncorrectable error.

A single-bit error in a way is corrected before the compare and is invisible in the answer. Every way read with a
corrected error adds one to ``CNT_CORRECTED``, and every way read with an uncorrectable error adds one to
``CNT_UNCORRECTABLE`` and updates ``ERR_LOG``. This holds for lookups and for the reads of the update engine alike.

Table clear
-----------

SRAM contents are unknown at power-up, so after every core reset the update engine writes a zero entry, which is a
valid codeword, to every bucket of every way of both tables, one bucket index per cycle, in 2,048 cycles.
``STATUS.CLEARING`` reads 1 from the core reset until the clear has finished.

Counting edges from the release of ``rst_n`` as in `Core reset`_, the first request that is answered is the one
sampled at edge 5. While the clear runs, requests are answered as misses (hit 0, err 0, dest and mac 0). They read no
way, push no learn and change no counter.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Request sampled at edge
     - Answer
   * - 1 to 4
     - None. The core logic is still in reset.
   * - 5 to 2,052
     - Clear miss.
   * - 2,053 to 2,068
     - Either a clear miss or a normal lookup. The tables are empty by then, so both give hit 0 and err 0. They
       differ only in that a normal MAC lookup with ``mac_req_src`` set pushes a learn.
   * - 2,069 onwards
     - Normal lookup.

Learn decision
--------------

A MAC request may push a learn into the learn queue when ``mac_req_src`` is 1, ``CTRL.LEARN_EN`` is 1 and the tables
are not being cleared. The decision uses the table state that the request read.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - What the request found
     - Push
   * - Miss (uncorrectable ways count as not matching)
     - (key, tep), a new learn
   * - Hit on a static entry
     - None
   * - Hit on a dynamic entry with remote 0, or with dest different from tep
     - (key, tep), a move
   * - Hit on a dynamic entry with remote 1, dest equal to tep and age not 0
     - (key, tep), a refresh
   * - Hit on a dynamic entry with remote 1, dest equal to tep and age 0
     - None

Throughput and idle slots
-------------------------

Each port takes a request every cycle. Lookups always win the table, and the update engine uses the cycles in which no
lookup reads that table. The sender must therefore leave, in any eight consecutive cycles, at least one cycle with
``mac_req_valid`` low and one with ``arp_req_valid`` low. This gives seven MAC and seven ARP lookups per eight cycles.
A sender that breaks the rule still gets every answer right, but learns, aging and software commands on that table
wait until it leaves an idle cycle.

Learning and aging
==================

Learn queue
-----------

The learn queue holds up to 16 pairs of key and tunnel endpoint and hands them to the update engine in order. A push is
handled by the first rule that applies.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Outcome
   * - The key is already queued
     - The queued entry takes the new tep and keeps its place. Two pushes of one key in consecutive cycles also
       merge this way.
   * - The key is in the failed list
     - Refused until the list is emptied.
   * - Key and tep equal those of the learn that the engine is working on
     - Refused. A push of that key with another tep is queued, so a move is never lost behind a refresh that is in
       progress.
   * - The queue holds 16 entries
     - Dropped, and ``CNT_QUEUE_DROP`` adds one.
   * - Otherwise
     - Appended.

The failed list holds the four most recent keys whose learn failed because every way of their buckets was occupied. A
newer key replaces the oldest. A key that fails again while listed takes another place. The list is emptied when an
aging step starts and when a software command's write to the MAC table is granted, since either can let the
learn of a listed key succeed. A command that writes nothing (a DELETE that ends NOT_FOUND, for example) and every ARP
command leave the list as it is. Refused pushes are not counted.

Update engine
-------------

The update engine makes every write to both tables. It runs one operation at a time. An operation reads the buckets
it needs in every way, decides, writes all changed ways in one later cycle, and writes its notices. Only then does the
next operation start, so each learn, software command and aging step is atomic.

When the engine is free it starts the pending operation of highest priority: the table clear, a software command, an
aging step that is due, the head of the learn queue, and last an aging step that is not yet due. An operation starts
only when the notice FIFO has room for every notice it can leave: one for a learn and for a MAC insert, delete or raw
write, none for a search, a raw read or any ARP command, and ``MAC_WAYS`` for an aging step. Notices still on their way
into the FIFO count against the room. A due aging step that waits for room holds back the learn queue too.

A learn of (key, tep) reads the key's bucket in every MAC way. It then acts on the lowest way that holds the key with
no uncorrectable error.

.. list-table::
   :header-rows: 1
   :widths: 36 28 16 20

   * - Table state at the engine's read
     - Write
     - Notice
     - Counter
   * - Key held in a static entry
     - None
     - None
     -
   * - Key held in a dynamic entry with remote 1 and dest equal to tep
     - age := 0, written only if age was not 0
     - None
     -
   * - Key held in any other dynamic entry
     - remote := 1, dest := tep, age := 0
     - MOVE
     - ``CNT_LEARN`` + 1
   * - Key not held, some way free
     - In the lowest free way: valid 1, static 0, age 0, remote 1, dest tep, the key
     - LEARN
     - ``CNT_LEARN`` + 1
   * - Key not held, no way free
     - None. The key joins the failed list.
     - LEARN_DROP
     - ``CNT_BUCKET_FULL`` + 1

A way is free when its entry is not valid and its read showed no uncorrectable error. A way with an uncorrectable
error is occupied and never matches. The engine never writes it, except in the table clear and a software raw write.

Aging
-----

``AGE_INTERVAL`` sets the aging rate in ``clk`` cycles, and 0 turns aging off. The aging timer adds one credit every
``AGE_INTERVAL`` cycles, up to two credits, and each aging step spends one. With two credits the step is due and ranks
above the learn queue. With one it runs only when no learn is waiting. Steps therefore run at one per interval on
average, and a busy learn queue delays a step by at most one interval. While ``AGE_INTERVAL`` is 0 no credit is added
and no step starts. Nonzero values below 64 are not supported, because aging steps then fall behind the timer and can
hold off learning.

A write to ``AGE_INTERVAL`` restarts the timer and keeps the credits. The write takes effect at the ``axi_clk`` edge
after the one at which it is accepted, which is also the edge at which ``axi_bvalid`` rises for it. If that is ``clk``
edge w and the new value is N, the timer adds credits at edges w+N+1, w+2N+1 and so on until the next write. No
credit is added at edge w+1, even where the timer would have added one there without the write. For example, 200
written with effect at edge w gives credits at w+201 and w+401. A second write of 200 with effect at w+400 drops the
credit of w+401, and the next one comes at w+601. Had the second write been 199, the next credit would come at w+600.

A step visits one bucket index in every MAC way. The index is 0 after a core reset and advances by one (modulo 2,048)
with each step.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Entry in a way at the index
     - Write
     - Notice
   * - Not valid, static, or with an uncorrectable error
     - None
     - None
   * - Dynamic with age 0, 1 or 2
     - age := age + 1, the rest kept
     - None
   * - Dynamic with age 3
     - Zero entry
     - AGE_OUT, with the entry as it was

All changed ways of a step are written in one cycle. Its AGE_OUT notices follow in way order, lowest first. A dynamic
entry that no packet refreshes is deleted at the fourth visit of its index after its last refresh or insertion. ARP
entries are never aged.

Notices
=======

Every change to the MAC table that a lookup can see, by learning, aging or software, leaves one notice, and the
notices leave in the order of the writes. The notice stream is therefore the MAC table's change log. A learn dropped
for a full bucket also leaves one (LEARN_DROP). Refreshes and age increments change no field that a lookup returns and
leave no notice, and neither do the table clear and ARP commands.

Each notice is stored with its own SEC-DED code (96 data bits and 8 check bits, the code of `Hsiao code`_) in a FIFO of
256 notices in its two SRAMs, plus up to three more in its output register and the two-word buffer behind it, so
with ``ntf_ready`` held low the block holds 259 notices before the room rule stops the engine. A single-bit error in
a stored notice is corrected silently. A notice that reads back with an
uncorrectable error is still delivered, with ``CORRUPT`` set, and ``CNT_NOTICE_LOST`` adds one.

Notice format
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Content
   * - [2:0]
     - TYPE
     - 1 LEARN, 2 MOVE, 3 AGE_OUT, 4 SW_INSERT, 5 SW_DELETE, 6 RAW_WRITE, 7 LEARN_DROP. 0 never appears.
   * - [5:3]
     - WAY
     - The way of the entry. 0 for LEARN_DROP.
   * - [6]
     - STATIC
     - Static bit of the entry.
   * - [7]
     - REMOTE
     - Remote bit of the entry.
   * - [20:8]
     - DEST
     - Dest field of the entry. For RAW_WRITE, [18:8] holds the bucket index and [20:19] are 0.
   * - [44:21]
     - VNI
     - VNI of the key.
   * - [92:45]
     - MAC
     - MAC address of the key.
   * - [93]
     - CORRUPT
     - The stored notice had an uncorrectable error, and the other fields cannot be trusted.
   * - [95:94]
     -
     - 0.

The fields describe the entry after the change, except for SW_DELETE and AGE_OUT, which describe the entry as it was.
A LEARN_DROP notice carries the key, dest equal to the tep of the learn, remote 1, static 0 and way 0. A RAW_WRITE
notice carries the fields of the data written.

Registers
=========

Access rules
------------

The slave accepts one read and one write at a time. A new read address is accepted only after the previous read data
has been taken, and a new write only after the previous write response has been taken. Reads and writes proceed
independently. AW and W may be accepted together or one before the other, and the write takes effect once both are
accepted. ``axi_rvalid`` rises, with the data, at the ``axi_clk`` edge after the one at which the read address is
accepted, as ``axi_bvalid`` does for a write. Address bits [1:0] are ignored.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Access
     - Outcome
   * - Read or write of a mapped address
     - Response OKAY (2'b00).
   * - Read or write of an unmapped address
     - Response SLVERR (2'b10). A read returns 0 and a write changes nothing.
   * - Write to a read-only register
     - Ignored, response OKAY.
   * - Write to a read-write register
     - Only the bytes whose ``axi_wstrb`` bit is set change, except in ``CMD``, which takes the whole word.
   * - Read of a core-domain register
     - Returns its current value directly, since ``axi_clk`` and ``clk`` are synchronous.

Bits that a register does not define read 0 and ignore writes. In the Reset column, AXI means that ``axi_rst_n`` sets
the value shown, and core means that ``rst_n`` does. ``CMD_STATUS`` and ``RESULT`` are also set to 0 by an AXI
reset.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 16 36

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - constant
     - [31:16] 0x4556, [15:8] version 0x01, [7:4] ARP ways (2), [3:0] ``MAC_WAYS``. 0x45560125 at 5 ways.
   * - 0x004
     - ``CTRL``
     - RW
     - AXI, 0x1
     - [0] LEARN_EN.
   * - 0x008
     - ``STATUS``
     - RO
     - core, 0x1
     - [0] CLEARING, [1] CMD_BUSY (the same bit as ``CMD_STATUS.BUSY``).
   * - 0x00C
     - ``AGE_INTERVAL``
     - RW
     - AXI, 0
     - [31:0] ``clk`` cycles per aging step, 0 for off, otherwise at least 64.
   * - 0x010
     - ``CMD``
     - RW
     - AXI, 0
     - [3:0] OP, [4] TABLE (0 MAC, 1 ARP), [7:5] WAY, [18:8] BUCKET, [31:24] CHECK_FLIP. A write starts a
       command.
   * - 0x014
     - ``CMD_STATUS``
     - RO
     - core, 0x8
     - [0] BUSY, [3:1] CODE, [6:4] WAY, [17:7] BUCKET.
   * - 0x020 to 0x02C
     - ``DATA0`` to ``DATA3``
     - RW
     - AXI, 0
     - Command image bits [31:0], [63:32], [95:64] and [116:96] (``DATA3[20:0]``).
   * - 0x030 to 0x03C
     - ``RESULT0`` to ``RESULT3``
     - RO
     - core, 0
     - Result image, same layout as ``DATA``.
   * - 0x040
     - ``CNT_LEARN``
     - RO
     - core, 0
     - Entries inserted or moved by learning.
   * - 0x044
     - ``CNT_QUEUE_DROP``
     - RO
     - core, 0
     - Pushes dropped at a full learn queue.
   * - 0x048
     - ``CNT_BUCKET_FULL``
     - RO
     - core, 0
     - Learns dropped for a full bucket.
   * - 0x04C
     - ``CNT_CORRECTED``
     - RO
     - core, 0
     - Way reads with a corrected error.
   * - 0x050
     - ``CNT_UNCORRECTABLE``
     - RO
     - core, 0
     - Way reads with an uncorrectable error.
   * - 0x054
     - ``CNT_NOTICE_LOST``
     - RO
     - core, 0
     - Notices read back with an uncorrectable error.
   * - 0x058
     - ``ERR_LOG``
     - RO
     - core, 0
     - [0] VALID, [1] TABLE, [4:2] WAY, [15:5] BUCKET of the latest uncorrectable way read.
   * - 0x060
     - ``SENSOR_CTRL``
     - RW
     - AXI, 0
     - [0] EN, [1] SEL (0 temperature, 1 voltage), [25:16] TRIP_LEVEL.
   * - 0x064
     - ``SENSOR_STATUS``
     - RO
     - AXI, 0x0004_0000
     - [9:0] CODE, [16] CODE_SEEN, [17] TRIP, [18] SETTINGS_BUSY.

Every other address, including 0x018, 0x01C and 0x05C, is unmapped.

Register details
----------------

``CTRL.LEARN_EN`` enables learn pushes. A new value applies in the core from the ``clk`` cycle after the write is
accepted, and requests already in the pipeline may use either value.

``AGE_INTERVAL`` applies in the core from the edge at which ``axi_bvalid`` rises for the write. Any write to it,
whatever its strobes, restarts the aging timer at that edge, as `Aging`_ describes.

``CMD`` reads back the last value written to it, including a write that started no command because one was busy.

``CMD_STATUS`` and ``RESULT0`` to ``RESULT3`` live in the core domain. When the core takes a command, a read of
``CMD_STATUS`` accepted after the response of its ``CMD`` write shows BUSY 1 or the command's completion. CODE, WAY,
BUCKET and ``RESULT`` are written when a command completes, in the cycle in which BUSY falls, and keep their values
while the next command is busy. An AXI reset sets them to 0, as `AXI reset`_ describes. The codes are 0 NONE, 1 DONE,
2 NOT_FOUND, 3 FULL, 4 ABORTED and 5 BAD_COMMAND. The core reset value 0x8 is BUSY 0 with CODE ABORTED.

Counters are 32 bits wide, wrap around, and are cleared only by a core reset. Several way reads in one cycle add their
full number. Table clear writes are not reads and count nothing.

``ERR_LOG.VALID`` is set by the first uncorrectable way read after a core reset and stays set. TABLE, WAY and BUCKET
follow every uncorrectable way read. When several ways are read with an uncorrectable error in one cycle, the log takes
the lowest such MAC way, or the lowest ARP way if no MAC way had one.

``SENSOR_STATUS.CODE`` is the last code received from the sensor. CODE_SEEN is 1 once a code has been received since
the AXI reset. TRIP is ``sensor_trip`` synchronized to ``axi_clk``. SETTINGS_BUSY is 1 while the sensor may not yet
hold the newest ``SENSOR_CTRL`` value. `Sensor`_ describes both sensor registers in full.

Software commands
=================

A write to ``CMD`` starts a command unless one is busy, in which case the write starts nothing and still gets OKAY. The
core copies ``CMD`` and the image in ``DATA0`` to ``DATA3`` when it takes the command, so later writes to them do not
change a running command. A command taken during the table clear waits for the clear to end. Commands on the ARP table
use the ARP entry layout of `Table entries`_.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - OP
     - Effect
     - CODE
     - WAY, BUCKET, RESULT
     - MAC notice
   * - 1 SEARCH
     - Looks up the key of the image (VNI and MAC, or VNI and IP).
     - DONE on a hit, NOT_FOUND on a miss
     - Hit way and bucket, corrected data in [108:0], [116:109] zero. All 0 on a miss.
     - None
   * - 2 INSERT
     - If a way without an uncorrectable error holds the key, the lowest such way is overwritten. Otherwise the lowest
       free way is written. The entry is the image with valid 1 and age 0 and its unused bits zero (MAC takes static,
       remote, dest, VNI and MAC from the image, ARP takes VNI, IP and MAC).
     - DONE, or FULL with no write when no way is free
     - Way and bucket written, the written data in [108:0], [116:109] zero. All 0 for FULL.
     - SW_INSERT (none for FULL)
   * - 3 DELETE
     - If a way without an uncorrectable error holds the key, a zero entry is written to the lowest such way.
     - DONE, or NOT_FOUND
     - Way and bucket deleted, RESULT 0. All 0 for NOT_FOUND.
     - SW_DELETE with the old entry (none for NOT_FOUND)
   * - 4 RAW_READ
     - Reads way WAY at bucket BUCKET.
     - DONE
     - WAY and BUCKET as given, the 117 stored bits uncorrected.
     - None
   * - 5 RAW_WRITE
     - Writes image bits [108:0] to way WAY at bucket BUCKET, with check bits equal to the Hsiao check of that data
       XOR CHECK_FLIP.
     - DONE
     - WAY and BUCKET as given, RESULT 0.
     - RAW_WRITE
   * - other
     - Nothing.
     - BAD_COMMAND
     - All 0.
     - None

A raw command whose WAY is not below the number of ways of its table also ends with BAD_COMMAND and does nothing. WAY
is ignored by SEARCH, INSERT and DELETE, and BUCKET is ignored by them too, since the key's hash gives the bucket.
CHECK_FLIP is used only by RAW_WRITE. RAW_WRITE and the table clear write without reading. Every other operation reads
all ways of its buckets first, and those reads count in ``CNT_CORRECTED`` and ``CNT_UNCORRECTABLE`` like lookups.

A command's notice is in the notice FIFO before BUSY falls. Software that sees BUSY fall therefore knows that the
notice of its command follows, in the stream, every notice of an earlier write.

Sensor
======

The thermal and voltage sensor ``tv_sensor`` is inside the block and runs on ``sensor_clk`` through a clock gate that
is closed while ``scan_en`` is high. Software controls it through ``SENSOR_CTRL`` and reads it through
``SENSOR_STATUS``.

While its EN input is 1, the sensor completes a conversion every 16 ``sensor_clk`` cycles. It then drives CODE with the
selected quantity (SEL 0 temperature, 1 voltage) and raises VALID for one cycle, and it sets TRIP to 1 if the
temperature code is at least TRIP_LEVEL, and to 0 otherwise. At the first clock edge with EN low, VALID and TRIP go
low. Its outputs change between 0.4 and 2.0 ns after the clock edge, and its inputs need 1.5 ns of setup and 0.3 ns of
hold.

``sensor_trip`` is the sensor's TRIP output registered at the next ``sensor_clk`` edge. It is low while the sensor
logic is in reset, and from the second edge after the sensor is disabled.

Each VALID code is held in the sensor domain and handed to the AXI domain through a request and acknowledge
crossing. ``SENSOR_STATUS.CODE`` shows it, and CODE_SEEN becomes 1, within three ``sensor_clk`` cycles of the VALID
pulse. A code that arrives while the previous hand-off is still running is skipped, which cannot happen at one code
per 16 cycles.

A ``SENSOR_CTRL`` write always completes at once on the bus. The settings travel to the sensor domain through a
four-phase handshake that runs without pause. The AXI side copies ``SENSOR_CTRL`` into a held register and raises a
request. The sensor side captures the copy into the EN, SEL and TRIP_LEVEL inputs of the sensor and raises its
acknowledge. Both then return to idle, and the next round starts. SETTINGS_BUSY is set by a ``SENSOR_CTRL`` write and
clears when a capture of a copy made after that write completes. While the sensor logic is out of reset, the sensor
holds a written value within 20 ``sensor_clk`` cycles of the write, and two writes in quick succession leave the second
value in the sensor.

Formats
=======

Table entries
-------------

A way entry is a 117-bit image. Bits [108:0] are data and bits [116:109] are the check bits of the Hsiao code below.
The image is spread over the three 2048x39 macros of its way, macro part k (k = 0, 1, 2) holding image bits
[39k+38:39k]. Learns and inserts write unused data bits as 0, a raw write as given, and an aging step keeps them.
The all-zero image is a valid codeword and is an empty entry.

.. list-table:: MAC entry
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [0]
     - valid
     - The entry is in use.
   * - [1]
     - static
     - Set by software only. The engine never changes a static entry.
   * - [3:2]
     - age
     - Aging steps since the last refresh.
   * - [4]
     - remote
     - dest is a tunnel endpoint index (1) or a local port (0).
   * - [17:5]
     - dest
     - Tunnel endpoint index or local port.
   * - [41:18]
     - vni
     - Key, VNI.
   * - [89:42]
     - mac
     - Key, MAC address.
   * - [108:90]
     -
     - Unused.

.. list-table:: ARP entry
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [0]
     - valid
     - The entry is in use.
   * - [24:1]
     - vni
     - Key, VNI.
   * - [56:25]
     - ip
     - Key, IPv4 address.
   * - [104:57]
     - mac
     - The bound MAC address.
   * - [108:105]
     -
     - Unused.

Hsiao code
----------

Table entries (109 data bits) and notices (96 data bits) use one Hsiao SEC-DED code with 8 check bits. Each data bit
i has an 8-bit column H[i]. The columns are taken in order from all 8-bit values of weight 3 in increasing numeric
order (56 values), followed by all values of weight 5 in increasing numeric order, as many as needed. A table entry
uses the 56 weight-3 values and the first 53 weight-5 values, and a notice uses the 56 weight-3 values and the first 40
weight-5 values.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Data bits
     - Columns (hexadecimal, in order)
   * - 0 to 55
     - 07 0B 0D 0E 13 15 16 19 1A 1C 23 25 26 29 2A 2C 31 32 34 38 43 45 46 49 4A 4C 51 52 54 58 61 62 64 68 70 83 85
       86 89 8A 8C 91 92 94 98 A1 A2 A4 A8 B0 C1 C2 C4 C8 D0 E0
   * - 56 and up
     - 1F 2F 37 3B 3D 3E 4F 57 5B 5D 5E 67 6B 6D 6E 73 75 76 79 7A 7C 8F 97 9B 9D 9E A7 AB AD AE B3 B5 B6 B9 BA BC C7
       CB CD CE D3 D5 D6 D9 DA DC E3 E5 E6 E9 EA EC F1 F2 F4 F8

Check bit j (j = 0 to 7) is the XOR of every data bit i whose column H[i] has bit j set. The column of check bit j is
the single bit 1 << j. On a read, the syndrome is the stored check bits XOR the check bits computed from the stored
data.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Syndrome
     - Outcome
   * - 0
     - Clean.
   * - Equal to the column of a data bit or a check bit
     - Single error in that bit. It is corrected and counted as corrected.
   * - Any other value (even weight, or odd weight matching no column in use)
     - Uncorrectable.

For a table entry, check bit 0 covers 56 data bits, check bits 1 to 3 cover 55, and check bits 4 to 7 cover 53.

Hash
----

Each way of each table has its own H3 hash, a fixed 11 x N bit matrix M. The MAC key is {vni[23:0], mac[47:0]}
(N = 72, key bit 0 is mac[0] and key bit 71 is vni[23]). The ARP key is {vni[23:0], ip[31:0]} (N = 56). Bucket bit r
(r = 0 to 10) is the XOR over i of key[i] AND M[r][i].

The matrix comes from a 32-bit Galois LFSR whose step is ``state = (state >> 1) ^ (state[0] ? 32'h80200003 : 0)``. The
seed of MAC way w is ``32'h6A09E667 ^ (w * 32'h01000193)`` and that of ARP way w is ``32'hBB67AE85 ^ (w *
32'h01000193)``, where the product is truncated to 32 bits. Starting from the seed, the LFSR steps once before each
matrix bit, and the bits are filled row by row: M[0][0], M[0][1], up to M[0][N-1], then M[1][0] and so on, 11N steps in
all. Each bit is bit 0 of the state after its step.

Examples
--------

These values were computed from the definitions above and serve as a first check of any implementation.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value (hexadecimal)
   * - Row 0 of the MAC matrices, bit i at bit position i
     - way 0 00E8BF64DBADD74BD0, way 1 1B2DA13A0F43B74BFE, way 2 376283D97271174B8D, way 3 026FD19B69D5419079,
       way 4 6FFCC61F8814574B6A
   * - Buckets of the MAC key vni 012345, mac 02005E102030
     - way 0 6FD, way 1 0B8, way 2 31B, way 3 5F7, way 4 6DF
   * - Buckets of the ARP key vni 012345, ip 0A010203
     - way 0 23A, way 1 21E
   * - MAC entry valid, dynamic, age 0, remote, dest 0A5, same key
     - data 0000000801784080C0048D1414B1, check bits 49, so ``DATA0`` to ``DATA3`` are 8D1414B1, 4080C004, 00080178,
       00092000
   * - ARP entry valid, vni 012345, ip 0A010203, mac 02005E0A0B0C
     - data 000400BC1416181402040602468B, check bits C2
   * - LEARN notice of that MAC entry in way 2
     - ``ntf_data`` 00400BC20406002468A0A591, stored check bits 6C

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Lookup and a table write on the same bucket
     - The lookup sees the write if the write was made before the lookup's read in cycle t+2, and not otherwise. Lookups
       of one key see its writes in write order, and a later lookup never sees an older state than an earlier one. A
       lookup sampled at or after the ``clk`` edge at which a write's notice first appears on ``ntf_data`` sees that
       write, and so does a lookup sampled after software has read BUSY 0 for the command that made the write. Between
       the cause of a write and those points, a lookup may see the table before or after it.
   * - Two lookups of one key
     - Both read the table independently and are answered in order.
   * - Two learn pushes of one key
     - The queue holds at most one entry per key, and a later push replaces the tep of a queued one. A push equal in
       key and tep to the learn in progress is refused, since that learn already applies it. Unless the entry is
       static or the bucket is full, the engine leaves the table at the tep of the last push that was not refused
       for a failed key or dropped at a full queue. It decides afresh from its own read whether that is a new
       learn, a move or a refresh. Note that a packet pushes only when its lookup sees a reason to learn, so with
       packets of one key from endpoints A, B and A in quick succession the third lookup may find the key just
       learned at A with age 0 and push nothing, and the queued push of B then moves the key to B. The notices still
       name the table's state, and the next packet from A moves the key back.
   * - A refresh and a move of one key
     - Both are pushes of (key, tep). A move pushed while a refresh of that key is queued replaces its tep. A move
       pushed while the engine works on a refresh of that key has another tep, so it is queued and applied after the
       refresh. Either way the table ends at the new endpoint with a MOVE notice.
   * - A learn and a software command on one key
     - The engine runs them one after the other, and the order is free. The notice stream shows the order taken, and
       the table ends as the last notice of the key says, as far as a lookup can see. A learn after a static software
       insert changes nothing. A learn after a software delete inserts the key again with a LEARN notice.
   * - An aging step and a learn on one key
     - The engine runs them one after the other, and the order is free. If the learn comes first, a refresh sets age
       0 and the step then makes it 1. If the step comes first and deletes the entry (AGE_OUT), the learn inserts it
       again (LEARN), possibly in another way.
   * - An aging step and a software command on one bucket
     - The command runs first if both are pending when the engine is free. Each is atomic.
   * - A notice and the completion of a software command
     - The command's notice enters the FIFO before BUSY falls. Notices of writes made before the command come
       earlier in the stream, and notices of later writes come after it.
   * - Operations that need notice room
     - An operation whose notices do not fit waits. Lookups, searches, raw reads and ARP commands go on. A learn
       queue that fills meanwhile drops pushes and counts them.
   * - Two ``CMD`` writes
     - A write while BUSY is 1 starts nothing. Software reads ``CMD_STATUS`` and writes again.
   * - A ``CMD`` write during the table clear
     - The command is taken and waits for the clear to end.
   * - An AXI read and an AXI write accepted in the same cycle, on one register
     - The order is free. The read returns either the old or the new value. A read accepted after a write's
       response has been given returns the value written.
   * - A ``DATA`` write while a command is busy
     - Changes the register only. The running command uses the copy it took.
   * - Two ``SENSOR_CTRL`` writes in quick succession
     - Both complete on the bus, and the sensor ends with the second value.

Resets
======

Each clock domain has its own active-low reset port. The port reaches the domain's logic through a reset synchronizer
of four flops, two with an asynchronous clear followed by two plain ones. The logic takes the synchronizer's
output synchronously only. We number the edges of the domain's clock after the port changes. Edge 1 is the first edge
that meets the synchronizer's setup time (on assertion) or recovery time (on release).

* The logic enters reset at edge 3 after the port falls. Up to edge 2 it works normally.
* The logic is held in reset at edges 1 to 4 after the port rises and works from edge 5.

A reset of one domain leaves the other two domains running. No port accepts a transfer while the logic behind it is in
reset.

Core reset
----------

``rst_n`` stops answers and notices, empties the lookup pipelines, the learn queue and the notice FIFO, aborts any
software command, clears the counters and ``ERR_LOG``, clears the failed list and the aging credits, and sets the aging
index to 0. When it ends the table clear runs. With ``AGE_INTERVAL`` at a nonzero value N, the timer restarts as after
a write with effect at edge 3 after ``rst_n`` rises, so the first credit comes at edge N+4.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During the reset
     - After the reset
   * - ``mac_req_*``, ``arp_req_*``
     - Requests sampled from edge 1 after ``rst_n`` falls to edge 4 after it rises get no answer. The sender must
       keep the valids low in that time.
     - The request sampled at edge 5 is the first one answered, at edge 13, as a clear miss.
   * - ``mac_rsp_*``, ``arp_rsp_*``
     - Answers due up to edge 3 after the fall appear normally. From edge 4 the valids are low.
     - The first answer can come at edge 13.
   * - ``ntf_valid``, ``ntf_data``, ``ntf_ready``
     - A notice taken up to edge 3 after the fall is delivered. From edge 4 ``ntf_valid`` is low and the rest of the
       FIFO is lost.
     - ``ntf_valid`` stays low at least until the table clear has ended and the first change is made.
   * - AXI port
     - Keeps working. Core-domain registers read their reset values. A ``CMD`` write is not run and ``CMD_STATUS``
       stays 0x8 (ABORTED).
     - ``STATUS.CLEARING`` reads 1 until the clear ends. A command written then waits for it.
   * - ``sensor_trip``
     - Not affected.
     - Not affected.

AXI reset
---------

``axi_rst_n`` returns the AXI-domain registers (``CTRL``, ``AGE_INTERVAL``, ``CMD``, ``DATA0`` to ``DATA3``,
``SENSOR_CTRL``, ``SENSOR_STATUS``) to their reset values. The core sees the AXI logic's reset level directly, since
the clocks are synchronous, and acts on it in every ``clk`` cycle in which the core logic itself is not in reset.

* A software command whose table write has not yet been granted a cycle is aborted and writes nothing. A search or
  raw read still in progress, having no write, is aborted in the same way.
* A command whose write has been granted finishes, with its notice, within four ``clk`` cycles.
* Neither completion is reported. CODE is held at NONE and WAY, BUCKET and ``RESULT`` at 0, and they keep these
  values until the next command completes.

When the AXI logic leaves reset, ``CMD_STATUS`` therefore reads 0 (BUSY 0, CODE NONE). If both resets overlap,
``CMD_STATUS`` reads 0 when the core logic leaves reset at least two ``clk`` edges before the AXI logic does (each at
edge 5 of its own clock), and 0x8 otherwise.

Because ``CTRL`` returns to 0x1 and ``AGE_INTERVAL`` to 0, learning stays on and aging stops until software writes the
interval again. ``SENSOR_CTRL`` returns to 0, and the next settings round turns the sensor off. ``SENSOR_STATUS``
returns to 0x0004_0000, and the code held in the sensor domain at the reset may be delivered to it once more.
SETTINGS_BUSY reads 1 until the reset value of ``SENSOR_CTRL`` has reached the sensor.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During the reset
     - After the reset
   * - AXI port
     - From edge 3 after ``axi_rst_n`` falls, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
       ``axi_rvalid`` are low and no handshake completes. A transfer that was outstanding gets no response. The
       master must keep its valids low while ``axi_rst_n`` is low, as AXI requires.
     - A handshake can complete at ``axi_clk`` edge 5 at the earliest. An access presented from then on completes
       normally.
   * - Lookup and notice ports
     - Lookups and notices go on. LEARN_EN returns to 1 with ``CTRL`` from edge 3.
     - Not affected.
   * - ``sensor_trip``
     - Not affected.
     - If high, falls within 22 ``sensor_clk`` cycles of the end of the reset, since the next settings round
       delivers EN 0.

Sensor reset
------------

``sensor_rst_n`` turns the sensor off (EN low at its input) and drops ``sensor_trip`` and any code hand-off in
progress. The AXI-side registers keep their values. While the sensor logic is in reset, the settings handshake waits,
and ``SENSOR_CTRL`` writes still complete on the bus at once. When the reset ends, the handshake delivers the current
``SENSOR_CTRL`` to the sensor within 20 ``sensor_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - During the reset
     - After the reset
   * - ``sensor_trip``
     - Low from ``sensor_clk`` edge 3 after the fall.
     - Low until the first conversion after the settings arrive, 16 ``sensor_clk`` cycles after EN reaches the
       sensor.
   * - AXI port
     - Works. ``SENSOR_CTRL`` writes complete at once. ``SENSOR_STATUS.TRIP`` falls once ``sensor_trip`` has fallen
       and crossed. CODE keeps its value. A code that was in the hand-off at the reset may be lost or may arrive,
       and no other code appears.
     - CODE changes again after the first conversion.
   * - Lookup and notice ports
     - Not affected.
     - Not affected.

Scan shift
==========

With ``scan_en`` high, all flops of the block form sixteen chains from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to
13 are clocked by ``clk``, chain 14 by ``axi_clk`` and chain 15 by ``sensor_clk``, and every clock runs at 100 MHz.
The reset synchronizer flops and the first flop of each synchronizer are not in the chains. The sensor's clock is
stopped during shift. The lengths of the chains are set when they are stitched in the flow. After shift, the state of
the block is arbitrary, and every domain must be reset before functional use.
