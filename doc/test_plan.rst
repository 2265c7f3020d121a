=========
Test plan
=========

The engine is verified against its specification, evpn_engine interface, which says what can be seen at every port
and register and which outcomes are allowed where requests meet. The self-checking testbench
(``tb/evpn_engine_tb.sv``) and its reference model (``tb/evpn_ref_model.sv``) were written from that document. The
testbench drives and watches the block through its ports alone.

How the design is verified
==========================

The reference model is an untimed copy of both tables with a log of every change. The testbench applies each notice
to the model when it is first offered, and each software command when it completes. A lookup answer must equal the
table after some prefix of that log. The prefix holds every notice offered before the request, is no shorter than
the one the previous lookup of that table saw, and holds no change whose cause came after the lookup's read in cycle
t+2. Every notice must follow from a push or a command that the model knows of (a LEARN goes into the lowest free
way, a MOVE names a key the model holds, an AGE_OUT names an entry old enough). At the start of every run the model
is checked against the worked examples of the specification (hash rows, buckets, a MAC and an ARP entry, a notice).

The checks below hold in every run:

* Every request sampled at edge t is answered at edge t+8 exactly, in order, and an answer with no request is an
  error.
* ``ntf_valid`` and ``ntf_data`` stay unchanged until ``ntf_ready`` takes the notice, ``ntf_valid`` is low from
  edge 4 after ``rst_n`` falls until the table clear has ended, and no notice has CORRUPT set.
* An AXI write response comes only after both AW and W are accepted, and read data comes one ``axi_clk`` cycle after
  its address.
* At start-up ``ID``, ``CTRL``, ``AGE_INTERVAL``, ``CMD_STATUS``, ``SENSOR_CTRL``, the six counters and
  ``ERR_LOG`` read their reset values, and ``STATUS.CLEARING`` must read 1 and then fall no earlier than 2,048
  edges after the core reset.
* At the end, with traffic stopped, every lookup is explained by the log, ``CNT_LEARN`` and ``CNT_BUCKET_FULL``
  equal the model's counts, ``CNT_NOTICE_LOST`` and ``STATUS`` read 0, and every scripted request was sent.

A run is selected with ``+test=``. Background traffic uses at most 7 of every 8 slots on each port, as the
specification asks of the sender. Source flags are held low from edge 2,036 to edge 2,076 after a core
reset, where the specification allows either a clear miss or a normal lookup.

Sign-off runs the testbench in four of its checks. The bench check builds it with Verilator and runs the nine runs
on the RTL. The gatesim check runs all nine on the synthesized netlist and on the final netlist, from three random
starts and from all ones. The coverage check needs 90% of the RTL's lines and branches over all runs together, and
the mutants check needs 26 of 30 random mutants and 14 of 20 in control logic to make some run fail. The goals
take the workload's figures, at least 7 MAC and 7 ARP lookups per 8 cycles, and the largest latency of any run,
at most 8 cycles.

The project's own checks cover what the testbench cannot reach.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Command
     - What it checks
     - Bad cases (must fail)
   * - ``make scan-shift``
     - Shifts a pattern through all 16 chains of a placed or final netlist in Verilator at 100 MHz, checks every
       flop and every bit at ``scan_out``, and checks that the sensor's clock stays still while ``scan_en`` is high.
     - ``make scan-shift-bad``: two flops swapped in chain 3, a scan enable tied to a functional input, the sensor
       clocked past its gate
   * - ``make four-state``
     - Simulates the RTL in Icarus from an unknown state with all three resets released together, and fails if any
       control output is X or Z from edge 5 of its clock after release.
     - ``make four-state-bad``: the AXI write response valid left without its reset
   * - ``make secded-mutant-check``
     - Compares the table entries' SEC-DED decoder in Icarus with the mutant that sign-off left alive (syndrome
       bit 4 stuck at 1 in the compare of column 0x91), over every pattern of up to two bit errors on 64 codewords.
       The flags must match, and the data wherever the word is not flagged uncorrectable, since only then is it
       used.
     - the same column with syndrome bit 5 stuck, which leaves a single error uncorrected
   * - ``make model``
     - Runs the two Murphi models of the table update protocol in rumur (messages, and the pipeline cycle by cycle)
       for ownership, data, order and deadlock. The sizes and what they leave out are in model/FINDINGS.rst.
     - variants with one rule broken, not kept (model/FINDINGS.rst)
   * - ``make bench-window-bad``
     - Runs the testbench's ``sensor`` test in Verilator on the RTL, which must pass, and on patched copies of
       ``rtl/sensor_if.sv``, each of which must fail the sensor reset window check and no other check.
     - ``tests/cases/sensor_settings_late_after_reset.patch``, ``tests/cases/sensor_clock_stopped_in_reset.patch``
   * - ``make bench-failed-list-bad``
     - Runs the testbench's ``learn`` test in Verilator on the RTL, which must pass, and on a patched copy of
       ``rtl/update_engine.sv`` whose failed list is emptied by aging steps alone, which must fail each of the three
       failed-list cases.
     - ``tests/cases/failed_list_cleared_by_aging_only.patch``

