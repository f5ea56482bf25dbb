Whole sign-off of both levels at f089e94
========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
f089e94 with an empty build folder, on four threads. It rebuilt both levels
from the RTL to GDS, the ECO stage included, ran a whole sign-off run of the
partition and then of the top, and then the project's own checks. Both
levels ended in SIGNOFF PASS. The sign-off runs took 13 and 36 minutes
(DRC alone 34 minutes at the top), and the figures they wrote are in
``runs/signoff.csv``, which ``signoff run --record`` generates.

The clone lay outside the project's folder, so the ``lock`` check had no
locked limits to compare and reported N/A. In the project's own checkout
the lock check passes (``make ci`` and ``--early`` runs). We therefore
read this as a pass of every check that a clean rebuild can run, and the
lock as passed by the checkout.

Partition
---------

.. code-block:: text

   signoff 1.6d: mwd_partition (block, ihp-sg13g2); logs in build/signoff/mwd_partition
   N/A   lock         (its reason names a folder outside this repository: the clone had no locked limits beside it)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  placement    3 of 3 items passed, 10 s
   PASS  structure    6 of 6 items passed, 12 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  antenna      1 of 1 items passed, 27 s
   PASS  crossings    2 of 2 items passed, 39 s
   PASS  bench        15 of 15 items passed, 42 s
   PASS  parasitics   3 of 3 items passed, 44 s
   PASS  macros       7 of 7 items passed, 44 s
   PASS  corners      12 of 12 items passed, 46 s
   PASS  electrical   19 of 19 items passed, 47 s
   PASS  slack        42 of 42 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  constrained  19 of 19 items passed, 96 s
   PASS  exceptions   3 of 3 items passed, 96 s
   PASS  clocks       10 of 10 items passed, 96 s
   PASS  sdc          20 of 20 items passed, 96 s
   PASS  rtl          6 of 6 items passed, 139 s
   PASS  routing      5 of 5 items passed, 263 s
   PASS  power        3 of 3 items passed, 621 s
   PASS  lvs          10 of 10 items passed, 639 s
   PASS  ir           2 of 2 items passed, 696 s
   PASS  mutants      2 of 2 items passed, 720 s
   PASS  gatesim      24 of 24 items passed, 727 s
   PASS  drc          3 of 3 items passed, 786 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=20481 bench_sustained_start_ns=1.7516e+05 bench_sustained_end_ns=3.4582e+05 bench_idle_start_ns=61281 bench_idle_end_ns=2.28e+05 synth_cells=13082 die_area_um2=9.9372e+05 core_area_um2=9.7441e+05 cell_area_um2=3.9022e+05 wire_length_um=1.1281e+06 power_mw=9.5243 period_ns=8.333 setup_slack_ns=1.0037 hold_slack_ns=0.06462 timed_endpoints=23702 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS mwd_partition: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

Top
---

.. code-block:: text

   signoff 1.6d: ketch_mwd (block, ihp-sg13g2); logs in build/signoff/ketch_mwd
   N/A   lock         (its reason names a folder outside this repository: the clone had no locked limits beside it)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  placement    3 of 3 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 85 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  electrical   19 of 19 items passed, 137 s
   PASS  crossings    4 of 4 items passed, 138 s
   PASS  corners      12 of 12 items passed, 141 s
   PASS  slack        48 of 48 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  macros       11 of 11 items passed, 170 s
   PASS  exceptions   3 of 3 items passed, 241 s
   PASS  clocks       16 of 16 items passed, 242 s
   PASS  constrained  19 of 19 items passed, 242 s
   PASS  sdc          21 of 21 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  rtl          6 of 6 items passed, 513 s
   PASS  gatesim      24 of 24 items passed, 544 s
   PASS  power        4 of 4 items passed, 701 s
   PASS  routing      5 of 5 items passed, 851 s
   PASS  ir           2 of 2 items passed, 915 s
   PASS  mutants      2 of 2 items passed, 1054 s
   PASS  lvs          11 of 11 items passed, 1350 s
   PASS  drc          3 of 3 items passed, 2047 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=20481 bench_sustained_start_ns=1.7516e+05 bench_sustained_end_ns=3.4582e+05 bench_idle_start_ns=61281 bench_idle_end_ns=2.28e+05 synth_cells=31113 die_area_um2=7.4953e+06 core_area_um2=7.2596e+06 cell_area_um2=7.3117e+05 wire_length_um=3.4229e+06 power_mw=108.52 period_ns=8.333 setup_slack_ns=0.42596 hold_slack_ns=0.052965 timed_endpoints=40686 exceptions=6 excepted_endpoints=8 max_delays_ns=2
   SIGNOFF PASS ketch_mwd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Project checks on the same build
--------------------------------

=====================================  ==================================================================
check                                  result
=====================================  ==================================================================
scan shift (``check-scan-*``)          PASS: partition 4 chains, 3,666 flops; top 21 chains, 21,095 flops,
                                       every cell in order
lookup round trip                      PASS: 5 cycles in the partition, 6 on the final top for every
                                       partition and lane (bound 8)
reset from an unknown state            PASS: 2,514 cycles checked on the synthesized and final top, no
                                       unknown control output
flat timing (sign-off's extraction)    PASS: func slow +0.254 / +0.178 ns, func fast +1.695 / +0.065 ns,
                                       shift slow +16.450 / +0.124 ns, shift fast +21.059 / +0.046 ns
                                       (setup / hold)
idle ratio                             PASS: 13.38% (9.477 mW idle, 70.819 mW sustained; top's own
                                       cells 15.86%, partition 10.12%)
utilization and channels               PASS: partition 59.8% of its rows, channels 39.60 um
clock tree, slow corner                top ``clk`` flops 2.416 ns mean, 0.308 ns skew; partition pins
                                       0.709 ns; ``clk_ctl`` flops 0.854 ns
flat grid, 1.25 x sustained power      PASS: VDD 14.563 mV, VSS 17.402 mV (limit 24); Metal1 69.2% and
                                       TopVia2 33.3% of the 70% share
=====================================  ==================================================================

What changed on the way
-----------------------

The whole run of fd1c11d had missed setup at the top by 0.052 ns on
``u_part0/insert_drop[1]`` to ``u_counters.insert_drop_count[2]``. The
partition's smallest port buffer drove that net across the die (0.15 pF,
0.95 ns of slew), and the flow read +0.43 ns on the same path. The
partition's outputs now get ``sg13g2_buf_4`` port buffers, and the ECO's
setup repair keeps 0.6 ns in hand. Sign-off's setup slack at the top rose
to +0.426 ns, and the partition's fell from +1.227 to +1.004 ns, with 318
more cells. The same run of fd1c11d ended in the top's DRC when the machine
ran out of memory, with two other whole runs beside it, so one whole run at
a time is the rule from here on.
