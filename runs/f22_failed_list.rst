f22: the failed list emptied by software's table writes, and SDC views read alone
=================================================================================

Two defects of release 1.1 are mended here, and the block is laid out again from an empty build/ on a new machine.

The failed list
---------------

A key whose learn fails for a full bucket enters the learn queue's failed list, and its pushes are refused while it
is listed. Only an aging step emptied the list, so with aging off (``AGE_INTERVAL`` 0, its reset value) a key stayed
refused after software had freed a way of its buckets or written the key, until four newer keys had failed or a core
reset came. Its learn or move then never came. ``rtl/update_engine.sv`` now also raises ``failed_clear`` when a
software command's MAC table write is granted, which covers a DELETE or RAW_WRITE that frees a way and an INSERT or
RAW_WRITE of the key itself. A command that writes nothing and every ARP command leave the list alone, and with the
table unchanged an unlearnable source is still held off as before.

Test ``learn`` gained three cases, each with every way of the key's buckets holding a static entry of another key
and the key refused after its LEARN_DROP:

.. list-table::
   :header-rows: 1

   * - Case
     - Old rule (``make bench-failed-list-bad``)
     - RTL
   * - RAW_WRITE of the zero image to the last way, then three packets at endpoint 0x21
     - no LEARN, the key in no way, lookups miss
     - one LEARN into the last way, lookups give 0x21
   * - DELETE of way 1's entry, INSERT of the key at 0x21, then three packets at 0x22
     - no MOVE, lookups give 0x21
     - one MOVE to 0x22
   * - RAW_WRITE of the key at 0x21 over way 2's entry, then a packet at 0x22
     - no MOVE
     - a MOVE to 0x22

On the old rule the run also ends with three "learn ... never reached the table" errors of the reference model's
final check, 9 errors in all. ``make bench-failed-list-bad`` runs test ``learn`` on the RTL, which must pass, and on
the patched copy (tests/cases/failed_list_cleared_by_aging_only.patch), which must fail all three cases. It is in
CI and among the sign-off bad cases.

SDC views read alone
--------------------

``make views`` copied ``constraints/func.sdc`` and ``constraints/shift.sdc`` into the views unchanged. Both source the
sign-off installation's Tcl helper, whose ``at_mean_arrival`` ties every port budget to the register clock pin
nearest its clock's mean arrival when the file is read, so a timing tool without that installation stopped at the
``source`` line. The views script now reads each mode's constraints on the final database, with the views' SPEF and
one corner's Liberty in a session of its own, and writes them out with OpenSTA's ``write_sdc``. The register that
``at_mean_arrival`` picks differs between corners, so each mode has a view per corner. The registers whose clock pins
the budgets of f22's final database name, the same in both modes:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - ``u_arp_lookup.s4_raw[221]``
     - ``u_update_engine.cmd_result[38]``
     - ``u_arp_lookup.s4_entry[213]``
   * - ``axi_clk``
     - ``u_axi_regs.cmd_image[0]``
     - ``u_axi_regs.cmd_image[0]``
     - ``u_axi_regs.cmd_image[0]``
   * - ``sensor_clk``
     - ``u_sensor_if.sensor_trip_level[0]``
     - ``u_sensor_if.sensor_trip_level[0]``
     - ``u_sensor_if.sensor_trip_level[6]``

The check step reads each view back in a session of its corner without the helper and compares every port delay
(port, clock, edge, reference pin, minimum or maximum, rise or fall, value) and every other command with the
constraints as resolved there, and the port delays also with ``effective.sdc``, the constraints as the sign-off
run's own session of that mode and corner read them on its own extraction. ``make views-sdc-bad`` edits the slow
functional view twice, one delay 1 ps later and one reference pin moved to a register of ``axi_clk``, and the check
must fail at the edited port each time.

The layout pass
---------------

