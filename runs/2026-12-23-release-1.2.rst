Release 1.2: whole sign-off of the partition, release 1.1's top and the changed top at 87fe6a7
==============================================================================================

``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` ran once
in a clean clone of commit 87fe6a7 with an empty build folder, on four
threads, beside the locked limits, so that ``lock`` was judged. They
rebuilt the partition and release 1.1's top from the RTL to GDS, made the
patched copy, the synthesis of the changed RTL and the changed top, ran a
whole sign-off run of the partition, of release 1.1's top and of the
changed top, then the project's checks of both tops, the full-width cases
and the changed top's pictures. It began at 18:44 UTC; sign-off had ended
by 20:17 (partition 7 minutes, each top about 45, DRC 38 minutes a top),
the project's checks at 21:56, and ``make handoff`` at 21:56. Both
commands exited with 0 and no step was run again. ``runs/signoff.csv`` is
the file that ``signoff run --record`` wrote there. It differs from
release 1.1's only by the changed top's 24 figures, since the partition's
and release 1.1's top's figures came out the same.

Release 1.1's databases were rebuilt identically: the final DEFs and
netlists of the partition and of release 1.1's top equal those of release
1.1's run (DEF digests ``ef7f4b5d`` and ``043e8658``), and their GDS files
differ only in the date fields of their library and structure records.
The changed top's final DEF is ``240920a3`` and equals the one made in the
working copy before the release.

``make check-antenna-strict-margin TOP=build/ketch_mwd_eco`` was run in the
working copy on that same layout (17 minutes): 1,421 gates marked at the
lowered limits, none above 180, the worst 169.9, as in release 1.1.

Changed top
-----------

.. code-block:: text

   signoff 1.6d: ketch_mwd_eco (block, ihp-sg13g2); logs in build/signoff/ketch_mwd_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
           note: cells inside mwd_partition are not counted
   PASS  bench        16 of 16 items passed, 29 s
   PASS  placement    3 of 3 items passed, 31 s
   PASS  structure    7 of 7 items passed, 35 s
           note: constant outputs that are listed: 8
           note: unread inputs that are listed: 36
   PASS  antenna      1 of 1 items passed, 70 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  parasitics   3 of 3 items passed, 136 s
   PASS  electrical   28 of 28 items passed, 142 s
   PASS  corners      15 of 15 items passed, 146 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        72 of 72 items passed, 153 s
           note: timed by the project's Liberty views as given, not flat: mwd_partition
   PASS  crossings    6 of 6 items passed, 176 s
           note: declared related, and left to timing where the SDC times them together: clk, clk_ctl
           note: mode shift only shifts scan chains, and was not searched
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 191 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 16 more
   PASS  macros       11 of 11 items passed, 230 s
   PASS  exceptions   3 of 3 items passed, 302 s
   PASS  clocks       24 of 24 items passed, 312 s
   PASS  constrained  26 of 26 items passed, 312 s
   PASS  sdc          30 of 30 items passed, 317 s
   PASS  frozen       10 of 10 items passed, 379 s
   PASS  coverage     3 of 3 items passed, 383 s
   PASS  rtl          6 of 6 items passed, 390 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 16 more
   PASS  gatesim      24 of 24 items passed, 401 s
   PASS  power        4 of 4 items passed, 649 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 175155 to 345815 ns of the run's 396472
           note: each mwd_partition counts with the 9.652 mW of its own run
   PASS  routing      5 of 5 items passed, 898 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  ir           2 of 2 items passed, 1086 s
           note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2; VSS over its 5 pin shapes on TopMetal2
   PASS  mutants      2 of 2 items passed, 1247 s
           note: all: set aside by rule, without proof, and redrawn: 16. Each changes only a RAM's idle pins, unused reads or order of words, or scan mod
   PASS  lvs          11 of 11 items passed, 1615 s
           note: black boxes, not checked inside: mwd_partition (passed in build/signoff/mwd_partition/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 2269 s
           note: black boxes, not checked inside: mwd_partition (passed in build/signoff/mwd_partition/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=20481 bench_sustained_start_ns=1.7516e+05 bench_sustained_end_ns=3.4582e+05 bench_wide_text_frame_cycles=92161 bench_wide_
   SIGNOFF PASS ketch_mwd_eco: 31 passed; not applicable: rebuilt, faults, record

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mwd_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ketch_mwd: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ketch_mwd_eco: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PARTIAL mwd_partition.u_part0 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.idle.u_part0 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.u_part1 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.idle.u_part1 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.u_part2 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.idle.u_part2 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.u_part3 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.idle.u_part3 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL ketch_mwd (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL ketch_mwd.idle (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL u_part1 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL u_part2 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL u_part3 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL ketch_mwd (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL ketch_mwd_tail (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.u_part0 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.idle.u_part0 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.u_part1 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.idle.u_part1 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.u_part2 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.idle.u_part2 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.u_part3 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.idle.u_part3 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL ketch_mwd_eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL ketch_mwd_eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.u_part0 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.u_part1 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.u_part2 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL mwd_partition.u_part3 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL ketch_mwd_eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL ketch_mwd_eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Project checks
--------------

Every project check of release 1.1's top passed as in release 1.1's run,
and every check of the changed top passed:

.. code-block:: text

   PASS 21 chains, 21095 flops shifted in order without a mismatch
   WORST cycles=6
   netlist: FIGURE frame_cycles 20481
   RTL: FIGURE frame_cycles 20481
   RESULT PASS
   PASS two modes at two corners: no negative setup or hold slack, every endpoint constrained but the 11 accepted kinds listed in the script
   PASS capture mode at two corners: no negative setup or hold slack, every endpoint constrained but the 11 accepted kinds listed in the script
   PASS 6 runs: every figure within 5 ps
   6431 registers, farthest 325.0 um (Manhattan) from its cluster's centre, limit 350.0 um
   cluster  x (um)     y (um)     spread (um)  registers  farthest (um)
   PASS ketch_mwd slow, clk registers within 0.4 ns of their mean: 0.235 ns at u_front_end.g_pair[2].u_column_hash.even_part[10]$_DFF_PP0_/CLK, mean 2.77
   PASS ketch_mwd slow, clk_ctl registers within 0.4 ns of their mean: 0.062 ns at u_csr.csr_rdata[26]$_DFFE_PP0P_/CLK, mean 2.743
   PASS ketch_mwd slow, port registers within 0.2 ns of their clock's mean: 440 registers, 0.199 ns at u_front_end.u_pixel_in.head[2]$_DFFE_PP0P_/CLK
   PASS ketch_mwd slow, lane registers within 0.2 ns of clk's mean: 141 registers, -0.039 to +0.107 ns, latest u_crossbar.lane0_data[21]$_DFFE_PP0P_/CLK
   PASS ketch_mwd slow, clk_ctl registers within clk's spread: 2.681 to 2.779 ns within 2.629 to 3.011
   PASS ketch_mwd slow, clk_ctl mean within 0.2 ns of clk's: -0.033 ns (2.743 against 2.775)
   PASS ketch_mwd slow, SRAMs at most 0.2 ns ahead of clk's mean: 0.141 ns ahead at u_front_end.u_line_buffer.g_sram[7].u_sram.u_macro/A_CLK
   PASS ketch_mwd slow, partition clock pins within 0.15 ns of the latest: 0.112 ns at u_part0/clk behind u_part1/clk
   PASS ketch_mwd fast, clk registers within 0.4 ns of their mean: 0.083 ns at spare_0_flop_0/CLK, mean 1.161
   PASS ketch_mwd fast, clk_ctl registers within 0.4 ns of their mean: 0.028 ns at u_csr.csr_rdata[26]$_DFFE_PP0P_/CLK, mean 1.156
   PASS ketch_mwd fast, port registers within 0.2 ns of their clock's mean: 440 registers, 0.081 ns at u_front_end.u_pixel_in.head[2]$_DFFE_PP0P_/CLK
   PASS ketch_mwd fast, lane registers within 0.2 ns of clk's mean: 141 registers, -0.003 to +0.063 ns, latest u_crossbar.lane1_data[22]$_DFFE_PP0P_/CLK
   PASS ketch_mwd fast, clk_ctl registers within clk's spread: 1.128 to 1.179 ns within 1.083 to 1.245
   PASS ketch_mwd fast, clk_ctl mean within 0.2 ns of clk's: -0.005 ns (1.156 against 1.161)
   PASS ketch_mwd fast, SRAMs at most 0.2 ns ahead of clk's mean: 0.058 ns ahead at u_front_end.u_line_buffer.g_sram[7].u_sram.u_macro/A_CLK
   PASS ketch_mwd fast, partition clock pins within 0.15 ns of the latest: 0.044 ns at u_part0/clk behind u_part3/clk
   idle_ratio: PASS, idle standard-cell power 10.05% of the sustained run's (limit 15%)
   GRID PASS
   GRID PASS
   PASS every port arc of the view within 30 ps of flat timing, at slow, typ, fast
   PASS every port arc of the view within 30 ps of flat timing, at slow, typ, fast
   antenna_margin ketch_mwd: PASS
   busiest bank 0: 6267 lookups, 1.069 x the mean of 5860.6; target at most 1.5 x
   RESULT PASS
   busiest bank 0: 6267 lookups, 1.069 x the mean of 5860.6; target at most 1.5 x
   RESULT PASS

Not run in the release run: the strict antenna deck on the changed top
(run in the working copy, above), the full-width cases on release 1.1's
RTL (``make eco-wide-before``, an expected miss, run in the working copy:
623 stall cycles and 2.596 times the mean in ``wide_text``), and the
mutant proofs.
