Flat power grid of the routed chip
==================================

The whole supply grid was analysed flat for the first time, fed only at the
ten taps, at 1.25 times the sustained run's power. The static drop meets the
2% limit on both nets. One Metal1 rail segment in the top's south margin
misses the current density limit, so the check fails.

Inputs
------

Two builds of the routed layouts were analysed, both from the working tree
after commit ab54c4d, with the bench and test cases of the working tree,
which held uncommitted changes. The supply wiring of the two builds is
identical at both levels, and only the cells and their power differ.

* Build A: the top's final DEF of 19:17 UTC on the partition's of 19:15.
* Build B: the top's final DEF of 20:23 UTC on the partition's of 20:22,
  the layouts in the build folder when the whole sign-off run of 20:28
  started.

Power comes from sign-off power runs on those final netlists. Each run's
exported layout was checked to hold the same instances as the DEF that the
analysis read, and the analysis itself stops on any difference.

=============================  ===========  ===========  ================================
run                            A (1x)       B (1x)       window
=============================  ===========  ===========  ================================
partition, ``dut.u_part0``     9.537 mW     9.537 mW     sustained
partition, ``dut.u_part1``     7.649 mW     7.649 mW     sustained
partition, ``dut.u_part2``     8.821 mW     8.821 mW     sustained
partition, ``dut.u_part3``     8.106 mW     8.106 mW     sustained
top                            70.681 mW    69.681 mW    sustained, partitions at zero
top, tail                      29.273 mW    28.398 mW    345,815 ns to the end, 504,151 ns
=============================  ===========  ===========  ================================

The verifier (``u_verify.*``, 2,206 instances) draws 5.17 mW in the
sustained window of build B and 11.19 mW in the tail, and the tail's share
is added, with 0.007 mW for its clock gate. In all, 115.0 mW at 1x gives
119.8 mA a net at 1.25 times (116.0 mW and 120.8 mA for build A).

Result
------

``make check-grid``, with ``BUILD`` pointing at a copy of build B's layouts
and power runs, took 31 s and about 1 GB. From its report:

.. code-block:: text

   VDD: 310862 free nodes (97870 after chains are folded), 15 tap nodes, 371313 resistors,
        3147 iterations in 6.8 s, relative residual 1.5e-09
   VDD: drawn 119.7807 mA, supplied by the taps 119.7807 mA
   net     worst mV  % supply  where
   VDD       14.987     1.249  Metal1 (3030.96, 873.18) um in ketch_mwd
   VSS       16.484     1.374  Metal1 (1490.64, 1504.44) um in ketch_mwd
   Metal1   0.7330   0.700 104.7%  VSS, followpin 0.44 um wide, Metal1 (1499.60, 45.36) um
            in ketch_mwd, to (1523.16, 45.36)
   FAIL  VSS: Metal1 carries 0.7330 mA/um, over 0.700, in 1 resistors of the layer
   GRID FAIL

=======================  ===============  ===============  ===============  ===============  ========
figure                   VDD, A           VDD, B           VSS, A           VSS, B           limit
=======================  ===============  ===============  ===============  ===============  ========
worst drop or rise       15.107 mV        14.987 mV        16.472 mV        16.484 mV        24 mV
at a partition's pins    14.16-14.48 mV   14.06-14.36 mV   15.56-15.77 mV   15.46-15.65 mV
inside a partition       14.49-14.89 mV   14.40-14.78 mV   15.93-16.21 mV   15.84-16.10 mV
=======================  ===============  ===============  ===============  ===============  ========

==========  ===========  ===========  =============  ===========  ===========
layer       use, A       use, B       cut layer      use, A       use, B
==========  ===========  ===========  =============  ===========  ===========
Metal1      105.4%       104.7%       Via1 to Via4   28.0%        27.8%
Metal5      6.2%         6.2%         TopVia1        20.0%        19.9%
TopMetal1   26.3%        26.1%        TopVia2        37.3%        37.1%
TopMetal2   37.0%        36.5%
==========  ===========  ===========  =============  ===========  ===========

The use is of 70% of the LEF's DC limit, and every worst wire and via of
both builds lies on VSS. Each partition adds only 0.34 to 0.45 mV below its
pins, so nearly all of the drop is the top's.

