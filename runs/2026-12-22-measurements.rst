Measurements on the routed levels
=================================

Three of the specification's targets are not judged by sign-off, so we
measure them with scripts of our own on the final layouts: the idle power
(*Ketch-MWD specification*, section "Clock gating"), the clock tree at each
level (section "Clock distribution") and the partition's utilization and
channels (section "Sizes"). The make targets are in ``scripts/measure.mk``.

=========================  ===============================  ==========================================
target                     script                           report
=========================  ===============================  ==========================================
``measure-idle``           ``scripts/idle_ratio.py``        ``build/ketch_mwd/checks/idle_ratio.rpt``
``measure-clock-tree``     ``scripts/clock_tree.tcl``       ``build/<level>/checks/clock_tree.rpt``
``measure-utilization``    ``scripts/utilization.tcl``      ``build/<level>/checks/utilization.rpt``
``measure``                all three
=========================  ===============================  ==========================================

The targets read whatever final stage lies in ``BUILD`` and build nothing.
The last three builds were measured with ``make -f Makefile -f
scripts/measure.mk BUILD=<folder> measure`` on a copy of the layouts in a
build folder of their own. The first was measured with the same commands
given one at a time, while the scripts were written.

Layouts measured
----------------

We measured four successive builds of both levels. The main figures come
from the last, whose final-stage stamps begin with f251ee1b (partition,
views eb530d37) and 1f14b120 (top). It was built from the work tree at
commit 2c1cb85, with changes to ``flow/common/eco.tcl``,
``flow/common/ties.tcl`` and both levels' ``place.tcl`` that were not yet
committed. The earlier builds (stamps 27756290 and 3616d9a1, ebf16a3c and
62725c29, 7f25d50f and 946267f5) are in the comparison table below.

Idle power
----------

The idle power is held to 15% of the sustained run's standard-cell power.
``signoff/ketch_mwd.idle.toml`` and ``signoff/mwd_partition.idle.toml`` are
copies of each level's configuration whose ``[power]`` section takes the
bench's idle run (``test=idle``) between its ``idle_start_ns`` and
``idle_end_ns`` figures, that is 20,000 cycles of control-port polling with
no pixels after a first frame. An include of the level's own configuration
with only ``[power]`` changed was refused by ``signoff validate``::

   SIGNOFF ERROR: ...: power.workload is already set, to another value, by an included file

so the copies repeat every other section and must be kept in step with the
originals. ``measure-idle`` stops when a copy differs from its level's
configuration anywhere outside ``[power]``. It then runs ``signoff run CONFIG --only power`` for
both workloads at both levels and ``idle_ratio.py`` sums each run's
``power/instances.tsv`` over the ``sg13g2_*`` cells. SRAMs are left out,
and so are the partition instances at the top, which the top's power check
gives as 0 mW. The partition's own runs measure ``u_part0`` in the top's
bench, and their sum is counted four times. The other three partitions are
therefore taken to be as busy as ``u_part0``, which was not checked.

.. code-block:: text

   level            copies  sustained_mw   idle_mw  idle_pct  sustained_us   idle_us
   ketch_mwd (own)       1       39.4677    6.0218     15.26         170.7     166.7
   mwd_partition         4        7.6644    0.7748     10.11         170.7     166.7
   total                         70.1251    9.1210     13.01
   idle_ratio: PASS, idle standard-cell power 13.01% of the sustained run's (limit 15%)

The whole design meets the target with 2.0 points to spare. The top's own
cells alone would not (15.26%). Nearly all of the top's idle power is in its
clock network (2.40 mW) and its registers (3.60 mW), as the power check
groups them, so some of the top's registers still see the clock while idle.
Which ones was not examined.

Clock tree
----------

``clock_tree.tcl`` runs in the layout tool, one session for each corner. It
reads the final DEF, the corner's Liberty (the partition's timing view at
the top), the functional constraints and the final SPEF, propagates every
clock and takes the arrival at each register, SRAM and partition clock pin
from the timer. The constraints' 5% derates are removed first, so a pin has
one arrival. Arrivals count from the clock port and include the port's
modelled driver (``sg13g2_buf_4``). Times are in ns.

=============  ========  ==========  =====  =====  =====  =====  =====
level          clock     sinks       count  slow          fast
                                            mean   skew   mean   skew
=============  ========  ==========  =====  =====  =====  =====  =====
mwd_partition  clk       flops       3,666  1.557  0.138  0.676  0.061
mwd_partition  clk       SRAMs           2  1.119  0.184  0.493  0.076
ketch_mwd      clk       flops       6,201  2.352  0.239  1.015  0.093
ketch_mwd      clk       SRAMs           8  2.037  0.773  0.879  0.324
ketch_mwd      clk       partitions      4  0.901  0.169  0.394  0.074
ketch_mwd      clk_ctl   flops         230  0.689  0.062  0.295  0.023
=============  ========  ==========  =====  =====  =====  =====  =====

The skew is the maximum less the minimum arrival of each group.

The partition's registers see the clock at 0.901 + 1.557 = 2.458 ns on
average at the slow corner, 0.11 ns after the top's own ``clk`` registers
(0.06 ns at the fast corner), so the top's tree allows for the partition's
insertion delay as intended. The sum is ours. No flat timing of the two
levels was run.

