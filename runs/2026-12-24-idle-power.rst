Idle power: spare flops behind clock gates
==========================================

Release 1.1 raised idle standard-cell power from 7.13% to 9.49% of the
sustained run's (the top's own cells from 1.49 to 2.31 mW, each partition
from 0.78 to 0.98 mW). We broke each level's power down by class of cell
and found nearly all of the rise in the spare flops, which hung on the free
clock tree and made it reach every spare cluster. The flops now take their
clock behind the clock gate whose registers lie nearest, and the whole
design stands at 6.82%.

Measuring
---------

``scripts/power_classes.py`` (``make measure-power-classes``) reads the same
power runs as ``make measure-idle``. It takes each instance's power from the
run's ``power/instances.tsv``, the clock cells and registers from the run's
own ``power/clocks.log`` (the groups that the power check sums into
``clock_power_mw``), and the connections from the netlist that the run
writes. The classes are:

==================  ============================================================
class               cells
==================  ============================================================
clock tree          every cell with a clock on an output: buffers, clock gates
registers           the other sequential cells
spare cells         ``spare_*``, ties included
hold buffers        ``hold<N>``
other logic         the rest
==================  ============================================================

Two parts of the clock tree are printed under it: the cells that no clock
gate stands ahead of ("free", which run in idle) and the branches whose
sinks are spare flops alone.

The top's power check adds to each partition instance the ``power_mw`` of a
partition run that it finds beside its own output folder or in
``build/signoff``. It takes only a run whose inputs hold the partition's GDS,
and only ``drc`` and ``lvs`` read the GDS, so a ``--only power`` run of the
partition is never found and the top then reads some 66.6 mW. ``make
measure-power-level`` gives it a partition run with ``power,lvs`` beside the
top's runs, and ``power_classes.py`` fails when the top's sustained run
counted no partition run. In ``make signoff`` the whole partition run stands
beside it.

We measured release 1.1's layout with release 1.1's configurations (the
build of 68432ba), and the change with the configurations of this commit,
which play release 1.2's function. The partition's sustained run is
``u_part0``'s activity, and under release 1.2's function ``u_part0`` is no
longer the busiest partition. The partition layout of release 1.1 was
therefore also measured with this commit's configurations, to have a before
figure under the same workload. The top's RTL changed between the two, so
its own cells have no such figure.

Before
------

Release 1.1's layout, powers in mW, sustained and idle. Each partition
instance draws the same idle power (0.9843 mW), and ``u_part0`` is shown:

=====================  =================  =================  =================
class                  top's own cells    ``u_part0``        whole design
=====================  =================  =================  =================
clock tree             10.8535 / 1.7177   5.1773 / 0.7071    30.3984 / 4.5461
- free                 1.7279 / 1.7167    0.6089 / 0.5827    4.1440 / 4.0473
- spare flops only     0.4978 / 0.4978    0.1419 / 0.1419    1.0654 / 1.0654
registers              22.8717 / 0.4007   2.2937 / 0.2098    31.2052 / 1.2402
spare cells            0.1644 / 0.1644    0.0649 / 0.0649    0.4241 / 0.4241
hold buffers           0.0359 / 0.0006    0.0040 / 0.0002    0.0495 / 0.0015
other logic            2.9154 / 0.0228    0.2391 / 0.0022    3.7220 / 0.0316
standard cells         36.8409 / 2.3062   7.7791 / 0.9843    65.7993 / 6.2434
=====================  =================  =================  =================

::

   total                          65.7993    6.2434      9.49
   idle_ratio: PASS, idle standard-cell power 9.49% of the sustained run's (limit 15%)
   power_classes: sign-off power of the sustained run 105.6732 mW, each mwd_partition counted at 9.652 mW

Cause
-----

``place_spares`` put every spare flop's clock pin on ``clk``'s port net, so
the tree builder made them sinks of the free tree, ahead of every clock
gate. In idle the gates stop the rest of the design, but the free tree
still ran out to every cluster. At the top 46 clock buffers (0.4978 mW) fed
spare flops and nothing else, and another 17 fed spare flops and a few free
registers. In each partition 17 of the 52 buffers of the free tree fed
spare flops alone (0.1419 mW). The flops' own clock pins drew most of the
spare cells' 0.1644 and 0.0649 mW. Together this is 1.49 mW of the 1.61 mW
that idle power rose by since release 1.0.

