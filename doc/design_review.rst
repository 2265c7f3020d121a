=============
Design review
=============

The plan was reviewed against the requirements before design work began, in three passes that each looked for one
kind of failure: ordinary operation, limits and mode changes, and budgets. Rows R1 to R13 come from that review. A
second review of the revised plan found S1 to S3. Each row gives the failing case, its severity, the fix that is now
part of the design, and the test or run that covers it, with its latest result.

Most rows are covered by runs of the testbench (``tb/evpn_engine_tb.sv``, selected with ``+test=``). A bench run
named below passed in run f15 (runs/f15_band_grid_signoff.rst), in run f17e (runs/f17_marker_box_route.rst,
``SIGNOFF PASS``, release 1.0), in run f20 (runs/f20_port_buffers_at_pins.rst, ``SIGNOFF PASS``, release 1.1) and
again in run f22 (runs/f22_failed_list.rst, ``SIGNOFF PASS``), the latest whole sign-off run, each on the RTL
(sign-off's bench check) and on the final netlist (its gatesim check). The protocol models of ``make model`` run
outside sign-off, and their results are in model/FINDINGS.rst. Every fault has a fix in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A key whose buckets are full in every way (the first one appears near 42% load) arrives every 10 cycles. Its
       learn is queued again before the engine finishes the last one, so under a fixed order the engine never
       reaches an aging step, ages stop, and nothing frees the buckets.
     - high
     - An aging step whose interval has expired ranks above the learn queue. A key whose learn failed for a full
       bucket is refused until the next aging step starts or a software command writes the MAC table.
     - bench run aging (a source sending every 10 cycles beside full-rate lookups, all its buckets full), f15, f17e,
       f20 and f22 pass, and the failed-list cases of bench run learn (the key learned or moved once software frees a
       way or writes it), f22 passes. The message model checks that a due aging step never waits behind a learn.
   * - R2
     - Key K at endpoint 5 has a refresh queued. A packet of K from endpoint 7 is dropped as a duplicate key, and the
       refresh then sets K back to endpoint 5.
     - medium
     - A push whose key is already queued overwrites the queued endpoint in place.
     - bench run learn (a move pushed while a refresh of the same key is queued or in progress), f15, f17e, f20 and f22 pass
   * - R3
     - The engine learns K at endpoint 7 and queues its notice, then runs a software insert of K at endpoint 9.
       Software sees the completion long before the notice and ends with 7 while the table holds 9.
     - medium
     - Every MAC table change, software commands included, leaves a notice in write order. A command's notice is
       in the FIFO before BUSY falls.
     - bench runs learn (a software insert racing a learn of one key at 14 spacings, the lookup must give the
       last notice's dest) and commands (an insert's notice follows its completion), f15, f17e, f20 and f22 pass
   * - R4
     - The notice FIFO holds 255 of 256 notices and one aging step deletes three entries in one write. Two notices
       are lost.
     - medium
     - An operation starts only when the FIFO has room for every notice it can leave, ``MAC_WAYS`` for an aging
       step.
     - bench runs full (``ntf_ready`` low until the FIFO is full while entries reach their maximum age, every
       AGE_OUT exactly once) and aging (bursts of five AGE_OUT notices into a FIFO that has just emptied), f15, f17e,
       f20 and f22 pass
   * - R5
     - A host learned as a dynamic local entry (port 5) moves behind endpoint 7. Its decapsulated packets hit the
       entry, which is not remote, and no learn is queued.
     - low
     - A hit on a dynamic entry whose remote bit or endpoint differs from the packet's is a move. Only an exact
       match refreshes.
     - bench run learn (a dynamic local entry moves behind a tunnel endpoint), f15, f17e, f20 and f22 pass
   * - R6
     - In scan shift ``sensor_clk`` runs at 10 ns, so the 10 ns trip budget leaves -0.5 ns. The sensor, specified
       for 50 MHz, gets 100 MHz while chain 15 shifts random values into its inputs.
     - high
     - The trip budget applies in ``func`` only, and every port has 4 ns each way in ``shift``. The sensor's clock
       gate is closed while ``scan_en`` is high.
     - sign-off timing in mode ``shift`` at SS, TT and FF, which passes in f15, f17e, f20 and f22 (setup and hold, with the 4 ns
       port budgets). The scan shift simulation on the f15, f17e, f20 and f22 netlists (``make scan-shift``) passes, with the sensor's clock
       still during shift.
   * - R7
     - A core reset starts the table clear, software writes insert K1, ``axi_rst_n`` pulses, and software writes
       search K2. The late completion of K1 is read as the result of K2. In the reverse case a core reset empties the
       engine while the AXI side stays busy.
     - medium
     - Command, busy and status live in the core domain. A core reset aborts the command. An AXI reset aborts a
       command whose write has not been granted and suppresses the completion of one that has.
     - bench runs ``resets_core`` (a core reset in mid-insert, and an insert waiting in the clear that an AXI reset
       aborts before a search) and ``resets_axi`` (an AXI reset at each point of a raw write's path, then an access
       in the first cycle after it), f15, f17e, f20 and f22 pass
   * - R8
     - Software enables the sensor and sets a trip level, then ``sensor_rst_n`` pulses alone. EN returns to 0 in the
       sensor while ``SENSOR_CTRL`` still reads 1. Two writes 12 ns apart flip a toggle twice between two sensor
       edges, and the second is lost.
     - medium
     - The settings cross as a held copy with request and acknowledge, a busy bit shows a write not yet delivered,
       and the sensor side fetches the settings again when its reset ends.
     - bench run ``sensor`` (a sensor reset alone with two settings writes inside it, and two writes in quick
       succession), including its second sensor reset, released with a write waiting (test plan, Resets), f15, f17e, f20 and f22 pass
   * - R9
     - Two bits of dest flip. The aging step decodes static 0 and age 1 and writes the entry back with fresh check
       bits, so lookups hit endpoint 175 instead of 165 and no error is shown.
     - medium
     - A way with an uncorrectable read is occupied and never matches, and the engine never writes or deletes it.
       Only the table clear or a software raw write replaces it.
     - bench run ecc (dest 165 stored as 175, aging passes it without a write, a learn into the same buckets skips
       it, and only a raw write replaces it), f15, f17e, f20 and f22 pass
   * - R10
     - ``rst_n`` rises between two ``clk`` edges and the synchronizer releases some edges later. Requests sampled in
       between are dropped, and the sender is one answer short.
     - medium
     - The sender keeps the request valids low up to edge 4 after ``rst_n`` rises. The specification lists those
       requests as ignored, and the first answered request is the one sampled at edge 5.
     - bench run ``resets_core`` (requests at edges 1 to 8 after release, no answer for 1 to 4 and a clear miss
       for 5 to 8), f15, f17e, f20 and f22 pass
   * - R11
     - The notice macros' Liberty gives 2.8 mW each when clocked every cycle, against 0.8 mW assumed. Placed in the
       band, which is fed only from its edges on M6, they and about 20 mW of logic drop 22.8 mV against the 18.9 mV
       limit. The table macros also draw more than the assumed 2.0 mW.
     - medium
     - The notice macros move to the free slot of the west region's inner column, outside the band, and their clock
       is gated when idle. The grid over the macros is sized for 2.8 mW a macro. The IR analysis uses the Liberty
       power and adds the assumed figure where the Liberty power is lower.
     - signoff ir on VDD and VSS at SS. Failed in f11 with VDD at 4.39% (27.6 mV) and VSS at 4.49% (28.3 mV)
       against 3%, in the middle of the band, which has no M7 and is fed sideways on M6. With the band's M6 straps
       at 1.088 um, f13 and f15 passed at 2.23% and 2.41%, but signoff drc failed those straps on M6.W.2 (0.64 um
       at most). With pairs of 0.544 um straps at 2.7 um, the same metal, f15, f17e and f20 pass at 2.22% on VDD and
       2.46% on VSS, f22 at 2.29% and 2.57%, and signoff drc finds no M6.W.2 marker.
   * - R12
     - The VDDA path may have 19.8 ohm at most. With the sensor 20 um south of the center, one 0.544 um M6 wire over
       55 um is 38 ohm, and single cuts on five via levels add 46 ohm.
     - medium
     - The sensor moves about 20 um west of the center. VDDA runs about 38 um on three parallel 0.544 um M6 wires,
       with arrays of eight cuts or more at every via level, for about 15 ohm (1.5%).
     - signoff ir on VDDA and the project's 2% check (``make check-vdda-drop``), 1.141% (7.19 mV) in f11, f14, f15, f17e, f20 and f22,
       and signoff lvs, which passed in f11, f14, f15, f17e, f20 and f22 with VDDA as its own net. The kit has no LVS deck, so lvs traces the GDS
       metal to the pins without extracting devices. The run became 46.6 um long when the die grew to 418 um (f04).
   * - R13
     - Five MAC ways and two ARP ways need 21 table macros, and the two regions have 19 free slots once the notice
       macros take theirs.
     - medium
     - ``MAC_WAYS`` is chosen at the first synthesis, before the outline is fixed, and the floorplan takes its column
       count from the number of macros, six columns a side at five ways.
     - the first floorplan at ``MAC_WAYS`` = 5 (run f04, which passed the floorplan check once the column gap was
       3 um), and the floorplan check on the fixed outline, placed in f09 and routed in f11, f14, f15, f17e, f20 and f22, all passing
   * - S1
     - ``rst_n`` falls just before a ``clk`` edge. With the asynchronously cleared synchronizer output driving the
       synchronous resets directly, the flops of the domain sample a reset that changes at that edge. Some reset a
       cycle before others or go metastable, and a pipeline tag can be cleared while its data is not.
     - medium
     - Two plain flops follow the two asynchronously cleared flops of each reset synchronizer, and only their output
       resets the domain's logic. The logic now works from edge 5 after release.
     - bench runs ``resets_core`` and ``resets_axi``, f15, f17e, f20 and f22 pass, and signoff crossings, which passed in f15, f20 and f22 with each
       reset port reaching only the asynchronously cleared flops of its synchronizer
   * - S2
     - The engine is refreshing K at endpoint 5 when a packet of K from endpoint 7 pushes (K, 7). A queue that
       refuses every push of the engine's key loses the move, and K stays at 5 until another packet of K arrives.
     - medium
     - The queue refuses only a push equal in key and endpoint to the learn in progress. A push with another
       endpoint is queued and applied after it.
     - bench run learn, f15, f17e, f20 and f22 pass, and the table update models (``make model``), which pass and caught this rule
       when it was broken on purpose
   * - S3
     - Software writes ``SENSOR_CTRL`` while ``sensor_rst_n`` is held low. If the write response waits for the
       sensor side to acknowledge, ``axi_bvalid`` does not come for as long as the reset is held, and every later
       register write waits behind it.
     - high
     - A ``SENSOR_CTRL`` write completes at once. A four-phase handshake runs continuously and copies the settings
       to the sensor side, and a busy bit shows a write that has not yet arrived.
     - bench run ``sensor`` (``SENSOR_CTRL`` writes complete while ``sensor_rst_n`` is held low), f15, f17e, f20 and f22 pass
