Runs
====

Every implementation run that we keep a figure of has a row here, and every
run that decided something has a record of its own beside this file. Both
levels are routed to GDS and have been through whole sign-off runs.

Timing is that of the slow corner (1.08 V, 125 C) with 5% on-chip variation
and 0.25 ns of setup uncertainty, under ideal clocks. WNS, TNS and hold are
those of functional mode, in ns. Shift mode met setup and hold in every run
listed. Area is the standard-cell area in um2 and cells counts the placed
standard cells without the macros. Overflow is the density overflow at the
end of global placement. The RTL column gives the commit whose ``rtl/`` was
built, and the partition's ``RECORDS`` where a trial set it in a copy of the
RTL.

.. list-table::
   :header-rows: 1

   * - date
     - commit or RTL state
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - cells
   * - 2026-12-22
     - 2594f26, first flow
     - mwd_partition
     - placement
     - 0.000
     - 0.000
     - -0.501
     - 0.099
     - not routed
     - 365,364
     - 15,998
   * - 2026-12-22
     - 2594f26, first flow
     - ketch_mwd
     - placement
     - 0.000
     - 0.000
     - -0.554
     - 0.099
     - not routed
     - 747,678
     - 42,223
   * - 2026-12-22
     - 2594f26, RECORDS 12
     - mwd_partition
     - placement
     - 0.000
     - 0.000
     - -0.511
     - 0.099
     - not routed
     - 329,800
     - 13,761
   * - 2026-12-22
     - 2594f26, RECORDS 14
     - mwd_partition
     - placement
     - 0.000
     - 0.000
     - -0.502
     - 0.099
     - not routed
     - 345,110
     - 14,554
   * - 2026-12-22
     - 2594f26, RECORDS 15
     - mwd_partition
     - placement
     - 0.000
     - 0.000
     - -0.504
     - 0.099
     - not routed
     - 354,427
     - 15,200
   * - 2026-12-22
     - 2594f26, RECORDS 16
     - mwd_partition
     - placement
     - 0.000
     - 0.000
     - -0.511
     - 0.099
     - not routed
     - 361,621
     - 15,363
   * - 2026-12-22
     - 2594f26, RECORDS 20
     - mwd_partition
     - placement
     - 0.000
     - 0.000
     - -0.508
     - 0.099
     - not routed
     - 393,072
     - 16,999
   * - 2026-12-22
     - 2594f26, RECORDS 15, 57% rows
     - mwd_partition
     - placement
     - 0.000
     - 0.000
     - -0.498
     - 0.100
     - not routed
     - 355,593
     - 15,171
   * - 2026-12-22
     - 2594f26
     - ketch_mwd
     - placement
     - 0.000
     - 0.000
     - -0.493
     - 0.098
     - not routed
     - 679,729
     - 36,289
   * - 2026-12-22
     - 2594f26, RECORDS 15
     - ketch_mwd
     - placement
     - 0.000
     - 0.000
     - -0.510
     - 0.099
     - not routed
     - 680,191
     - 36,364
   * - 2026-12-22
     - 2594f26, RECORDS 15, 57% rows
     - ketch_mwd
     - placement
     - 0.000
     - 0.000
     - -0.367
     - 0.099
     - not routed
     - 675,525
     - 36,252
   * - 2026-12-22
     - b7faebf with a changed ``mwd_pixel_in.v``
     - ketch_mwd
     - placement
     - 0.000
     - 0.000
     - -0.412
     - 0.100
     - not routed
     - 681,510
     - 36,827
   * - 2026-12-22
     - 81ca59b, flow of the partition route
     - mwd_partition
     - final (routed, GDS)
     - 0.000
     - 0.000
     - +0.032 (sign-off)
     - 0 (detailed route)
     - 0
     - 388,487
     - 17,467
   * - 2026-12-22
     - 2c1cb85, ``make signoff``
     - mwd_partition
     - final, whole sign-off
     - +1.227 (sign-off)
     - 0.000
     - +0.048 (sign-off)
     - 0 (detailed route)
     - 0
     - 388,140
     - not kept
   * - 2026-12-22
     - 2c1cb85, ``make signoff``
     - ketch_mwd
     - final, whole sign-off
     - +0.252 (sign-off)
     - 0.000
     - +0.015 (sign-off)
     - 0 (detailed route)
     - 0
     - 722,520
     - not kept
   * - 2026-12-22
     - 6662b9d, ``make signoff``
     - ketch_mwd
     - final, whole sign-off
     - +0.258 (sign-off)
     - 0.000
     - +0.035 (sign-off)
     - 0 (detailed route)
     - 0
     - 729,900
     - not kept
   * - 2026-12-22
     - fd1c11d, ``make signoff``
     - ketch_mwd
     - final, whole sign-off ended by lack of memory in DRC
     - -0.052 (sign-off)
     - -0.065
     - +0.044 (flow, fast)
     - 0 (detailed route)
     - 0
     - 729,385
     - 41,123
   * - 2026-12-22
     - f089e94, ``make signoff``
     - mwd_partition
     - final, SIGNOFF PASS
     - +1.004 (sign-off)
     - 0.000
     - +0.065 (sign-off)
     - 0 (detailed route)
     - 0
     - 390,216
     - 17,597
   * - 2026-12-22
     - f089e94, ``make signoff``
     - ketch_mwd
     - final, SIGNOFF PASS
     - +0.426 (sign-off)
     - 0.000
     - +0.053 (sign-off)
     - 0 (detailed route)
     - 0
     - 731,169
     - 41,434

   * - 2026-12-23
     - 3e474b8, ``make signoff``
     - mwd_partition
     - final, SIGNOFF PASS
     - +1.388 (sign-off)
     - 0.000
     - +0.099 (sign-off)
     - 0 (detailed route)
     - 0
     - 386,928
     - 17,119
   * - 2026-12-23
     - 3e474b8, ``make signoff``
     - ketch_mwd
     - final, SIGNOFF PASS
     - +0.751 (sign-off)
     - 0.000
     - +0.099 (sign-off)
     - 0 (detailed route)
     - 0
     - 716,448
     - 39,356
   * - 2026-12-23
     - 9d8a609, release 1.0
     - mwd_partition
     - final, SIGNOFF PASS
     - +1.388 (sign-off)
     - 0.000
     - +0.099 (sign-off)
     - 0 (detailed route)
     - 0
     - 386,928
     - 17,119
   * - 2026-12-23
     - 9d8a609, release 1.0
     - ketch_mwd
     - final, SIGNOFF PASS
     - +0.650 (sign-off)
     - 0.000
     - +0.078 (sign-off)
     - 0 (detailed route)
     - 0
     - 721,494
     - 39,405
   * - 2026-12-23
     - 730de0a, release 1.1
     - mwd_partition
     - final, SIGNOFF PASS
     - +1.299 (sign-off)
     - 0.000
     - +0.109 (sign-off)
     - 0 (detailed route)
     - 0
     - 391,384
     - 17,396
   * - 2026-12-23
     - 730de0a, release 1.1
     - ketch_mwd
     - final, SIGNOFF PASS
     - +0.400 (sign-off)
     - 0.000
     - +0.081 (sign-off)
     - 0 (detailed route)
     - 0
     - 721,970
     - 39,916
   * - 2026-12-23
     - 87fe6a7, release 1.2
     - mwd_partition
     - final, SIGNOFF PASS
     - +1.299 (sign-off)
     - 0.000
     - +0.109 (sign-off)
     - 0 (detailed route)
     - 0
     - 391,384
     - 17,396
   * - 2026-12-23
     - 87fe6a7, release 1.2
     - ketch_mwd
     - final, SIGNOFF PASS
     - +0.400 (sign-off)
     - 0.000
     - +0.081 (sign-off)
     - 0 (detailed route)
     - 0
     - 721,972
     - 39,916
   * - 2026-12-23
     - 87fe6a7, release 1.2
     - ketch_mwd, changed top
     - metal-only change, SIGNOFF PASS
     - +0.400 (sign-off)
     - 0.000
     - +0.081 (sign-off)
     - 0 (detailed route)
     - 0
     - 721,972
     - 39,916
   * - 2026-12-23
     - fb250b6, pins from the pin files
     - mwd_partition
     - abstract, final DEF equal to release 1.1's (timing at placement)
     - 0.000
     - 0.000
     - -0.501
     - 0.099
     - 0 (detailed route)
     - 358,502
     - 15,388
   * - 2026-12-23
     - fb250b6, pins from the pin files
     - ketch_mwd
     - placement
     - 0.000
     - 0.000
     - -0.523
     - 0.099
     - not routed
     - 684,437
     - 36,003
   * - 2026-12-23
     - 730de0a with release 1.2's change as a diff and an edit file
     - ketch_mwd, changed top
     - metal-only change replayed, ``frozen`` and ``equiv`` pass
     - +0.318 (flow)
     - 0.000
     - +0.084 (flow, fast)
     - not placed again
     - 0 on changed nets
     - 721,972
     - 39,916
   * - 2026-12-23
     - 3411896, hold repair of the clock stage on global routes
     - mwd_partition
     - final, whole sign-off, every check passed but ``record`` (power)
     - +1.144 (sign-off)
     - 0.000
     - +0.106 (sign-off)
     - 0 (detailed route)
     - 0
     - 388,632
     - 17,044
   * - 2026-12-24
     - 65be2aa, spare flops behind clock gates
     - mwd_partition
     - final, power runs
     - +1.177 (flow)
     - 0.000
     - +0.105 (flow)
     - 0.099
     - 0 (detailed route)
     - 388,969
     - 17,091
   * - 2026-12-24
     - 65be2aa, spare flops behind clock gates
     - ketch_mwd
     - final, power runs
     - +0.687 (flow)
     - 0.000
     - +0.110 (flow)
     - 0.099
     - 0 (detailed route)
     - 733,767
     - 40,987
   * - 2026-12-24
     - 57b07a3, release 1.3
     - mwd_partition
     - final, SIGNOFF PASS
     - +1.259 (sign-off)
     - 0.000
     - +0.109 (sign-off)
     - 0.099
     - 0 (detailed route)
     - 388,520
     - 17,034
   * - 2026-12-24
     - 57b07a3, release 1.3
     - ketch_mwd
     - final, SIGNOFF PASS
     - +0.826 (sign-off)
     - 0.000
     - +0.082 (sign-off)
     - 0.099
     - 0 (detailed route)
     - 728,390
     - 40,347
   * - 2026-12-24
     - f103c45, release 1.3's flow at 7.5 ns
     - mwd_partition
     - final
     - +0.671 (flow)
     - 0.000
     - +0.101 (flow)
     - not kept
     - 0 (detailed route)
     - 391,045
     - 17,116
   * - 2026-12-24
     - f103c45, release 1.3's flow at 7.5 ns
     - ketch_mwd
     - final
     - +0.030 (flow)
     - 0.000
     - +0.087 (flow)
     - 0.099
     - 0 (detailed route)
     - 722,255
     - 40,014
   * - 2026-12-24
     - 524d808, SRAM lead 0.3 ns, partition budgets
     - mwd_partition
     - final, sign-off at both grades
     - +0.748 (sign-off, 7.5 ns)
     - 0.000
     - +0.105 (sign-off)
     - 0.098
     - 0 (detailed route)
     - 387,146
     - 17,317
   * - 2026-12-24
     - 524d808, SRAM lead 0.3 ns, partition budgets
     - ketch_mwd
     - final
     - +0.196 (flow, 7.5 ns)
     - 0.000
     - +0.090 (flow)
     - 0.099
     - 0 (detailed route)
     - 722,164
     - 40,072
   * - 2026-12-24
     - 2eb8dc0, ECO hold margin 0.065 ns
     - mwd_partition
     - final, sign-off timing at both grades
     - +0.673 (sign-off, 7.5 ns)
     - 0.000
     - +0.116 (sign-off)
     - 0.098
     - 0 (detailed route)
     - 387,866
     - 17,414
   * - 2026-12-24
     - 2eb8dc0, ECO hold margin 0.065 ns
     - ketch_mwd
     - final, sign-off timing at both grades
     - +0.260 (sign-off, 7.5 ns)
     - 0.000
     - +0.096 (sign-off)
     - 0.099
     - 0 (detailed route)
     - 720,701
     - 39,384
   * - 2026-12-24
     - 0ff42e2, one leaf clock gate for each enable
     - mwd_partition
     - final, whole sign-off at 7.5 ns, timing at 8.333 ns
     - +0.459 (sign-off, 7.5 ns)
     - 0.000
     - +0.108 (sign-off)
     - 0.098
     - 0 (detailed route)
     - 368,519
     - 16,603
   * - 2026-12-24
     - f593cb2, partition hold floor of 0.12 ns
     - mwd_partition
     - final, whole sign-off at 7.5 ns, timing at 8.333 ns
     - +0.459 (sign-off, 7.5 ns)
     - 0.000
     - +0.118 (sign-off)
     - 0.098
     - 0 (detailed route)
     - 368,635
     - 16,619
   * - 2026-12-24
     - 0ff42e2, no ``buf_16`` in the partition's tree (trial)
     - mwd_partition
     - final
     - +0.410 (flow, 7.5 ns)
     - 0.000
     - +0.115 (flow)
     - 0.098
     - 0 (detailed route)
     - 367,195
     - 16,652
   * - 2026-12-24
     - trial: synthesis' leaf gates merged, delay cells for hold
     - ketch_mwd
     - final, sign-off timing at 7.5 ns
     - +0.073 (sign-off, 7.5 ns)
     - 0.000
     - +0.096 (sign-off)
     - not read
     - not read
     - not read
     - not read
   * - 2026-12-24
     - trial: line-buffer SRAM lead from the capture register
     - ketch_mwd
     - final, sign-off timing at 7.5 ns
     - +0.218 (sign-off, 7.5 ns)
     - 0.000
     - +0.084 (sign-off)
     - not read
     - not read
     - not read
     - not read
   * - 2026-12-24
     - trial: top hold floor of 0.1 ns
     - ketch_mwd
     - final, sign-off timing at 7.5 ns
     - +0.218 (sign-off, 7.5 ns)
     - 0.000
     - +0.097 (sign-off)
     - not read
     - not read
     - not read
     - not read
   * - 2026-12-24
     - deff3e6, release 1.4, clock power measured
     - mwd_partition
     - final, SIGNOFF PASS at both grades, power runs
     - +0.673 (sign-off, 7.5 ns)
     - 0.000
     - +0.116 (sign-off)
     - 0.098
     - 0 (detailed route)
     - 387,866
     - 17,414
   * - 2026-12-24
     - deff3e6, release 1.4, clock power measured
     - ketch_mwd
     - final, SIGNOFF PASS at both grades, power runs
     - +0.260 (sign-off, 7.5 ns)
     - 0.000
     - +0.094 (sign-off)
     - 0.099
     - 0 (detailed route)
     - 720,714
     - 39,385
   * - 2026-12-24
     - 713fba7, release 1.5 run (failed: top equivalence)
     - mwd_partition
     - final, SIGNOFF PASS at both grades
     - +0.511 (sign-off, 7.5 ns)
     - 0.000
     - +0.119 (sign-off)
     - not read
     - 0 (sign-off's router count)
     - 369,105
     - 16,473
   * - 2026-12-24
     - 713fba7, release 1.5 run (failed: top equivalence)
     - ketch_mwd
     - final, SIGNOFF FAIL at both grades (equiv, rtl, structure)
     - +0.141 (sign-off, 7.5 ns)
     - 0.000
     - +0.113 (sign-off)
     - not read
     - 0 (sign-off's router count)
     - 678,464
     - 33,156
   * - 2026-12-25
     - 7622269, release 1.6 run (measure-clock-tree failed)
     - mwd_partition
     - final, SIGNOFF PASS at both grades
     - +0.753 (sign-off, 7.5 ns)
     - 0.000
     - +0.118 (sign-off)
     - not read
     - 0 (sign-off's router count)
     - 368,947
     - 16,506
   * - 2026-12-25
     - 7622269, release 1.6 run (measure-clock-tree failed)
     - ketch_mwd
     - final, SIGNOFF PASS at both grades
     - +0.229 (sign-off, 7.5 ns)
     - 0.000
     - +0.117 (sign-off)
     - not read
     - 0 (sign-off's router count)
     - 675,697
     - 32,743
   * - 2026-12-25
     - a0781e4's flow while written, clock trim build 1
     - ketch_mwd
     - final; clock targets: g_sram[4] 0.239 ns ahead at slow
     - +0.147 (flow, 7.5 ns)
     - 0.000
     - +0.120 (flow, fast)
     - not read
     - 0 (router)
     - not kept
     - not kept
   * - 2026-12-25
     - a0781e4's flow while written, clock trim build 2
     - ketch_mwd
     - final; as build 1
     - +0.147 (flow, 7.5 ns)
     - 0.000
     - +0.120 (flow, fast)
     - not read
     - 0 (router)
     - not kept
     - not kept
   * - 2026-12-25
     - a0781e4's flow while written, clock trim build 3
     - ketch_mwd
     - final; clock targets: clk_ctl 3 ps before clk at fast
     - +0.147 (flow, 7.5 ns)
     - 0.000
     - +0.120 (flow, fast)
     - not read
     - 0 (router)
     - not kept
     - not kept
   * - 2026-12-25
     - a0781e4's flow while written, clock trim build 4
     - ketch_mwd
     - final; every clock target met
     - +0.147 (flow, 7.5 ns)
     - 0.000
     - +0.120 (flow, fast)
     - not read
     - 0 (router)
     - 674,520
     - 32,591
   * - 2026-12-25
     - a0781e4, release 1.7 run
     - mwd_partition
     - final, SIGNOFF PASS at both grades
     - +0.753 (sign-off, 7.5 ns)
     - 0.000
     - +0.118 (sign-off)
     - not read
     - 0 (sign-off's router count)
     - 368,947
     - 16,506
   * - 2026-12-25
     - a0781e4, release 1.7 run
     - ketch_mwd
     - final, SIGNOFF PASS at both grades
     - +0.152 (sign-off, 7.5 ns)
     - 0.000
     - +0.117 (sign-off)
     - not read
     - 0 (sign-off's router count)
     - 674,520
     - 32,591

The first two rows are the flow as it was set up on stubs. All later rows
share ties among neighbouring SRAM pins, take the synthesis buffers out
before placement and leave out the buffering against crosstalk, and the top
rows also hold the lane registers to the middle of the spine and the
partition inputs to their budget. "57% rows" is a trial of the partition
floorplan at 56.8% utilization in place of 52%.

The rows from 2c1cb85 on are whole ``make signoff`` runs in a clean clone
(3e474b8 with the RTL of f089e94 and the flow that is timed as sign-off
times it),
with WNS and hold as sign-off gives them over every mode and corner, and
area as its cell area. Their build folders were not kept, so the cell counts
of the first three are missing. ``runs/signoff.csv`` holds the figures that
``signoff run --record`` wrote in the release 1.2 run of 87fe6a7, for the
partition, release 1.1's top and the changed top. The release 1.2 rows of
the partition and of release 1.1's top are the same layouts as release
1.1's, rebuilt. The
cells of the release 1.1 rows include the spare cells (169 and 429). The DRC column counts the router's markers;
sign-off's DRC passed in every run in which it ended.

The top rows marked "trial" on 2026-12-24 are builds of release 1.5's
changes before they were committed, timed by sign-off's ``slack`` check of
the 133.33 MHz configuration alone. Their overflow, DRC markers, area and
cells were not read.

Records
-------

* ``2026-12-22-partition-first-placement.rst``, the partition's first
  placement on the real RTL;
* ``2026-12-22-top-first-placement.rst``, the same for the top;
* ``2026-12-22-records-sizing.rst``, the choice of ``RECORDS`` and the die
  that follows;
* ``2026-12-22-partition-route.rst``, the partition's first route to GDS
  and sign-off;
* ``2026-12-22-placement-buffers.rst``, where the top's buffers came from
  and what the flow now does about them;
* ``2026-12-22-top-route.rst``, the top's first route to GDS and the whole
  sign-off runs of both levels;
* ``2026-12-22-mutants.rst``, the bench runs that brought the mutation
  check to its bars;
* ``2026-12-22-flat-timing.rst``, timing across the hierarchy;
* ``2026-12-22-measurements.rst``, the idle ratio, clock trees,
  utilization and channels;
* ``2026-12-22-flat-grid.rst``, the flat supply grid analysis and the
  channel stripes;
* ``2026-12-22-release-signoff.rst``, the whole sign-off of both levels at
  f089e94, with the reports' lines.
* ``2026-12-23-correlation.rst``, the flow's final timing against
  sign-off's, endpoint by endpoint, and the margins that follow;
* ``2026-12-23-sram-load.rst``, the SRAM output load limit;
* ``2026-12-23-clock-reset.rst``, the top's clock balancing and reset tree;
* ``2026-12-23-flat-hierarchy.rst``, flat against hierarchical timing;
* ``2026-12-23-idle.rst``, idle power per partition instance and the root
  clock gates;
* ``2026-12-23-antenna.rst``, the strict antenna check across the
  partition boundary;
* ``2026-12-23-mutants.rst``, tests and proofs for the mutation survivors;
* ``2026-12-23-gate-rate.rst``, the pixel rate on the final netlists;
* ``2026-12-23-handoff.rst`` and ``2026-12-23-handoff-docs.rst``, the
  hand-off views and notes;
* ``2026-12-23-release-1.0.rst``, the release run of both levels.
* ``2026-12-23-reset-trees.rst``, the control reset and the partition's
  reset as designed trees;
* ``2026-12-23-handoff-constraints.rst``, hand-off SDCs that stand alone,
  shift-mode views and capture timing;
* ``2026-12-23-clock-targets.rst``, the partition's SRAM offset, port and
  lane skew at the top and the fast corner;
* ``2026-12-23-antenna-margin.rst``, 10% antenna margin at both levels;
* ``2026-12-23-spare-cells.rst``, spare cells for metal-only changes;
* ``2026-12-23-mutant-proofs.rst``, repeatable mutant proofs and the
  tracker's join order;
* ``2026-12-23-release-1.1.rst``, the release run of release 1.1.
* ``2026-12-23-eco-model.rst``, the model with release 1.2's fields, before
  and after, on the frame pair, the sustained workload and 320 periodic
  patterns;
* ``2026-12-23-eco-cases.rst``, the case generator rebuilt for the new
  fields, its corner assertions and the full-width cases;
* ``2026-12-23-eco-bench.rst``, the bench, coverage and mutants of the
  changed RTL, and the full-width cases before and after;
* ``2026-12-23-eco-first-try.rst``, the spare-cell change of the top and
  ``frozen`` on the first changed database;
* ``2026-12-23-eco-routing.rst``, routing the changed nets around held
  wiring, and the failed tries;
* ``2026-12-23-eco-timing-antenna.rst``, timing, clock arrivals,
  parasitics and antennas of the changed top;
* ``2026-12-23-release-1.2.rst``, the release run of release 1.2.
* ``2026-12-23-pins.rst``, both levels' pins placed from pin files of
  release 1.1's final DEFs and held to them by the floorplan check.
* ``2026-12-23-metal-method.rst``, the metal-only method as a diff and an
  edit file, release 1.2's change replayed in it, and the lookup round trip
  that sees the bank fold.
* ``2026-12-23-flat-hold-rec-tdata.rst``, why flat hold at ``rec_tdata[4]``
  fell on release 1.2's changed top, and the dangling wiring of the routed
  tops (``scripts/dangling_wires.py``).
* ``2026-12-23-partition-hold.rst``, the partition's hold buffers by what
  their chains end at, the SRAM clock wires on the placement estimates and
  the clock stage's hold repair on global routes.
* ``2026-12-24-idle-power.rst``, idle and sustained power by class of cell,
  and the spare flops taken off the free clock tree.
* ``2026-12-23-top-setup.rst``, the top's setup margin and the flow's
  timing against sign-off's.
* ``2026-12-24-release-1.3.rst``, the release run of release 1.3.
* ``2026-12-24-closure-7.5ns.rst``, the layout closed at 7.5 ns: the
  line-buffer SRAMs' lead, the partition's port budgets from the top's
  paths, the hold margin and the finer step of the ``clk_ctl`` chain.
* ``2026-12-24-periodic-1080.rst``, the periodic patterns at 1920x1080
  against the 120 Hz frame of the 133.33 MHz grade.
* ``2026-12-24-scroll-120hz.rst``, a one-line scroll of 1080 rows at the
  120 Hz cadence on the RTL, and the memory rate that the grade needs.
* ``2026-12-24-clock-power-1.4.rst``, release 1.4's clock network by part,
  its clock gates, ungated registers and SRAMs at both grades, the figures
  that release 1.5's clock-power changes start from.
* ``2026-12-24-partition-clock-gates.rst``, the partition's leaf clock
  gates merged into one for each enable ahead of the tree, and its power by
  part of the tree before and after.
* ``2026-12-24-partition-clock-lead.rst``, the partition's SRAM lead
  window from the ECO's hold margin, delay on the trunk below the SRAMs'
  net, the ECO's rule for chain buffers, and hold buffers on SRAM pins.
* ``2026-12-24-partition-clock-trunk.rst``, trials of the partition's trunk
  on the merged gates (leaf cells, buffer sizes, skew bound, cluster span),
  none kept.
* ``2026-12-24-top-clock-gating.rst``, the reset exception that kept the
  top's registers ungated, the reset ports' input delays in synthesis, the
  groups left ungated, one leaf gate for each enable at the top and the
  trials of the tree, with the whole design's power per instance.
* ``2026-12-24-top-hold-delay-cells.rst``, the kit's delay cells freed for
  hold repair and the hold floor of both levels' ECO.
* ``2026-12-24-top-sram-lead-and-clk-ctl.rst``, the line-buffer SRAM lead
  counted from the earliest capture register, and ``clk_ctl`` aimed 0.1 ns
  below the mean of ``clk``, on the deeper tree.
* ``2026-12-24-busiest-partition-power.rst``, sign-off power on
  ``u_part2``'s activity, and release 1.4's layout read that way.
* ``2026-12-24-top-hold-fast-corner.rst``, the top's hold floor read again
  on the fast corner alone, since the ECO's two-corner session mixes the
  corners' clock latencies.
* ``2026-12-24-release-1.5.rst``, the release run of release 1.5 at
  713fba7, which failed on a tie net bearing a port's name, its figures
  against release 1.4 and the targets, and the fix.
* ``2026-12-25-framing-partial-word.rst``, the windows of a partial word
  before a framing error, the waiting job that mends it, the word-cut
  bench, the reset synchronizer's bypass as a kit cell, and the top's
  mutation survivors with the checks that fail on them.
* ``2026-12-25-partition-sram-hold.rst``, the partition's two delay cells
  at SRAM inputs traced to the placement's setup repair at ideal clocks,
  and their removal.
* ``2026-12-25-release-1.6.rst``, the release run of release 1.6 at
  7622269: SIGNOFF PASS at all four configurations, the top's clock
  targets missed at the slow corner, no hand-off, and its figures against
  release 1.5's run and release 1.4.
* ``2026-12-25-clock-trim.rst``, the causes of release 1.6's clock misses
  (the ECO's moves of clock pins on routed wires, and a late branch of
  port registers that no step looked at) and the four builds of the top's
  clock trim on the routed wires.
* ``2026-12-25-release-1.7.rst``, the release run of release 1.7 at
  a0781e4: SIGNOFF PASS at all four configurations, every project check
  passed, the hand-off written, and its figures against release 1.6's run
  and release 1.4.

The tools' own log lines behind these records are in ``tools/logs/``.