The other items that release 1.1 added are small in idle:

* Hold buffers drew 0.0015 mW over the whole design while idle, since their
  data stands still.
* The top's skew bound: on one placement of the top, the clock tree stage
  with and without the bound gave 54 and 42 buffers on the free tree of
  ``clk``, 42 and 47 on ``clk_ctl``'s, 1,371 and 1,336 clock buffers in
  all. On the placement estimates the free trees drew 0.979 and 0.921 mW,
  so the bound costs some 0.06 mW while idle. It stays, for the lane and
  port registers.
* ``clk_ctl``'s chain of 16 ``sg13g2_buf_2`` at its root drew 0.025 mW.

Fix
---

``hang_spare_flops`` in ``flow/common/spares.tcl`` connects each spare flop's
clock pin to the branch of the clock gate of ``clk`` whose registers lie
nearest to it. The candidates are the root gates of the RTL
(``mwd_clock_gate``, on ``clk``'s port net) and every clock gate behind
them. All of them are closed while idle, so the flop is clocked only while
its neighbours are, and it joins a leaf of the tree that is already there.
In the partition the 13 flops went behind 13 leaf gates, at the top the 33
behind three root gates. ``check_spares`` now wants every spare flop behind a
root gate. A metal-only change that needs a register on the free clock
moves the flop's clock pin onto a free leaf net nearby (*Ketch-MWD
integration notes*, section "Spare cells").

At the clock tree stage the partition's free tree went from 52 buffers to
31, and the top's free tree of ``clk`` from 97 to 44 (54 in the build of
the second failed try below).

After
-----

This commit's build, final netlists, same measurement:

=====================  =================  =================  =================
class                  top's own cells    ``u_part0``        whole design
=====================  =================  =================  =================
clock tree             10.6763 / 0.8789   3.2802 / 0.5061    27.6812 / 2.9033
- free                 0.8901 / 0.8779    0.3970 / 0.3793    2.4819 / 2.3951
- spare flops only     0.0047 / 0.0000    0.0000 / 0.0000    0.0047 / 0.0000
registers              22.5793 / 0.3997   1.4893 / 0.2099    29.8491 / 1.2393
spare cells            0.1244 / 0.0001    0.0065 / 0.0004    0.1583 / 0.0017
hold buffers           0.0422 / 0.0007    0.0007 / 0.0001    0.0453 / 0.0009
other logic            2.7675 / 0.0178    0.1604 / 0.0022    3.4174 / 0.0266
standard cells         36.1898 / 1.2973   4.9372 / 0.7186    61.1514 / 4.1719
=====================  =================  =================  =================

::

   level                     sustained_mw   idle_mw  idle_pct  sustained_us   idle_us
   ketch_mwd (own)                36.1898    1.2973      3.58         170.7     166.7
   mwd_partition u_part0           4.9372    0.7186     14.56         170.7     166.7
   mwd_partition u_part1           6.8137    0.7187     10.55         170.7     166.7
   mwd_partition u_part2           6.9190    0.7186     10.39         170.7     166.7
   mwd_partition u_part3           6.2917    0.7187     11.42         170.7     166.7
   total                          61.1514    4.1719      6.82
   idle_ratio: PASS, idle standard-cell power 6.82% of the sustained run's (limit 15%)
   power_classes: sign-off power of the sustained run 89.2509 mW, each mwd_partition counted at 5.727 mW

Under the same workload the partition layout of release 1.1 gives 5.1465 /
0.9843 mW for ``u_part0`` and 25.7155 / 3.9374 mW for the four instances,
against 24.9616 / 2.8746 mW after. With the top's own cells of release 1.1
(36.8409 / 2.3062 mW) that would stand at 9.98%.

============================  ============  ============  ============
figure                        release 1.1   release 1.2   after
============================  ============  ============  ============
idle, whole design            9.49%         10.05%        6.82%
idle, top's own cells         2.3062 mW     not measured  1.2973 mW
idle, each partition          0.9843 mW     0.9843 mW     0.7186 mW
sign-off power, sustained     105.67 mW     105.19 mW     89.25 mW
the same, top and SRAMs       67.06 mW      66.58 mW      66.34 mW
partition's own run           9.652 mW      9.652 mW      5.727 mW
============================  ============  ============  ============