Bench runs
==========

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Stimulus
     - Checks
   * - ``workload``
     - 20,000 cycles at 7 of 8 slots on both ports: new remote hosts, moves, local hosts moving behind an endpoint,
       static and local keys, random misses. Software inserts, deletes, searches and raw reads every 150 to 400
       cycles. Aging at 128 cycles over 24 planted entries of age 3. ``ntf_ready`` high 70% of cycles and held low
       for 250 to 450 cycles about every 2,000.
     - Answers and notices against the model, error and drop counters 0, every key looked up again at the end, at
       least 20 planted entries aged out and none left where the scanner has passed. Gives the lookups per 8
       cycles for the goals.
   * - ``resets_core``
     - A core reset 2 cycles after an INSERT's ``CMD`` write is accepted, beside lookups at 80% from a pool of
       learning sources, aging at 3,000 and the sensor tripped. A SEARCH written during the reset, requests at edges
       1 to 8 after release, an INSERT written in the table clear. Then a second core reset and an INSERT waiting in
       the clear that an AXI reset aborts.
     - The cut command reads ``CMD_STATUS`` 0x8 and RESULT 0. During the reset, core registers read their reset
       values, ``AGE_INTERVAL`` and ``SENSOR_CTRL`` keep theirs, the SEARCH is not run and ``sensor_trip`` stays
       high. The INSERT from the clear completes after edge 2,052. The ARP entries are gone and the pool's sources
       are learned again. The aborted INSERT leaves no notice and ``CMD_STATUS`` 0, and the SEARCH after it waits
       for the clear.
   * - ``resets_axi``
     - 20 AXI resets of about 6 ``axi_clk`` cycles beside pool lookups, with learning off, aging at 5,000 and the
       sensor tripped. Each cuts a command 0 to 11 cycles after its RAW_WRITE was accepted or 0 to 14 cycles after
       its INSERT. A read or write in the first cycle after each release.
     - No AXI handshake from edge 3 after the fall to edge 4 after the rise. The command ends either whole with its
       notice or not at all, checked by RAW_READ or SEARCH. ``CTRL``, ``AGE_INTERVAL``, ``CMD``, ``SENSOR_CTRL``,
       ``DATA`` and ``CMD_STATUS`` read their reset values. ``sensor_trip`` falls once the sensor is turned off.
   * - ``sensor``
     - Temperature code 500 and voltage code 300 in the sensor model. Trip levels 600 and 450, two quick
       ``SENSOR_CTRL`` writes, a sensor reset with two writes inside it, turning the sensor off, and a second sensor
       reset with a write waiting, all beside pool lookups.
     - ``SENSOR_STATUS`` reaches the expected CODE, CODE_SEEN, TRIP and SETTINGS_BUSY within 42 ``sensor_clk``
       cycles, showing only old or new values on the way. In the reset, writes complete, SETTINGS_BUSY stays 1, no
       new code appears and ``sensor_trip`` is low from edge 3. With EN 0 the trip falls and no code arrives.
   * - ``ecc``
     - Single errors in a check bit and a data bit, double errors (dest 165 stored as 175, and an entry of age 3),
       planted by RAW_WRITE with CHECK_FLIP beside lookups at 4 of 8. Aging at 8 cycles over them, a learn, INSERT,
       DELETE and SEARCH into their buckets, an uncorrectable way whose valid bit reads 0, ARP single and double
       errors, each way position free or uncorrectable under a learn and an INSERT, and a single error in each of the
       117 bits of every way of both tables.
     - Corrected answers and the err flags, ``CNT_CORRECTED`` and ``CNT_UNCORRECTABLE`` exactly, ``ERR_LOG``.
       Aging passes an uncorrectable entry without a write, a learn or an INSERT takes the way above it, and only a
       raw write replaces it. Where that way is the last one, a learn gives LEARN_DROP and an INSERT gives FULL.
   * - ``aging``
     - Five sources whose buckets hold static entries, first four and then five. A source every 10 cycles beside
       full-rate lookups with every way of its buckets taken, way 0 by an entry of age 3. Aging at 64 cycles over
       48 indexes that each hold an entry of age 3, and entries of age 0 to 2. Eight steps of five AGE_OUT notices
       to a receiver that makes each notice wait 1 to 10 cycles.
     - With aging off, four failing keys drop once each and five keep dropping. The AGE_OUT of index k comes
       between 64(k+1) and 64(k+2)+96 edges after the interval write, 48 in all. The source is learned into way 0
       at endpoint 77 after its index ages out. One visit adds one to an age. Every entry of the bursts leaves one
       AGE_OUT, in index and way order.
   * - ``full``
     - ``ntf_ready`` held low while new keys are learned at 2 of 8 slots, then aging at 16 cycles over 48 entries of
       age 3, then the port released and ready 40% of cycles.
     - 272 to 276 pushes held (256 learns in the FIFO and 16 queued, plus up to four on the way), learn queue drops
       counted, the first AGE_OUT only after at least 251 notices, every entry of age 3 leaves exactly one AGE_OUT
       in way order, and every push is a LEARN, a LEARN_DROP or a queue drop.
   * - ``learn``
     - A local entry hit from endpoint 7, a static entry hit by sources, learning off and on, three pushes of one
       key in consecutive cycles, endpoints 3 then 4, a move pushed 1 to 24 cycles after a refresh and the reverse
       order, an INSERT racing a learn of the same key at 14 spacings, three keys refused after a LEARN_DROP with
       aging off (every way of their buckets holding static entries) whose buckets software then changes, and
       ``AGE_INTERVAL`` writes of 200, 200, 199 and 0 timed to edges where the old count reaches the interval.
     - MOVE to endpoint 7, no notice for the static entry or with learning off, one LEARN for the merged pushes,
       endings at 4, 7 and 5, and a lookup after each race that gives the dest of the last notice. After a RAW_WRITE
       of the zero image to the last way, one LEARN into that way. After a DELETE of way 1's entry and an INSERT of
       the key at endpoint 0x21, one MOVE to 0x22. After a RAW_WRITE of the key over way 2's entry, a MOVE to 0x22.
       Each aging step comes after its credit and within 100 edges of it, with as many steps as credits.
   * - ``commands``
     - Byte strobes, undefined bits, writes to read-only registers, address bits [1:0], six unmapped addresses,
       every MAC and ARP command including NOT_FOUND, FULL with one way uncorrectable and BAD_COMMAND, a ``CMD``
       write while busy with a ``DATA`` write behind it, and a read and a write of ``DATA1`` accepted together.
     - Every ``CMD_STATUS`` and RESULT against the model, SLVERR and 0 for unmapped addresses, an INSERT's notice
       within 16 cycles of its completion, no notice from ARP commands, the busy write starting nothing, and the
       read returning the old or the new value.