``report_clock_skew`` on the first top build gave 1.90 ns of setup skew for
``clk``. It pairs a partition pin (0.81 ns) with a top register (2.46 ns)
and adds the uncertainty, so it is no measure of the spread at the
registers. That is why the script reports each kind of sink apart.

Utilization and channels
------------------------

``utilization.tcl`` reads the final DEF in OpenROAD. It counts every
standard cell except fill, decap and tap cells (ties and antenna diodes
count) over the area of the rows, which already leave out the macros and
their halos. It compares the result with the flow's ``func_slow.summary``
and fails when the two differ by more than its rounding. At the top it
measures the gaps between neighbouring partitions, which the specification
limits to 40 um, and reports the margins to the die edge without a limit.

==============================  ======================================================
figure                          value
==============================  ======================================================
partition, cells over rows      388,345 um2 of 652,827 um2: 59.49%
partition, flow summary         59.5%
top, cells over rows            728,647 um2 of 1,752,035 um2: 41.59% (flow 41.6%)
channels u_part0-1, 1-2, 2-3    39.60 um each, facing along 1440.18 um
partitions to the die edge      west 60.00, south 59.64, east 121.20, north 949.62 um
==============================  ======================================================

Across the builds
-----------------

=================================  =======  =======  =======  =======
figure                             first    second   third    fourth
=================================  =======  =======  =======  =======
idle ratio, whole design           13.28%   13.26%   13.11%   13.01%
idle ratio, top's own cells        15.68%   15.65%   15.38%   15.26%
top ``clk`` flops, slow, mean      2.342    2.333    2.303    2.352
top ``clk_ctl`` flops, slow, mean  0.852    0.855    0.853    0.689
partition pins, slow, mean         0.817    0.812    0.779    0.901
partition utilization              59.45%   59.45%   59.46%   59.49%
top utilization                    41.48%   41.24%   41.67%   41.59%
channels (um)                      39.60    39.60    39.60    39.60
=================================  =======  =======  =======  =======

The partition's final DEF was the same in the first two builds, and its
clock arrivals were the same to 1 ps in all four.

Faults in the scripts
---------------------

On the second build ``idle_ratio.py`` first failed on the top's sustained
run::

   idle_ratio: FAIL, .../power/instances.tsv:4: negative power in 'ANTENNA_11  sg13g2_antennanp  -5.1174461125928425e-15 ...'

The antenna diodes' internal power comes out slightly negative (224 rows,
three with a negative total). The script now rejects only values that
are not finite, and gave 13.26% on the same runs. At the top,
``clock_tree.tcl`` first counted every partition pin twice, because the
timer takes a block with setup checks for a register. It now keeps each pin
once.

Each script was seen to fail on a bad input, made from copies of the first
build (clock tree and utilization), of the third (idle ratio) and of the
configurations:

===============================================  =============================================================
input                                            result
===============================================  =============================================================
idle ratio, idle run folder missing              ``FAIL, .../no_such_run/report.json: no power check``, exit 1
idle ratio, one power value replaced by ``n/a``  ``FAIL, .../instances.tsv:5000: cannot read ...``, exit 1
idle ratio, sustained runs given as idle         ``FAIL, ... 100.00% of the sustained run's (limit 15%)``, exit 1
idle ratio, power item ``annotated`` failed      ``FAIL, .../report.json: power check items annotated did not pass``, exit 1
clock tree, partition SPEF missing               ``clock_tree: FAIL, .../mwd_partition.spef is missing``, make stops
clock tree, clock root buffer cut from ``clk``   ``FAIL no register on clock clk``, ``FAIL 3668 register clock
                                                 pins on no clock or on two``, make stops
utilization, ``u_part1`` moved 20 um west        ``FAIL channel u_part1 to u_part2 is 59.60 um (limit 40 um)``
utilization, partition summary missing           ``utilization: FAIL, .../func_slow.summary is missing``
idle configuration with ``load_ff = 10``         ``signoff/ketch_mwd.idle.toml differs from signoff/ketch_mwd.toml
                                                 outside [power]``, make stops
===============================================  =============================================================

What failed or was not checked
------------------------------

* The specification balances the top's two clocks, because paths between
  them are timed as synchronous. They are not balanced: ``clk_ctl``
  registers see the clock 1.66 ns before the ``clk`` registers at the slow
  corner and 0.72 ns before at the fast one (1.45 ns and 0.63 ns in the
  third build). Whether this costs slack on the paths between the domains
  is for the sign-off timing to show. We did not look.
* The eight line-buffer SRAMs spread over 0.77 ns at the slow corner, and
  their mean is 0.32 ns ahead of the top's registers.
* The partition's sustained power run ends in SIGNOFF FAIL only because of
  the pending row ``mwd_partition:power``, under which nothing fails. The
  target ignores the verdict and judges the power check's own items.
* The three partitions other than ``u_part0`` are not measured. The power
  figures are at the typical corner without glitches, as the power check
  gives them.
* The bench carried changes that were not committed during these runs
  (``tb/ketch_mwd_tb.sv`` digest 509c9727 for the last two builds), and
  the test cases under ``tests/cases`` were being changed as well. On the
  same partition DEF, runs with the committed bench and with a changed one
  gave the same partition power to four digits (0.7884 and 0.7883 mW idle,
  9.537 mW sustained). The idle window starts 61.3 us into the run with the
  changed bench, against 43.4 us with the committed one.
* The clock script's check for an ideal clock (every arrival at zero) was
  not seen to fail, because we found no bad input that gives one. Its other
  failures were.
