Release 1.6 run
===============

``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` ran once at
7622269 in a clean clone beside the locked files, with an empty build
folder, alone on the machine, from 07:38 to 09:50 UTC. The sign-off runs of
both grades took 4,273 s.

Result
------

All four configurations ended in **SIGNOFF PASS**, ``lock`` judged at each:

===================  ========  ======  =====================================
configuration        verdict   passed  not applicable
===================  ========  ======  =====================================
mwd_partition        PASS      29      frozen, rebuilt, levels, faults, record
ketch_mwd            PASS      30      frozen, rebuilt, faults, record
mwd_partition_133    PASS      29      as mwd_partition
ketch_mwd_133        PASS      30      as ketch_mwd
===================  ========  ======  =====================================

``make signoff`` exited 2 on one project check, ``measure-clock-tree``,
which failed three of the specification's clock targets at the top's slow
corner:

.. code-block:: text

   FAIL ketch_mwd slow, port registers within 0.2 ns of their clock's mean: 367 registers, 0.309 ns at u_front_end.u_pixel_in.head[16]$_DFFE_PN0P_/CLK
   FAIL ketch_mwd slow, lane registers within 0.2 ns of clk's mean: 141 registers, -0.256 to -0.080 ns, latest u_crossbar.raster_y[0]$_DFF_PN0_/CLK
   FAIL ketch_mwd slow, SRAM u_front_end.u_line_buffer.g_sram[5].u_sram.u_macro/A_CLK 0.25 to 0.45 ns ahead of the registers' mean: 0.464 ns ahead (2.480 against 2.945)
   make signoff: failed: measure-clock-tree

``g_sram[6]`` and ``g_sram[7]`` came 0.460 and 0.459 ns ahead. Every other
project check passed, at both grades where the period matters. The check
stops at the first corner that fails, so the fast corner was read
afterwards in the same clone with the same script: every target met there
(port registers 0.094 ns, lane registers -0.111 to -0.051 ns, SRAMs 0.142
to 0.182 ns ahead, in a window of 0.08 to 0.22 ns).

``make handoff`` exited 2: the top's manifest names the clock tree report,
which the failed check had not written, so the hand-off folder is not a
release. ``--record`` wrote ``runs/signoff.csv``, which is this run's.

The final DEFs (SHA-256 ``8f194259`` top, ``bda4e691`` partition) equal
those of the working build of the same commit, from which the pictures in
``doc/images/`` were made.

The top's clock tree
--------------------

The clock registers of the top spread 0.565 ns at the slow corner (2.689
to 3.253 ns, mean 2.945 ns) and 0.204 ns at the fast one. The tree builder
reported 442.9 ps of skew against its bound of 200 ps, where the flow build
of cee3fc0 (release 1.5's design) reported 260.4 ps. Arrivals at the slow
corner by leaf, against the mean:

========================================  =========  ================================
leaves                                    arrival    registers
========================================  =========  ================================
free ``clk`` leaf 16                      +0.311 ns  ``u_pixel_in.head[16]``, placed
                                                     at (966, 809) um, far from its
                                                     port
free ``clk`` leaves 17, 18                +0.303 ns  the core reset synchronizer
pipeline clock leaves 292 to 298          +0.21 ns   ``u_line_buffer.beat_*``,
                                                     ``u_pixel_in.column``
crossbar gate's leaves                    -0.25 ns   the lane registers
========================================  =========  ================================

The balancing step moved the crossbar's gate up one level at the clock
stage (3.053 to 2.854 ns on the estimates) and two more in the ECO, where
the lane registers read 3.177 ns against a mean of 3.091 ns. The ECO's
session loads the slow and the fast corner together, which mixes their
clock latencies, and the final reading of the slow corner alone puts the
mean at 2.945 ns and the lane registers 0.08 to 0.26 ns early. The same
mixing is why the top's hold floor is read in a session of the fast corner
alone; the ECO's clock balancing still reads the mixed session, which is
the likely cause here, but no balancing in a session of the slow corner
alone was tried. The free ``clk`` leaves that serve single port registers
far from the trunk are late at the slow corner only, and the three SRAMs
over their window were left undelayed because a routed buffer would take
them under the ECO's aim of 0.3 ns. No fix was tried in this session, so
the three targets stay open.

Figures
-------

Against release 1.5's run (713fba7, same flow but for the changes of this
release) and release 1.4, each from its own release run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - 713fba7
     - release 1.4
   * - setup, 7.5 ns: top, partition, flat
     - +0.229, +0.753, +0.227 ns
     - +0.141, +0.511, +0.132
     - +0.260, +0.673, +0.260
   * - setup, 8.333 ns: top, partition, flat
     - +0.711, +1.274, +0.712 ns
     - +0.948, +1.344, +0.948
     - +0.968, +1.446, +0.968
   * - hold, fast: top, partition, flat
     - +0.117, +0.118, +0.090 ns
     - +0.113, +0.119, +0.072
     - +0.094, +0.116, +0.093
   * - scan capture, top: setup, hold
     - +12.665, +0.117 ns
     - +13.640, +0.113
     - +10.968, +0.094
   * - flat capture: setup, hold
     - +9.350, +0.090 ns
     - flat hold +0.067
     - (not given here)
   * - port skew, top
     - 0.306 ns
     - 0.173 ns
     - 0.122 ns
   * - sustained standard-cell power, 120 / 133
     - 39.10 / 43.44 mW
     - 39.39 / 43.76
     - 60.57 / 67.30
   * - idle standard-cell power, 120 / 133
     - 2.67 / 2.96 mW
     - 2.50 / 2.77
     - 4.34 / 4.82
   * - idle against sustained
     - 6.82% / 6.81%
     - 6.35% / 6.34%
     - 7.16% / 7.16%
   * - sign-off power, 120 / 133
     - 75.73 / 84.14 mW
     - 75.97 / 84.40
     - 98.28 / 109.20
   * - clock tree and clock pins, 120 / 133
     - 31.71 / 35.24 mW
     - 32.21 / 35.79
     - 52.74 / 58.60
   * - hold buffers: top, partition
     - 1,052, 140
     - 1,343, 107
     - 1,018, 247
   * - of them on bank SRAM inputs
     - 0
     - 2
     - (not given here)
   * - grid at 1.25 times power, 120: VDD, VSS
     - 9.39, 11.26 mV
     - 9.81, 11.55
     - 12.67, 14.72
   * - grid, 133: VDD, VSS
     - 10.43, 12.51 mV
     - 10.90, 12.83
     - (not given here)
   * - IR drop in sign-off, top, 120 / 133
     - 0.57% / 0.63%
     - 0.59% / 0.65%
     - 0.65% / 0.72%
   * - antenna margin, top / partition
     - 169.94 / 169.77
     - 169.83 / 169.33
     - 169.93 / 168.91
   * - spares, farthest register: top, partition
     - 253.3, 194.5 um
     - 239.6, 194.5
     - (not given here)
   * - placed cells: top, partition
     - 32,743, 16,506
     - (not given here)
     - (not given here)
   * - coverage, top: lines, branches
     - 99.86%, 99.76%
     - 99.86%, 99.76%
     - 99.86%, 99.75%
   * - mutants, top: all, control
     - 90.0%, 90.0%
     - 93.3%, 90%
     - 93.3%, 90%

The views (check-liberty) passed at both levels and grades, with no miss
at ``scan_out[16]``, and the hand-off SDCs passed 12 runs at each grade.
Rate 20,481 cycles, lookup round trip 6 cycles on all eight banks, scan 4
and 21 chains, reset-x, full-width cases with no stall and a busiest bank
of 1.069 times the mean, the word-cut bench with all 24,956 requests, and
the idle gates passed as before.

Not run or not kept
-------------------

* The strict antenna deck was not run on this layout.
* ``make check-reset-sync`` came after the release commit and was run on
  its RTL separately (PASS), not in this run.
* The mutant proof of top 109 ran after the run on its draw
  (``mutants.csv`` of ``ketch_mwd_133``): EQUIVALENT, exit 0.
* No hand-off folder of release 1.6 exists.