Resets
======

Each reset is applied alone in the middle of traffic, and an access is made in the first cycle after release that
the specification accepts. Edges are counted on the reset's own clock, edge 1 being the first after release.

.. list-table::
   :header-rows: 1
   :widths: 13 13 30 44

   * - Reset
     - Run
     - Access after release
     - Checked
   * - ``rst_n``
     - ``resets_core``
     - MAC and ARP requests sampled at edges 1 to 8.
     - Edges 1 to 4 get no answer. The request of edge 5 is answered at edge 13 as a clear miss (hit, err, dest and
       mac all 0), and so are 6 to 8, checked exactly.
   * - ``axi_rst_n``
     - ``resets_axi``
     - A read of ``CMD_STATUS`` or a write of ``DATA1``, presented in the first ``axi_clk`` cycle after release.
     - Not accepted before edge 5, then OKAY with ``CMD_STATUS`` 0 or ``DATA1`` reading back the value written. The
       specification gives edge 5 as the earliest, so a later acceptance passes too. All were accepted by edge 5.
   * - ``sensor_rst_n``
     - ``sensor``
     - The second sensor reset, during lookups and conversions, is released with a ``SENSOR_CTRL`` write waiting.
     - ``sensor_trip`` must rise between ``sensor_clk`` edges 22 and 37 (settings taken from edge 5 and within 20
       cycles, then a 16-cycle conversion). It rose at edge 22. ``make bench-window-bad`` runs this test on two
       patched copies of the RTL, and the window check, alone, fails on each: settings held off for 16 cycles after
       the release (edge 38) and the sensor macro's clock stopped during the reset (edge 5).

