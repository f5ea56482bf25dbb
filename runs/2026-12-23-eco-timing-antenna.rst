Metal-only change of the top: timing, clock arrivals and antennas
=================================================================

The ten XORs sit on paths with several nanoseconds to spare, so the change
needed no spare buffer. What moved was the clock tree, which no changed
net touches, and one net's parasitics. Both were mended in the routing
session alone. Figures below are from trial builds of the change on
release 1.1's build in the working copy (sign-off runs ``timing1`` and
``q_eco_2``); the release record repeats them from the release run.

Timing through the change
-------------------------

``flow/eco/eco.tcl`` times every changed path on estimated wires before
routing: setup slack 4.31 to 6.32 ns at the slow corner. On the final
parasitics the paths through the XORs have 3.62 to 6.25 ns of setup slack
at slow and 0.34 to 0.73 ns of hold slack at fast.

=======================  ========================  ========================
endpoint                 setup, slow, 1.1 -> 1.2   hold, fast, 1.1 -> 1.2
=======================  ========================  ========================
``win0_valid``           4.744 -> 4.409 ns         0.387 -> 0.420 ns
``win1_insert``          4.299 -> 3.855 ns         0.239 -> 0.238 ns
``lane0_valid``          2.946 -> 2.953 ns         0.281 -> 0.377 ns
``lane1_valid``          3.128 -> 3.148 ns         0.391 -> 0.545 ns
``lane0_data[3]``        3.248 -> 3.265 ns         0.219 -> 0.241 ns
=======================  ========================  ========================

These endpoint figures come from the flow's own extraction of the first
changed database.

Clock arrivals
--------------

On the first changed database sign-off's timing passed, but the mean clock
arrival at slow rose from 2.751 to 2.765 ns and the skew from 0.368 to
0.394 ns. New wires ran beside clock wires: ``clknet_7_0__f_clk`` gained
24 fF and ``clknet_1_0_0_clk`` 12 fF in the flow's extraction. The clock
tree measurement then missed one target::

   FAIL ketch_mwd slow, port registers within 0.2 ns of their clock's mean: 440 registers,
        0.217 ns at u_front_end.u_pixel_in.head[2]$_DFFE_PP0P_/CLK

Doubling the changed nets' spacing by a non-default rule failed (see the
routing record). The routing session now puts a keep-out one track wide
beside every clock wire on Metal2 to Metal5, except near the changed nets'
own pins, so the new wires stay a track away from the tree. The keep-outs
overlap the held wires, and the router reports those overlaps (78,787 of
them, none naming a changed net). The splice stops only on a violation
that names a changed net, and sign-off's routing and DRC checks judge the
result.

=====================================  ==========  ===============  =================
figure (slow)                          release 1.1 first change     with keep-outs
=====================================  ==========  ===============  =================
clk mean at the registers              2.775 ns    2.786 ns         2.775 ns
port registers from the mean           0.199 ns    0.217 ns (miss)  0.199 ns
lane registers from clk's mean         -0.04 to    -0.024 to        -0.039 to
                                       +0.11 ns    +0.123 ns        +0.107 ns
clk_ctl mean from clk's                -0.032 ns   -0.044 ns        -0.033 ns
=====================================  ==========  ===============  =================

Parasitics of the kept net
--------------------------

The whole sign-off run of the first changed database failed
``parasitics``::

   fail slow_1p08V_125C: 1 of 39745 loaded nets have no or partial parasitics
        (unrouted or open?): u_front_end.u_window_hash.win1_hash\[2\]

The extraction split the net in two: the register's output with the new
wire to the XOR, and the old wiring with the scan neighbour's input. The
splice had laid the old wires over the router's, so one Metal2 segment lay
twice, once whole and once split where the router had joined it. The
splice now keeps the router's tree of the net whole and adds back only the
old wires that the router has none of (28 of them, the dangling branch on
the top metals among them). ``parasitics`` and ``frozen`` then passed.

Antennas
--------

No diode can be added, so the change has to route within the margin. With
every ratio read as ``make check-antenna-margin`` reads it, the worst on
the changed top stays release 1.1's (169.87 on an unchanged net, TopMetal1)
and the worst of a changed net is 150.6 (``eco_win1_bank_2``, Metal3),
against the limit of 180. Sign-off's antenna check passed. These figures
are from the first changed database; the release run repeats the check.

Before and after
----------------

==============================  ============  ============
figure (sign-off, release run)  release 1.1   release 1.2
==============================  ============  ============
setup, func, slow               +0.400 ns     +0.400 ns
hold, func, fast                +0.081 ns     +0.081 ns
setup, capture, slow            +10.477 ns    +10.477 ns
clk mean arrival, slow          2.751 ns      2.751 ns
clock skew                      0.367 ns      0.368 ns
port skew, func                 0.224 ns      0.224 ns
sustained power                 105.67 mW     105.19 mW
IR drop                         0.80%         0.80%
wire length                     3,532,213 um  3,536,907 um
==============================  ============  ============

Release 1.2's bench has its own sustained workload: under the new fields
the generator keeps the first content whose prediction does not depend on
request order, which is now its twelfth text (run record "Bench cases of
release 1.2"). Its power is within 0.5% of release 1.1's. A trial sign-off
run in the working copy read 66.58 mW, because no whole sign-off run of the
partition was beside it there, so the partitions' own power was left out;
the release run counts each partition with the 9.652 mW of its own run.