``make signoff NUM_CORES=12`` in a clone of ``5eef21a`` with build/ linked to an empty folder on a new machine,
started at 05:35 UTC. Nothing else ran beside it but testbench, sign-off and views trials of 3 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - f22
     - f20 (release 1.1)
   * - Global route (ended 06:22)
     - overflow 0, setup +56.8 ps, hold +15.0 ps, 4,839 hold buffers at the clock tree
     - overflow 0, setup +46.7 ps, hold +15.0 ps, 4,953 hold buffers at the clock tree
   * - Detailed route of the base variant
     - 48 min 27 s (cpu 8 h 6 min, peak 33.9 GB); 20,707, 2,764 and 1,784 violations after the first three
       iterations, 0 at the end
     - 2 h 2 min beside other runs; 20,261, 2,470 and 1,481, 0 at the end
   * - Base variant on its extraction (the ECO round's "before")
     - setup +1.4 ps, hold -10.0 ps, 45 slew violations
     - setup -8.8 ps, hold -2.2 ps, 0 slew violations
   * - ECO round (07:16 to 08:10)
     - 281 nets changed, 70,259 cells without fillers against 70,117; after, on global route parasitics, setup
       +34.2 ps, hold +1.5 ps, 1 slew violation; full route to 0 violations
     - 438 nets changed; setup +37.8 ps, hold +0.8 ps
   * - Last repairs, before
     - setup +17.2 ps, hold +3.9 ps, 3 slew violations, 0 router markers
     - nothing to repair
   * - Last repairs
     - 3 slew buffers and 1 hold repair, 8 nets routed among 60,472 held; round 0 left a short on M2 between the
       changed net net18696 and the kept net net16413 at (302.29, 173.02) um, which round 1 cleared by routing
       net16413 too and widening net18696's guides
     -

The first sign-off run (at ``08c4421``, which differs from ``5eef21a`` in the testbench, documents and views
scripts only) failed one check::

   FAIL  drc          3 of 4 items passed, 1185 s
        fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (297.93, 205.07) in evpn_engine,
        (297.90, 205.07) in evpn_engine; stock blocks have none

Reading the final database's wires there: the changed net net18599 came up to M4 by a VIA34 at x = 297.945 um on
the track y = 205.068 um, and the kept net net17353 had a VIA34 and a VIA45 at x = 297.837 and 297.852 um on the
same track, so their M4 pads stood about 30 nm apart. The router does not hold the changed nets' new wires to that
rule against held wires, as in f17's M3 corner case. The spot went into flow/eco_final_avoid.txt (``d67d1f2``, the
M4 track from x = 297.900 to 297.950 um) and the last repairs ran again: the same repairs, the same M2 short in
round 0, cleared in round 1, and net18599 now enters M4 by a VIA45 at x = 298.044 um, 0.19 um from the kept pad.
The sign-off run stopped while its routing check ran, so its other late checks did not report.

The sign-off run on the new database (``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` at ``d67d1f2``, 08:54 to
09:14 UTC; ``make source-dates`` dated the sources back, ORFS had nothing to do, and the ECO round was up to date)::

   PASS  drc          3 of 3 items passed, 1164 s
   PASS  routing      5 of 5 items passed, 1193 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_mac_lookups_per_8=7 bench_arp_lookups_per_8=7 bench_lookup_latency_cycles=8 synth_cells=51074
   die_area_um2=1.5675e+05 core_area_um2=1.5493e+05 cell_area_um2=9202.8 wire_length_um=8.1657e+05 power_mw=92.543
   period_ns=1 setup_slack_ns=0.017154 hold_slack_ns=0.003842 timed_endpoints=47294 exceptions=18
   excepted_endpoints=132 max_delays_ns=27
   SIGNOFF PASS evpn_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks and their bad cases passed beside it (utilization 53.1%, SLVT 7.5% of 59,855 cells, no shape over
the keep-out, the M7 band free, 16 chains shifted with 0 wrong of 12,958,304 flop states, the four-state reset, the
VDDA drop 1.141%, and every bad case failing as it must, the failed-list case among them). The worst setup path at SS
now ends at the failed list (``u_update_engine.state[0]`` to ``u_learn_queue.failed_entry_key[189]``, +17.2 ps),
whose clear is the new term. Beside release 1.1 (f20): setup +17.2 against +25.7 ps, hold +3.8 against +4.9 ps at
FF, worst slew 297.1 against 272.6 ps, drop 2.29% and 2.57% against 2.22% and 2.46%.

The record (runs/signoff.csv) was renewed from this run. Against f17e's record, which it replaces, only the
synthesis cells (51,074 against 50,656), the slacks, the cell area, the wire length and the power moved, each
within 2% (a slack within 2% of the period).

``make views`` at ``d67d1f2`` on the same database (08:54 to 09:08 UTC, beside the sign-off run) ended ``VIEWS
PASS``: the arcs within +0.02 ps of the block's own timing at every corner (at most +0.01 ps at SS, at
``arp_rsp_mac[0]``), each SDC view equal to its corner's resolved constraints as written and as read back alone,
and equal in its 1,796 port delays at 449 ports to the sign-off run's effective.sdc of its mode and corner.
``make views-sdc-bad`` then failed the check at ``arp_req_ip[0]`` for both bad copies, as it must. The views check
read the sign-off run's timing folder while that run was still in its later checks; its timing had ended.

Release 1.2
-----------

With the renewed record committed (``94f59d6``), ``signoff run signoff/evpn_engine.toml --release`` in the same clone
on the same database (09:15 to 09:41 UTC)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS evpn_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives release true with nothing left out, and the GDS it read has SHA-256 ``b3b6fd16...2953b3``. Release
1.2 is named at ``94f59d6``.

Not run
-------

The held-route trial of the ECO round and the shift-path hold margin were not carried on, and nothing was run at
``MAC_WAYS`` 3 or 4.
