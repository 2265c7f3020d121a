e01: ECO stage tried on the f08 database
========================================

``make eco NUM_CORES=4`` (``flow/eco.tcl``) on f08's ``6_1_fill.odb``, with the parasitics of f08's whole sign-off
run (SS for the slow corner, FF for the fast one), and the flow's hold margin of 15 ps. The run was stopped after
the router's first iteration, 1 h 22 min in, because the detailed route of the clean checkout's run (f11) had started
beside it and the two together had used all 47 GiB of memory.

.. code-block:: text

   [INFO FLW-0920] before: setup 10.5 ps, TNS 0.0 ps, hold -6.0 ps, slew violations 64
   [INFO RSZ-0034] Found 100 slew violations.
   [INFO RSZ-0039] Resized 15 instances.
   [INFO RSZ-0038] Inserted 110 buffers in 90 nets.
   [INFO RSZ-0046] Found 506 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 538 hold buffers.
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0921] ECO: 1281 nets to route again, 70103 cells without fillers against 69455 before
   [INFO DRT-0267] cpu time = 00:48:14, elapsed time = 00:12:06, memory = 4608.18 (MB), peak = 4836.65 (MB)
   [INFO DRT-0199]   Number of violations = 4292.
   [INFO DRT-0267] cpu time = 03:55:34, elapsed time = 01:01:46, memory = 30375.83 (MB), peak = 31772.61 (MB)

What it showed:

- The repair reads the same misses as sign-off: 64 slew violations at SS (sign-off: 64), hold -6.0 ps (sign-off:
  -13.5 ps at SS against its own extraction).
- The flow's hold margin of 15 ps turned 12 failing endpoints into 506 to repair and 538 new buffers. The ECO now
  takes its own margin, ``ECO_HOLD_MARGIN`` (5 ps by default).
- The router's pin access over the whole block took 12 minutes at 4 threads, and its first iteration an hour with
  30 GiB, leaving 4,292 violations from the new cells standing on routed wires. An ECO round is therefore about as
  heavy as a detailed route, and cannot share the machine with one.

Not known: whether the router converges on this ECO, and the slack after it. Nothing of this run was kept.