Most of the fall in sign-off power comes from the partition's own run under
release 1.2's function (5.9365 mW on release 1.1's partition layout, 5.7272
mW after). The top and its SRAMs fell by 0.24 mW against release 1.2.

Checks on the new build
-----------------------

``make measure-clock-tree`` passed every target at both corners, among them
the partition's SRAMs 0.973 ns ahead at the slow corner (0.893 on release
1.1's layout) and 0.408 ns at the fast one, and at the top the port
registers within 0.079 ns of their clock's mean (slow). ``make check-spares``
passed at both levels (farthest register 199.1 um of 225 in the partition
and 277.0 um of 350 at the top), and so did
``make check`` and ``check_spares`` on both final databases.

Sign-off runs of the checks that see the spare flops and the clock trees
(``signoff run ... --only ...`` with an output folder of their own), every
one passing:

==========================  ==================================  ==================================
figure                      ``mwd_partition``                   ``ketch_mwd``
==========================  ==================================  ==================================
checks run                  placement, structure, crossings,    structure, crossings, electrical,
                            equiv, routing, electrical, slack,  slack, clocks, constrained
                            constrained, clocks, gatesim
setup slack (ns)            +1.2455 (release 1.1: +1.299)       +0.7035 (release 1.1: +0.400)
hold slack (ns)             +0.1213 (release 1.1: +0.109)       +0.1028 (release 1.1: +0.081)
port skew, clock skew (ns)  0.097, 0.162                        0.170, 0.304
clock slew, typical (ps)    47.9                                64.9
==========================  ==================================  ==================================

Failed tries
------------

* A clock gate of the spares' own, its enable tied low and its test enable
  on ``scan_en``. The timer propagates the tie through the gate, so the
  flops had no clock arrival, and the partition's balancing step stopped at
  the clock tree stage (``clock balance: no arrival at
  spare_0_flop_0/CLK``). ``scripts/clock_tree.tcl`` fails on such a register
  too.
* Every flop behind the root gate whose registers lie nearest, leaf gates
  left out. Idle came to 7.60% (partition 0.7482 mW, top 1.6770 mW), but
  the partition's 13 flops stretched the root gate's tree and its SRAMs
  ended 0.845 ns ahead of the registers at the slow corner, 5 ps short of
  the target::

     FAIL mwd_partition slow, SRAM u_bank0.u_sram.u_macro/A_CLK 0.85 to 1.15 ns ahead of the registers' mean: 0.845 ns ahead (0.824 against 1.669)

``power_classes.py`` was seen to fail, with exit status 1, on a missing idle
run, on a ``clocks.log`` without its clock groups, on a run without its
netlist, on a netlist that lacks a clock cell of the power report, on an idle
run of another instance, on runs for ``u_part0`` alone, and on a top run
whose power counts no partition run::

   power_classes: FAIL, .../toponly: the top's power counts no run of mwd_partition, so its sign-off power leaves their own power out

What was not checked
--------------------

* No whole sign-off run was made on the new build, so ``drc``, ``lvs`` at
  the top, ``rtl``, ``antenna``, ``ir``, ``levels`` and the top's
  ``gatesim`` and ``equiv`` were not run on it. ``record`` will fail until
  ``runs/signoff.csv`` is recorded again, since setup slack and power
  moved by more than 2%.
* The top's free tree is not stable from one build to the next. The top's
  flops hang behind root gates in the build of the second failed try and
  in this one, whose top flows differ only in the partition views, yet the
  top's free clock tree drew 1.2532 mW in the first and 0.8779 mW in the
  second, and the top's hold
  buffers went from 1,231 to 2,032 (1,152 in release 1.1), mostly on
  ``u_verify`` and ``u_merge`` inputs. Neither was looked into. Hold
  buffers draw almost nothing while idle.
* The partition's free tree is now the largest idle item: 31 buffers and 23
  clock gates, 0.3793 mW in each instance, for 30 registers and 22 leaf
  gates that synthesis put on the free clock.
