Release 1.3: whole sign-off of both levels at 57b07a3
=====================================================

``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` ran once
in a clean clone of commit 57b07a3 with an empty build folder, on four
threads, beside the locked files, so that ``lock`` was judged. They built
both levels from the RTL to GDS, ran a whole sign-off run of the partition
and of the top, then every project check, the full-width cases on the RTL
and on the final netlists, and wrote the hand-off views. The run began at
01:54 UTC; sign-off of both levels had ended by about 02:50 (the top's DRC
34 minutes), the project checks at 03:26, and ``make handoff`` at 03:26.
Both commands exited with 0 and no step was run again. ``runs/signoff.csv``
is the file that ``signoff run --record`` wrote there.

The final DEFs are ``484d61dd`` (top) and ``36338423`` (partition), first
eight digits of their SHA-256. A build of the same commit made before the
release run (scratch) has the same digests; ``make
check-antenna-strict-margin`` was run on that build (about 15 minutes): 0 of
1,205 gates marked at the lowered limits over 180, the worst 170.0.

Partition
---------

.. code-block:: text

   signoff 1.6d: mwd_partition (block, ihp-sg13g2); logs in build/signoff/mwd_partition
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  structure    6 of 6 items passed, 12 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  antenna      1 of 1 items passed, 22 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  bench        15 of 15 items passed, 37 s
   PASS  crossings    4 of 4 items passed, 38 s
   PASS  macros       7 of 7 items passed, 45 s
   PASS  parasitics   3 of 3 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  corners      15 of 15 items passed, 61 s
   PASS  electrical   28 of 28 items passed, 63 s
   PASS  slack        63 of 63 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 67 s
   PASS  rtl          6 of 6 items passed, 113 s
   PASS  exceptions   3 of 3 items passed, 114 s
   PASS  constrained  26 of 26 items passed, 114 s
   PASS  clocks       15 of 15 items passed, 114 s
   PASS  sdc          29 of 29 items passed, 120 s
   PASS  routing      5 of 5 items passed, 252 s
   PASS  lvs          10 of 10 items passed, 285 s
   PASS  power        3 of 3 items passed, 383 s
   PASS  gatesim      24 of 24 items passed, 429 s
   PASS  ir           2 of 2 items passed, 432 s
   PASS  mutants      2 of 2 items passed, 437 s
   PASS  drc          3 of 3 items passed, 549 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mwd_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

.. code-block:: text

   signoff 1.6d: ketch_mwd (block, ihp-sg13g2); logs in build/signoff/ketch_mwd
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  placement    3 of 3 items passed, 24 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 46 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  parasitics   3 of 3 items passed, 122 s
   PASS  electrical   28 of 28 items passed, 127 s
   PASS  corners      15 of 15 items passed, 130 s
   PASS  slack        72 of 72 items passed, 136 s
   PASS  crossings    6 of 6 items passed, 148 s
   PASS  macros       11 of 11 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  exceptions   3 of 3 items passed, 243 s
   PASS  clocks       24 of 24 items passed, 244 s
   PASS  constrained  26 of 26 items passed, 244 s
   PASS  sdc          30 of 30 items passed, 268 s
   PASS  gatesim      24 of 24 items passed, 499 s
   PASS  rtl          6 of 6 items passed, 501 s
   PASS  power        4 of 4 items passed, 563 s
   PASS  routing      5 of 5 items passed, 711 s
   PASS  ir           2 of 2 items passed, 922 s
   PASS  mutants      2 of 2 items passed, 1069 s
   PASS  lvs          11 of 11 items passed, 1389 s
   PASS  drc          3 of 3 items passed, 2071 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ketch_mwd: 30 passed; not applicable: frozen, rebuilt, faults, record

Project checks
--------------

Each line is the verdict line of the check in the release run's log.

.. code-block:: text

   check-scan-partition    PASS 4 chains, 3666 flops shifted in order without a mismatch
   check-scan-top          PASS 21 chains, 21095 flops shifted in order without a mismatch
   check-lookup-trip       partition WORST partition_cycles=5, close_cycles=4; top WORST cycles=6, RESULT DONE
   check-reset-x           RESULT DONE (synthesized and final netlists)
   check-rate              RTL and netlist frame_cycles 20481 (bound 20531), RESULT PASS
   flat-timing             PASS two modes at two corners (func +0.826 ns setup, +0.080 ns hold)
   flat-timing-capture     PASS capture mode at two corners (+10.187 ns setup, +0.080 ns hold)
   check-handoff-sdc       PASS 12 runs: every figure within 5 ps
   check-spares            spare cells: passed (199.1 um of 225, 343.0 um of 350)
   correlation             top: 20 worst setup endpoints +0.007 to -0.015 ns; partition -0.017 to -0.078 ns
   check-idle-gates        PASS line buffer gate and SRAM enables off with no pixel in flight (idle run)
   measure                 clock trees: every target passed at slow and fast at both levels;
                           idle_ratio: PASS, idle standard-cell power 7.22% of the sustained run's (limit 15%);
                           power_classes: sign-off power of the sustained run 89.6047 mW, each mwd_partition counted at 5.731 mW
   check-grid-selftest     GRID SELF-TEST PASS
   check-grid              GRID PASS: VDD 13.50 mV, VSS 14.41 mV; wire 60.8%, via 30.3% of the 70% share
   check-grid-partition    GRID PASS
   check-liberty           PASS for four views (top 12.0 ps, partition 2.3 ps), at slow, typ, fast
   check-antenna-margin    antenna_margin mwd_partition: PASS (169.66), ketch_mwd: PASS (169.95)
   check-dangling          PASS no dangling branch (both levels)
   check-hold-buffers      PASS hold buffers: 152 against at most 300 (scan shift 56, SRAM pins 7, functional 89)
   wide-rtl, wide-netlist  RESULT PASS: 0 stall cycles in each case; wide_text busiest bank 1.069 x the mean

``make handoff`` wrote 29 files for the top and 28 for the partition under
``build/handoff/<level>/``, each with its manifest naming release 1.3.

Against release 1.2
-------------------

==================================  =====================  =====================
figure                              87fe6a7 (release 1.2)  57b07a3 (release 1.3)
==================================  =====================  =====================
top setup / hold, sign-off          +0.400 / +0.081 ns     +0.826 / +0.082 ns
partition setup / hold              +1.299 / +0.109 ns     +1.259 / +0.109 ns
capture, top setup / hold           +10.477 / +0.087 ns    +10.335 / +0.082 ns
flat func setup / hold              +0.342 / +0.059 ns     +0.826 / +0.080 ns
top port skew (func)                0.224 ns               0.209 ns
20 worst top endpoints, flow gap    +0.007 to -0.226 ns    +0.007 to -0.015 ns
partition hold buffers              511                    152
top hold buffers                    1,152                  1,528
idle ratio                          10.05%                 7.22%
sign-off power, sustained           105.19 mW              89.60 mW
grid drop VDD / VSS                 13.18 / 14.44 mV       13.50 / 14.41 mV
worst antenna ratio, part / top     168.8 / 169.87         169.66 / 169.95
farthest register from a spare      199.1 / 325.0 um       199.1 / 343.0 um
routed cells, top / partition       39,916 / 17,396        40,347 / 17,034
==================================  =====================  =====================

Release 1.2's sign-off power counted each partition at 9.652 mW from a run
on release 1.1's workload; on release 1.2's workload that partition layout
reads 5.94 mW, about 90.3 mW for the whole, against release 1.3's 89.60 mW.
The top's hold buffers rose, none of them between the two clocks (9 in
release 1.2); the cause was not found and is listed in the README.

Continuous integration
----------------------

``.ci/run`` in a clean clone of b5f3a94 with an empty HOME passed in
602 seconds. Of that, the top's ``signoff run --only
lock,design,bench,coverage,mutants`` took 334 seconds to its mutation
check (bench 21 s, coverage 25 s, with the 424,643-cycle ``full_rate`` run
among the twelve) and the partition's 132 seconds.
