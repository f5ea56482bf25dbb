Flat against hierarchical timing
================================

The release run of f089e94 read the top's worst setup slack at +0.426 ns
with the partitions as timing views and at +0.254 ns flat, with the
partitions' netlists and sign-off's extraction of both levels
(``make flat-timing FLAT_PARASITICS=signoff``). Both figures are of the
same path::

    Startpoint: u_part0/u_bank1.insert_drop$_DFF_PN0_
    Endpoint: u_counters.insert_drop_count[2]$_DFF_PP0_
      ... u_part0/output144/X (sg13g2_buf_1)  1.078  4.406
      ... load_slew56270/X (sg13g2_buf_1)     1.296  5.702
                                              0.254   slack (MET)

a partition output through its port buffer and a long top-level net into
the counters. The view was the optimistic side. The partition's timing
views were written from the flow's own SPEF, which had two faults (see the
correlation record): the cut layers' resistance had been set some 10,000
times below the technology LEF's by the stage settings, and one SPEF with
nominal capacitance served every corner, where sign-off scales it by 1.12 at
the slow corner. The slow view therefore gave the partition's internal
paths and its output drivers less delay than sign-off's extraction gives
them, and the top inherited that on every path that leaves a partition.

Fix
---

The final stage now extracts as sign-off does and writes a SPEF for each
corner, and the partition's abstract reads the SPEF of the corner whose
view it writes (``flow/mwd_partition/abstract.tcl``). Nothing in the flat
script or the figures was changed.

Result
------

Development build of d90c92e, sign-off runs q2 of both levels (slack,
electrical and clocks), ``make flat-timing FLAT_PARASITICS=signoff`` on
those runs:

===========  ===================  ===================  ===========
run          top with views (ns)  flat (ns)            views - flat
===========  ===================  ===================  ===========
func slow    setup 0.751          setup 0.748          0.003
func fast    hold 0.099           hold 0.099           0.000
shift slow   setup 17.482         setup 17.629         -0.147
shift fast   hold 0.099           hold 0.099           0.000
===========  ===================  ===================  ===========

The functional figures agree within 3 ps, against 172 ps before. Shift
setup differs by 0.15 ns at 40 ns of period; it was not looked into, since
its slack is 17 ns. The path across the partition boundary that was worst
before now has 1.154 ns of slack flat; the worst flat path is now inside
the top (0.748 ns). The release run's figures are in the README.
