Release 1.4: whole sign-off of both levels at both grades, deff3e6
==================================================================

``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` ran once
in a clean clone of commit deff3e6 with an empty build folder, beside the
locked files, so that ``lock`` was judged. The run began at 06:52 UTC; the
sign-off runs of both grades took 4,360 s as two lanes of four threads,
and ``make signoff`` ended at 09:07. ``make handoff`` exited 0 (52 files
of the top). An earlier start of the same run at fff3118 was stopped when
the disk filled during the tops' sign-off; nothing of it is used here.

Result: **SIGNOFF PASS** at all four configurations, and every project
check passed except ``check-handoff-sdc`` at both grades, so ``make
signoff`` exited 2::

   make signoff: failed: check-handoff-sdc(120) check-handoff-sdc(133)

The hand-off SDC writer took a port budget to be one word and split the
partition's new budgets (``[expr {max($floor, 3.4)}]``), so the partition's
functional hand-off SDCs did not parse (``extra characters after
close-brace``). Commit 367e616 lets a budget be one bracketed expr;
``make check-handoff-sdc GRADE=133`` and ``GRADE=120`` then passed (12 runs
each within 5 ps) on a build of the same layout (final DEFs equal to the
release run's). ``make handoff`` was not run again after the fix, and no
whole ``make signoff`` passed at one commit.

The final DEFs equal those of the working build of bc0291c, on which
``make check-antenna-strict-margin`` passed: 0 of 1,303 gates over 180,
worst 169.9.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: mwd_partition (block, ihp-sg13g2); logs in build/signoff/grade_120/mwd_partition
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 10 s
   PASS  placement    3 of 3 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  macros       7 of 7 items passed, 140 s
   PASS  rtl          6 of 6 items passed, 175 s
   PASS  crossings    4 of 4 items passed, 176 s
   PASS  antenna      1 of 1 items passed, 194 s
   PASS  electrical   28 of 28 items passed, 208 s
   PASS  parasitics   3 of 3 items passed, 209 s
   PASS  corners      15 of 15 items passed, 209 s
   PASS  slack        63 of 63 items passed, 209 s
   PASS  routing      5 of 5 items passed, 232 s
   PASS  lvs          10 of 10 items passed, 412 s
   PASS  power        3 of 3 items passed, 517 s
   PASS  exceptions   3 of 3 items passed, 537 s
   PASS  clocks       15 of 15 items passed, 538 s
   PASS  constrained  26 of 26 items passed, 538 s
   PASS  sdc          29 of 29 items passed, 538 s
   PASS  bench        15 of 15 items passed, 553 s
   PASS  drc          3 of 3 items passed, 730 s
   PASS  ir           2 of 2 items passed, 755 s
   PASS  coverage     3 of 3 items passed, 848 s
   PASS  gatesim      24 of 24 items passed, 1176 s
   PASS  mutants      2 of 2 items passed, 1385 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mwd_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff 1.6d: ketch_mwd (block, ihp-sg13g2); logs in build/signoff/grade_120/ketch_mwd
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  placement    3 of 3 items passed, 23 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  crossings    6 of 6 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  bench        16 of 16 items passed, 202 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  electrical   28 of 28 items passed, 252 s
   PASS  corners      15 of 15 items passed, 254 s
   PASS  slack        72 of 72 items passed, 255 s
   PASS  macros       11 of 11 items passed, 261 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  rtl          6 of 6 items passed, 691 s
   PASS  exceptions   3 of 3 items passed, 834 s
   PASS  clocks       24 of 24 items passed, 840 s
   PASS  constrained  26 of 26 items passed, 840 s
   PASS  sdc          30 of 30 items passed, 848 s
   PASS  power        4 of 4 items passed, 854 s
   PASS  routing      5 of 5 items passed, 859 s
   PASS  ir           2 of 2 items passed, 1345 s
   PASS  lvs          11 of 11 items passed, 1944 s
   PASS  gatesim      24 of 24 items passed, 2048 s
   PASS  drc          3 of 3 items passed, 2466 s
   PASS  mutants      2 of 2 items passed, 2942 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ketch_mwd: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff 1.6d: mwd_partition_133 (block, ihp-sg13g2); logs in build/signoff/grade_133/mwd_partition
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 9 s
   PASS  placement    3 of 3 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  crossings    4 of 4 items passed, 168 s
   PASS  routing      5 of 5 items passed, 190 s
   PASS  lvs          10 of 10 items passed, 304 s
   PASS  rtl          6 of 6 items passed, 421 s
   PASS  macros       7 of 7 items passed, 453 s
   PASS  parasitics   3 of 3 items passed, 485 s
   PASS  corners      15 of 15 items passed, 486 s
   PASS  electrical   28 of 28 items passed, 486 s
   PASS  slack        63 of 63 items passed, 486 s
   PASS  coverage     3 of 3 items passed, 591 s
   PASS  bench        15 of 15 items passed, 595 s
   PASS  power        3 of 3 items passed, 606 s
   PASS  exceptions   3 of 3 items passed, 666 s
   PASS  constrained  26 of 26 items passed, 666 s
   PASS  clocks       15 of 15 items passed, 666 s
   PASS  sdc          29 of 29 items passed, 667 s
   PASS  antenna      1 of 1 items passed, 683 s
   PASS  drc          3 of 3 items passed, 801 s
   PASS  ir           2 of 2 items passed, 848 s
   PASS  gatesim      24 of 24 items passed, 1268 s
   PASS  mutants      2 of 2 items passed, 1425 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mwd_partition_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff 1.6d: ketch_mwd_133 (block, ihp-sg13g2); logs in build/signoff/grade_133/ketch_mwd
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  placement    3 of 3 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 97 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  crossings    6 of 6 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  parasitics   3 of 3 items passed, 574 s
   PASS  bench        16 of 16 items passed, 575 s
   PASS  electrical   28 of 28 items passed, 575 s
   PASS  corners      15 of 15 items passed, 576 s
   PASS  slack        72 of 72 items passed, 576 s
   PASS  coverage     3 of 3 items passed, 582 s
   PASS  macros       11 of 11 items passed, 582 s
   PASS  rtl          6 of 6 items passed, 635 s
   PASS  power        4 of 4 items passed, 709 s
   PASS  exceptions   3 of 3 items passed, 852 s
   PASS  constrained  26 of 26 items passed, 854 s
   PASS  clocks       24 of 24 items passed, 854 s
   PASS  sdc          30 of 30 items passed, 864 s
   PASS  lvs          11 of 11 items passed, 1376 s
   PASS  routing      5 of 5 items passed, 2120 s
   PASS  ir           2 of 2 items passed, 2216 s
   PASS  gatesim      24 of 24 items passed, 2267 s
   PASS  drc          3 of 3 items passed, 2333 s
   PASS  mutants      2 of 2 items passed, 2924 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ketch_mwd_133: 30 passed; not applicable: frozen, rebuilt, faults, record

Project checks
--------------

.. code-block:: text

   check-grades            PASS both grades' periods in their configurations
   check-scan-partition    PASS 4 chains, 3666 flops shifted in order without a mismatch
   check-scan-top          PASS 21 chains, 21095 flops shifted in order without a mismatch
   check-lookup-trip       RESULT DONE (RTL and final netlists)
   check-reset-x           RESULT DONE
   check-rate              RESULT PASS
   flat-timing-capture     PASS capture mode at two corners
   check-spares            spare cells: passed (both levels)
   measure-clock-tree      every target PASS at slow and fast, both levels
   check-antenna-margin    PASS, worst 169.93 (top), 168.91 (partition)
   check-dangling          PASS no dangling branch (both levels)
   check-hold-buffers      PASS 247 of 300 (partition), 1018 of 1528 (top: clk and clk_ctl 13, scan shift 42, SRAM pins 233, functional 730)
   flat-timing (120)       PASS, func +0.968 ns setup, +0.093 ns hold
   flat-timing (133)       PASS, func +0.260 ns setup, +0.093 ns hold
   check-liberty (both)    PASS every port arc of the view within 30 ps of flat timing
   measure-idle (120)      idle_ratio: PASS, 7.16% (4.34 of 60.57 mW)
   measure-idle (133)      idle_ratio: PASS, 7.16% (4.82 of 67.30 mW)
   check-grid (120)        VDD 12.665 mV, VSS 14.718 mV; wire 60.2%, via 30.0% (TopVia2) of the share
   check-grid (133)        VDD 14.071 mV, VSS 16.352 mV; wire 66.9%, via 33.3% (TopVia2) of the share
   check-handoff-sdc       FAIL at both grades (above)

``wide-rtl`` and ``wide-netlist`` ran in the same loop and passed. The
strict antenna deck was run on the equal build, not in this run. CI passed
on fff3118 (728 s, lock and design at all four configurations and
``--early`` at each grade); it was not run on the landing commit.
