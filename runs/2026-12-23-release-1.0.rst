Release 1.0: whole sign-off of both levels at 9d8a609
=====================================================

``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` ran in a
clean clone of commit 9d8a609 with an empty build folder, on four threads.
They rebuilt both levels from the RTL to GDS, ran a whole sign-off run of
the partition and then of the top, then the project's own checks, and
wrote the hand-off views. Both levels ended in SIGNOFF PASS and every
project check passed. It began at 02:42 UTC and ended at 04:19 with the hand-off. The
sign-off runs took 10 and 36 minutes (DRC alone 35 minutes at the top), and
most of the project's checks went to the 14 power runs of the idle ratio and
the flat grid. ``runs/signoff.csv`` is the file that
``signoff run --record`` wrote there.

The clone lay outside the project's folder, so the ``lock`` check had no
locked limits to compare and reported N/A. In the project's checkout the
lock check passes at both levels (``signoff run ... --only lock``), with the
die area goals that the outline of the RTL freeze now sets.

The strict antenna check (``make check-antenna-strict``) ran in the same
clone on the top's final GDS, started as soon as the GDS existed. Its first
run lost its report, because the deck takes a relative report path from the
layout's folder; with the fix of commit 839dcf2 copied into the clone it ran
again in 18 minutes and passed with no marker.

Partition
---------

.. code-block:: text

   signoff 1.6d: mwd_partition (block, ihp-sg13g2); logs in build/signoff/mwd_partition
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         (its reason names a folder outside this repository: the clone had no locked limits beside it)
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  placement    3 of 3 items passed, 10 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  grid         7 of 7 items passed, 23 s
   PASS  antenna      1 of 1 items passed, 23 s
   PASS  bench        15 of 15 items passed, 38 s
   PASS  crossings    2 of 2 items passed, 40 s
   PASS  macros       7 of 7 items passed, 46 s
   PASS  parasitics   3 of 3 items passed, 47 s
   PASS  corners      12 of 12 items passed, 50 s
   PASS  electrical   19 of 19 items passed, 50 s
   PASS  slack        42 of 42 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  clocks       10 of 10 items passed, 92 s
   PASS  constrained  19 of 19 items passed, 92 s
   PASS  exceptions   3 of 3 items passed, 92 s
   PASS  sdc          20 of 20 items passed, 93 s
   PASS  rtl          6 of 6 items passed, 139 s
   PASS  routing      5 of 5 items passed, 245 s
   PASS  lvs          10 of 10 items passed, 402 s
   PASS  power        3 of 3 items passed, 478 s
   PASS  ir           2 of 2 items passed, 535 s
   PASS  drc          3 of 3 items passed, 566 s
   PASS  mutants      2 of 2 items passed, 574 s
   PASS  gatesim      24 of 24 items passed, 576 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=20481 bench_sustained_start_ns=1.7516e+05 bench_sustained_end_ns=3.4582e+05 bench_idle_start_ns=61281 bench_idle_end_ns=2.28e+05 synth_cells=13082 die_area_um2=9.9372e+05 core_area_um2=9.7441e+05 cell_area_um2=3.8693e+05 wire_length_um=1.1233e+06 power_mw=9.5814 period_ns=8.333 setup_slack_ns=1.3883 hold_slack_ns=0.09872 timed_endpoints=23702 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS mwd_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Top
---

.. code-block:: text

   signoff 1.6d: ketch_mwd (block, ihp-sg13g2); logs in build/signoff/ketch_mwd
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (its reason names a folder outside this repository: the clone had no locked limits beside it)
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 28 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  antenna      1 of 1 items passed, 81 s
   PASS  parasitics   3 of 3 items passed, 114 s
   PASS  electrical   19 of 19 items passed, 117 s
   PASS  crossings    4 of 4 items passed, 118 s
   PASS  corners      12 of 12 items passed, 118 s
   PASS  slack        48 of 48 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  macros       11 of 11 items passed, 153 s
   PASS  exceptions   3 of 3 items passed, 229 s
   PASS  clocks       16 of 16 items passed, 233 s
   PASS  constrained  19 of 19 items passed, 234 s
   PASS  sdc          21 of 21 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  gatesim      24 of 24 items passed, 555 s
   PASS  rtl          6 of 6 items passed, 555 s
   PASS  power        4 of 4 items passed, 777 s
   PASS  routing      5 of 5 items passed, 778 s
   PASS  ir           2 of 2 items passed, 1032 s
   PASS  mutants      2 of 2 items passed, 1140 s
   PASS  lvs          11 of 11 items passed, 1429 s
   PASS  drc          3 of 3 items passed, 2088 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=20481 bench_sustained_start_ns=1.7516e+05 bench_sustained_end_ns=3.4582e+05 bench_idle_start_ns=61281 bench_idle_end_ns=2.28e+05 synth_cells=30965 die_area_um2=7.4953e+06 core_area_um2=7.2596e+06 cell_area_um2=7.2149e+05 wire_length_um=3.4959e+06 power_mw=104.79 period_ns=8.333 setup_slack_ns=0.64951 hold_slack_ns=0.07754 timed_endpoints=40708 exceptions=6 excepted_endpoints=8 max_delays_ns=2
   SIGNOFF PASS ketch_mwd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Project checks
--------------

Each project check in ``make signoff`` passed; the last line of each:

.. code-block:: text

   check-scan-partition   PASS 4 chains, 3666 flops shifted in order without a mismatch
   check-scan-top         PASS 21 chains, 21095 flops shifted in order without a mismatch
   check-lookup-trip      WORST cycles=6, RESULT DONE (bound 8)
   check-reset-x          CYCLES checked=2514 valid=475 frame_ends=1 unknown=0, RESULT DONE
   check-rate             netlist and RTL frame_cycles 20481, bound 20531, RESULT PASS
   flat-timing            PASS two modes at two corners: no negative setup or hold slack
                          (flat +0.648 ns setup, +0.071 ns hold; the top with views +0.650, +0.078)
   correlation            DONE at both levels: top setup gap of the 20 worst at most +0.008 ns,
                          hold at most +0.006 ns; partition setup -0.057 to -0.086, hold at most +0.005
   check-idle-gates       PASS line buffer gate and SRAM enables off with no pixel in flight (idle run)
   measure                utilization 59.27% and channels 39.60 um, clock trees passed,
                          idle_ratio: PASS, idle standard-cell power 7.13% of the sustained run's (limit 15%)
   check-grid-selftest    GRID SELF-TEST PASS
   check-grid             GRID PASS: VDD 13.865 mV, VSS 15.062 mV; wire 66.0%, via 31.7% of the 70% share
   check-grid-partition   GRID PASS
   check-liberty          PASS every port arc of the view within 30 ps of flat timing, at slow, typ, fast
                          (largest 11.2 ps)
   check-antenna-strict   antenna_strict: PASS, 0 of 0 gates over the limit

``make handoff`` then wrote 13 files for the top and 13 for the partition
under ``build/handoff/<level>/``, each with its manifest. With commit
3b761cd copied into the clone it ran again and added the reports of the
project's checks on each level (clock trees, utilization and channels,
scan chains and shift, flat grid, and for the top the idle ratio): 19 files
for the top and 18 for the partition.

Before and after
----------------

==============================  ====================  ====================
figure                          f089e94 (release)     9d8a609 (release 1.0)
==============================  ====================  ====================
top setup / hold, sign-off      +0.426 / +0.053 ns    +0.650 / +0.078 ns
partition setup / hold          +1.004 / +0.065 ns    +1.388 / +0.099 ns
flat setup, top with views      +0.254, +0.426 ns     +0.648, +0.650 ns
``clk_ctl`` against ``clk``     1.65 ns early         0.07 ns late
hold buffers, between clocks    2,781, 1,770          1,348, 20
core reset depth, skew (slow)   3 to 24, 5.53 ns      5 to 5, 1.07 ns
idle ratio (top's own)          13.38% (15.86%)       7.13% (4.12%)
routed cells, top / partition   41,434 / 17,597       39,405 / 17,119
mutants top, partition (all)    27/30, 26/30          28/30, 27/30
==============================  ====================  ====================

The idle ratio of f089e94 counted ``u_part0`` four times; with each
partition's own activity it reads 13.81%.