Cause of the Metal1 miss
------------------------

In the channel between ``u_part1`` and ``u_part2`` the top has a VSS
TopMetal1 stripe at x = 1499.6 um that runs from y = 44.73 um, the lowest
row, to the top of the partitions. Unlike its neighbours it does not reach
the ring. Its only way to the south VSS taps is a via stack onto the Metal1
rail at y = 45.36 um and along that rail to the stacks under the ring-fed
stripes at 1487.16 um and at 1523.16 um. The segment to 1523.16 um carries
0.323 mA in a 0.44 um rail in build B. The estimate on the placed top, below, showed
the same segment at 91% before the top was routed.

The stripe is drawn by the top's grid script, so the fix belongs there:
take the channel stripes down to the ring as the others are, or add a
TopMetal1 stub from that stripe to the ring. The check was not run on a
layout with such a fix.

Other runs
----------

These ran on build A, except where stated.

=======================================  =============================================
run                                      result
=======================================  =============================================
partition alone, fed at its pins,        0.585 mV VDD, 0.578 mV VSS; Metal1 12.6%,
builds A and B                           Via1 2.0%, TopVia1 1.4%: GRID PASS
(``make check-grid-partition``)
placed top, estimate (cells at           13.49 mV VSS, 12.92 mV VDD; Metal1 90.6% at the same
40 mW/mm2, SRAMs at 2.4 mW)              segment: GRID ESTIMATE
same solve at ``--tolerance`` 1e-8       worst nodes unchanged to 0.1 uV
and 1e-9
=======================================  =============================================

Each of these inputs was seen to fail with exit code 1:

=====================================================  ===========================================================
input                                                  message
=====================================================  ===========================================================
top DEF without the 950 TopVia2 arrays over            ``VDD: pieces with no path to a tap: 1 (43510 nodes,``
``u_part0``                                            ``1 drawing current, 9.9348 mA)``
top DEF without the VDD pins                           ``net VDD has no tap on the analysed wires``
partition DEF with ``+ WOBBLE`` on a rail              ``mwd_partition.token.def:45749: net VDD: '+ WOBBLE'``
                                                       ``is not read``
power table without one SRAM                           ``1 instances are missing from the power table``
                                                       ``(first u_bank0.u_sram.u_macro)``
power table with an instance that is not placed        ``1 instances with power are not in the layout``
                                                       ``(first u_ghost)``
a DEF that does not exist                              ``No such file or directory``
``--max-iterations 100``                               ``the solve did not converge in 100 iterations``
=====================================================  ===========================================================

``make check-grid-selftest`` checks the drops of one inverter at the end of
a rail against hand figures (3.464 mV through a via stack, 3.155 mV along
the rail) and passes. With a copy of the technology LEF whose Metal1 sheet
resistance was raised to 0.2 ohm/sq it found 4.229 and 4.674 mV and failed.

Not checked
-----------

* The figures are for builds A and B only. Neither build is a commit.
* The drop was not compared with sign-off's own per-level figure.
* Dynamic drop and the drop at the fast or slow corner's supply were not
  analysed.

After the fix
-------------

``flow/ketch_mwd/pdn.tcl`` now carries every TopMetal1 stripe that stops
in the south margin down to its net's south TopMetal2 ring side and joins
it there with a TopVia2 array (three VSS stripes, one in each channel). On
the whole run of f089e94, ``make check-grid`` passed::

   VDD       14.563     1.214  Metal1 (1490.88, 1485.54) um in ketch_mwd
   VSS       17.402     1.450  Metal1 (1530.00, 1640.52) um in ketch_mwd
   Metal1       0.4842    0.700  69.2%  VSS, followpin 0.44 um wide, Metal1 (1499.60, 45.36) um in ketch_mwd, to (1523.16, 45.36)
   TopVia2      2.3304    7.000  33.3%  VSS, via6_7_2200_5000_2_1_1960_1960 (2 cuts) at (1499.60, 8.68) um in ketch_mwd
   GRID PASS

The segment still carries the current of the rows around the channel's
foot, now at 69.2% of its share, and sign-off's DRC and grid checks passed
on the changed grid.