Results
=======

The last whole sign-off run is f22's (runs/f22_failed_list.rst), on the signed-off database of the last repairs, with
the testbench of commit ``d67d1f2``, and it passed. The figures in the resets table come from f15's bench check, on
the RTL before the failed-list change. f22's bench check passed the same runs, and their figures were not read again.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Check
     - Run
     - Result
   * - sign-off bench
     - f22
     - pass, 14 of 14 items, 7.0 MAC and 7.0 ARP lookups per 8 cycles, latency 8 in every run
   * - sign-off gatesim (all nine runs on the synthesized and the final netlist)
     - f22
     - pass, 18 of 18 items
   * - sign-off coverage and mutants
     - f22
     - pass: lines 100%, branches 99.7% (one branch of rtl/update_engine.sv not taken), 29 of 30 drawn mutants
       caught (96.7%) and 20 of 20 control mutants
   * - ``make scan-shift`` on the final netlist and ``make four-state`` on the RTL, with their bad cases
     - f22
     - pass, 16 chains of 11,093 flops, every bad case failed as it must
   * - ``make bench-window-bad``
     - f22 (``make signoff-bad``) and CI
     - pass: the RTL meets the window (edge 22), and the two patched copies fail the window check alone (edges 38
       and 5)
   * - ``make bench-failed-list-bad``
     - f22 (``make signoff-bad``) and CI
     - pass: the RTL passes test ``learn``, and the patched copy fails all three failed-list cases (9 errors in all)
   * - ``make model``
     - model/FINDINGS.rst
     - no error in either model
   * - ``make secded-mutant-check``
     - CI
     - pass: the survivor differs in none of 441,856 words where the design looks, and the bad case differs in 64

Not covered
===========

* No run can inject an error into the notice FIFO's SRAMs, since no port reaches them. Correction of a stored
  notice, CORRUPT and a nonzero ``CNT_NOTICE_LOST`` are therefore not exercised. The runs only check that
  CORRUPT never appears and the counter stays 0.
* After an AXI reset the specification lets ``sensor_trip`` take 22 ``sensor_clk`` cycles to fall. ``resets_axi``
  allows 40 and checks it in the first of its 20 resets only.
* Overlapping core and AXI resets are run only at start-up, where the AXI reset ends first. The case in which the
  core logic leaves reset at least two ``clk`` edges before the AXI logic, with ``CMD_STATUS`` then reading 0, is not
  run.
* No run holds a request port valid in every cycle for a long stretch. The specification says that every answer
  stays right and that learns, aging and commands wait for the next idle slot.
* The testbench and the model are built at ``MAC_WAYS`` = 5 only.
* The sensor in simulation is the project's own behavioural model (``views/tv_sensor.sv``), so the runs check
  the engine's side of the sensor interface and not the macro itself.
* ``scan_en`` is low in every run. Scan is checked by the shift simulation alone, and no capture or test pattern
  is simulated.
