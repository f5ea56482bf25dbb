Top clock and reset distribution
================================

Both clocks of the top came from one call of the tree builder, which
balances each clock on its own, and the core reset was a net that repair
buffered as it saw fit. The release run of f089e94 showed what that gave:
``clk_ctl`` reached its registers 1.65 ns before ``clk`` reached its own at
the slow corner, although every path between them is timed as synchronous,
1,770 of the top's 2,781 hold buffers sat on those paths, and the far end of
the reset net was 24 cells from the synchronizer. The targets and their
derivation are in the specification, sections "Clock distribution" and
"Reset distribution".

Clocks
------

``flow/ketch_mwd/clock_balance.tcl`` runs twice: once after the tree is
built, on the placement estimates, and again at the start of the ECO, on the
extracted wires. It adds a chain of ``sg13g2_buf_2`` at the root of
``clk_ctl`` until the mean arrival at its registers is within half a buffer
of that of ``clk``, a chain ahead of each SRAM clock pin that is more than
0.2 ns early, and a buffer ahead of each partition clock pin that is more
than 50 ps ahead of the latest. On the placement estimates it took 17
buffers at ``clk_ctl``'s root and 13 at four of the eight SRAMs; on the
extracted wires one more at the root and one at each of two partitions.
The second pass is needed because the estimates put ``clk_ctl`` within
0.04 ns of ``clk``, and the routed wires then left it 0.26 ns early.

Arrivals at the sink pins, without derates, from ``scripts/clock_tree.tcl``
(``make measure-clock-tree``). Before: the final DEF of the release run of
f089e94 with sign-off's SPEF of each corner. After: the development build of
d90c92e with the flow's SPEF of each corner.

=======  ======================  =====================  =====================
corner   sinks                   before: min/mean/max   after: min/mean/max
=======  ======================  =====================  =====================
slow     ``clk`` registers       2.449 / 2.562 / 2.757  2.662 / 2.740 / 3.094
slow     ``clk_ctl`` registers   0.848 / 0.915 / 0.936  2.676 / 2.727 / 2.738
slow     SRAM clock pins         2.091 / 2.366 / 2.565  2.552 / 2.621 / 2.761
slow     partition clock pins    0.752 / 0.767 / 0.789  0.860 / 0.916 / 0.967
fast     ``clk`` registers       1.053 / 1.090 / 1.159  1.166 / 1.196 / 1.315
fast     ``clk_ctl`` registers   0.358 / 0.395 / 0.404  1.122 / 1.135 / 1.140
fast     SRAM clock pins         0.894 / 0.991 / 1.067  1.108 / 1.139 / 1.198
fast     partition clock pins    0.321 / 0.333 / 0.350  0.410 / 0.420 / 0.433
=======  ======================  =====================  =====================

Sign-off's own figures agree: mean arrival of ``clk`` and ``clk_ctl`` at the
slow corner 2.562 and 0.915 ns before, 2.722 and 2.699 ns after (``signoff
run signoff/ketch_mwd.toml --only slack,electrical,clocks``, run q2 of the
development build). The tree builder delays the crossbar's lane registers by
up to 0.35 ns on its own account, which is why the latest ``clk`` register
moved out to 3.094 ns; sign-off's clock skew went from 0.309 to 0.433 ns and
its port skew from 0.195 to 0.356 ns, inside the clock check's windows.

Hold buffers, counted by the clocks at the two ends of the shortest path
through each (``scripts/clock_tree.tcl``, slow corner):

================================  ======  =====
hold buffers                      before  after
================================  ======  =====
all of the top's                  2,781   1,508
between ``clk`` and ``clk_ctl``   1,770   38
================================  ======  =====

Reset
-----

``flow/ketch_mwd/reset_tree.tcl`` runs in placement after the timed global
placement. It moves the synchronizer and its test-mode bypass to the centre
of the 6,204 loads and builds the tree bottom-up: 775 leaves of
``sg13g2_buf_2`` over clusters of eight reset pins, four more leaves for the
partitions' ``rst_n`` pins, then 98 ``buf_4``, 13 ``buf_8``, 2 ``buf_16``
and a ``buf_16`` root beside the bypass.

Three tries were needed. The first left the tree free, and repair sized its
leaves down to ``buf_1``, took out most of the upper levels and strung
inverter chains in their place: the depth went back to 4 to 24 cells. With
the cells set dont_touch, repair split the leaves' loads and buffered the
upper nets, for 8 to 15 cells. With cells and nets dont_touch the tree stays
as built. The antenna diode beside each partition input then put a ninth
load on the leaves that drove a partition pin, which is why each partition
pin now has a leaf of its own.

Core reset from the bypass to every reset pin, ``scripts/clock_tree.tcl``.
Recovery slack is without derates, so it reads higher than sign-off's.

=========================  ===============  ===============
                           before           after
=========================  ===============  ===============
depth (cells)              3 to 24          5 to 5
arrival, slow (ns)         3.521 to 9.052   4.976 to 5.727
skew, slow (ns)            5.530            0.750
skew, fast (ns)            1.986            0.301
worst recovery, slow (ns)  1.346            2.422
=========================  ===============  ===============

Not done
--------

The control reset (230 registers on ``clk_ctl``) is still left to repair.
The clock chains are tuned at the slow corner only. The figures above are
of a development build. In the release 1.0 build (9d8a609), with the root
clock gates of 869110d, ``scripts/clock_tree.tcl`` read at the slow corner:
``clk`` registers 2.570 / 2.688 / 3.150 ns, ``clk_ctl`` 2.711 / 2.759 /
2.778, SRAMs 2.495 / 2.612 / 2.695, partition pins 0.820 / 0.834 / 0.863;
1,348 hold buffers, 20 between the clocks; the core reset 5 cells deep at
every pin with 1.067 ns of skew and 2.358 ns of recovery slack. At the
fast corner ``clk_ctl`` ends 1 ps after ``clk`` on average. The latest
``clk`` registers are now the crossbar's lane registers behind their new
root gate, which the tree builder also delays on purpose, so ``clk``'s
spread grew to 0.58 ns and sign-off's port skew to 0.467 ns, inside the
clock check's 500 ps window for designs with macros.
