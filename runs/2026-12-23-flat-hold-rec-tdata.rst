Flat hold at rec_tdata[4], and dangling wiring on the tops
==========================================================

Release 1.2's run read a flat hold slack of +0.059 ns at ``rec_tdata[4]``
(functional mode, fast corner) on the changed top, against +0.071 ns on
release 1.1's top, while sign-off's own hold of both tops stayed at
+0.081 ns. The changed top is release 1.1's top with 20 spare cells rewired
and 51 nets rerouted on Metal1 to Metal5, so we looked for what moved a
path that the change does not touch. The second part of this record checks
that the TopMetal branch which release 1.2 left on ``win1_hash[2]`` is gone
from release 1.3's routed top.

Runs
----

Both tops were timed with the same partition, whose final DEF is release
1.1's (``ef7f4b5d``). Release 1.1's top is its final DEF ``043e8658`` and
the changed top is release 1.2's final DEF ``240920a3``, byte for byte as
released.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1 top
     - release 1.2 top
   * - sign-off ``--only parasitics``, partition
     - pass, 3 of 3
     - (same run)
   * - sign-off ``--only parasitics,slack``, top
     - pass, 3 of 3 and 72 of 72
     - pass, 3 of 3 and 72 of 72
   * - ``make flat-timing FLAT_PARASITICS=signoff``
     - PASS
     - PASS

Each sign-off run had its own ``--out``, and the top runs used
``signoff/ketch_mwd.toml`` with ``build`` set to a folder of links to that
top's stages. ``FLAT_SIGNOFF_TOP`` and ``FLAT_SIGNOFF_PARTITION`` named the
runs. The flat reports give the release run's figures again::

   release 1.1: func_fast     1.490   0.000   0.071   0.000    38     0 | ... |   1.489   0.084   1.490   0.081
   release 1.2: func_fast     1.490   0.000   0.059   0.000    38     0 | ... |   1.489   0.084   1.490   0.081
   release 1.1:      0.071  top       u_record_out.data[4]$_DFFE_PP0P_/Q  rec_tdata[4]
   release 1.2:      0.059  top       u_record_out.data[4]$_DFFE_PP0P_/Q  rec_tdata[4]

The slow corner reads +0.271 ns on both, and shift mode at fast moves
from +0.071 to +0.059 ns with functional mode.

The two paths
-------------

We reported the path to ``rec_tdata[4]`` with every clock stage, slew and
load in a timing session set up as ``scripts/flat_timing.tcl`` sets up its
fast run. Launch and data are the same on both layouts to 0.1 ps. Only the
capture side differs.

.. list-table::
   :header-rows: 1

   * - point (fast, ns)
     - release 1.1
     - release 1.2
   * - clock at ``u_record_out.data[4]``
     - 1.099, slew 0.028
     - 1.099, slew 0.028
   * - Q (``sg13g2_sdfrbpq_1``, 19 fF)
     - +0.155, slew 0.053, 1.254
     - +0.155, slew 0.053, 1.254
   * - ``output358`` (``sg13g2_buf_1``, 22 fF)
     - +0.079, slew 0.052, 1.333
     - +0.079, slew 0.052, 1.333
   * - ``rec_tdata[4]``
     - +0.001, arrival 1.334
     - +0.001, arrival 1.334
   * - reference register
     - ``u_part2/u_bank1.u_queue.g_place[4].place[7]``
     - ``u_part0/u_bank0.capture_tag[14]``
   * - clock at the reference (late)
     - 1.246
     - 1.246
   * - hold uncertainty
     - +0.050
     - +0.050
   * - clock reconvergence pessimism
     - -0.033
     - -0.021
   * - required
     - 1.263
     - 1.275
   * - slack
     - +0.071
     - +0.059

From the two ``hold.rpt`` files of the flat run::

   release 1.1:  -0.033    1.263   clock reconvergence pessimism
                           1.263 ^ u_part2/u_bank1.u_queue.g_place[4].place[7]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   release 1.2:  -0.021    1.275   clock reconvergence pessimism
                           1.275 ^ u_part0/u_bank0.capture_tag[14]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)

The launch register's clock comes down ``clkbuf_0_clk``,
``clkbuf_1_0_0_clk`` and ``clkbuf_2_1__f_clk``. The reference in
``u_part2`` leaves that path after ``clkbuf_2_1__f_clk``, where the early
and late arrivals are 0.3101 and 0.3427 ns, so it gets 0.0326 ns of
pessimism back. The reference in ``u_part0`` leaves it after
``clkbuf_1_0_0_clk`` (0.1972 and 0.2180 ns) and gets 0.0208 ns back. That
difference is the 12 ps.

Cause
-----

The output delays of the record stream are set against a reference pin,
which ``at_mean_arrival`` chooses as the register whose clock arrival is
nearest the clock's mean over all rising-edge registers. In flat timing
those are the 20,966 registers of the top and the four partitions, and
many lie within a femtosecond or two of the mean. The three nearest at
the fast corner, each with its distance from the mean and its arrival in ns:

==================  ==================  ===============================================
release 1.1         release 1.2         register
==================  ==================  ===============================================
0.5 fs, 1.1863855   3.9 fs, 1.1864055   ``u_part2/u_bank1.u_queue.g_place[4].place[7]``
1 fs, 1.186385      5 fs, 1.186405      ``u_part2/u_bank0.u_queue.g_place[12].place[0]``
6.0 fs, 1.186380    3.4 fs, 1.186406    ``u_part0/u_bank0.capture_tag[14]``
==================  ==================  ===============================================

The mean moved from 1.186386 to 1.186409 ns. The change's new wires moved
no cell and no clock wire, but their coupling changed the extracted
capacitance of 116 clock nets by up to 0.75 fF at the fast corner
(``clknet_1_0_0_clk`` by +0.05 fF). That shifted the arrivals by 0.02 to
0.03 ps, and another register came first by half a femtosecond, at the
1 fs resolution at which the arrivals are read.

Setting each reference on each layout confirms it:

=================================  ===========  ===========
reference for the outputs          release 1.1  release 1.2
=================================  ===========  ===========
``u_part2 ... place[7]``           +0.0711 ns   +0.0711 ns
``u_part0 ... capture_tag[14]``    +0.0592 ns   +0.0592 ns
=================================  ===========  ===========

Among the 60 registers nearest the mean at the fast corner, all within
0.12 ps of it, the hold slack at ``rec_tdata[4]`` takes one of three
values depending on where the register's clock leaves the record
registers' path: +0.059 ns for 24 of them (``u_part0``), +0.071 ns for 27
(``u_part1`` and ``u_part2``) and +0.093 ns for 9 (top registers in
``u_front_end``) on release 1.1's layout, and 24, 28 and 8 on release
1.2's. At the slow corner both layouts chose
``u_part0/lane0_data_q[13]`` and read +0.2714 ns, and the 60 nearest
registers would give +0.271 to +0.375 ns.

Every output of ``clk`` moved with the reference at the fast corner, in
hold and setup alike: 113 outputs by -0.011 to -0.013 ns,
``scan_out[8]`` to ``scan_out[11]`` (the chains of ``u_part2``) by -0.058
to -0.066 ns and ``scan_out[0]`` to ``scan_out[3]`` (``u_part0``) by
+0.055 to +0.076 ns. The 42 outputs of ``clk_ctl`` did not move. Sign-off's
own timing of each top, with the partitions as timing views, has only the
top's registers in its mean. Its reference also changed
(``u_front_end.u_window_hash.end_gen_delay[19]`` to
``u_front_end.u_line_buffer.word_start[20]``), but there the hold at
``rec_tdata[4]`` moved by 0.014 ps::

   release 1.1: slack  min  output hold  1  0.185263  rec_tdata[4]  u_record_out.data[4]$_DFFE_PP0P_/Q
   release 1.2: slack  min  output hold  1  0.185249  rec_tdata[4]  u_record_out.data[4]$_DFFE_PP0P_/Q

So the change did not couple onto the path or its clock, and no load
changed. Flat timing chose another reference register, whose clock shares
a shorter stretch of the tree with the record registers. Release 1.1's
layout reads the same +0.059 ns with that reference, so no design change
is needed. The flat figure at the top's ports can move by this much
whenever a layout change shifts the mean by a femtosecond: by 12 to 34 ps at
``rec_tdata`` and up to 76 ps at the partitions' ``scan_out`` ports. Flat
timing would be steadier with a reference taken from the top's registers
alone, as sign-off's top run takes it. That is not changed here.

Dangling wiring
---------------

``scripts/dangling_wires.py`` reads a DEF with the technology LEF and the
LEF of every cell and macro placed, and lists the dangling ends of its
signal nets. An end is a wire end, or one side of a via, whose metal
touches no pin, wire or via of its own net on that layer. A wire's metal
is its centre line widened by half the layer's width, and its ends reach
out by their DEF extension or else by half the width. Pins are the LEF
port shapes placed with each component's orientation, and the top's own
pins come from the PINS section. A patch (``RECT``) joins what it touches
but holds up no end by itself. The script then takes away every wire or
via with a free side, or with at most one other wire, via or pin touching
it, until none is left, and reports the wiring taken away as a branch with
its length by layer. It exits 1 if any branch is found and 2 if a file
cannot be read or holds a construct it does not read (a polygon,
non-default rule or taper rule). With ``--short`` it lists branches with
less wire than the limit apart, as the router's own, and fails only on
longer ones.

.. code-block:: sh

   python3 scripts/dangling_wires.py build/ketch_mwd/final/ketch_mwd.def \
     --lef $PLATFORM_DIR/lef/sg13g2_tech.lef --lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef \
     --lef $PLATFORM_DIR/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
     --lef build/mwd_partition/views/mwd_partition.lef --report build/ketch_mwd/checks/dangling.rpt

============================  ==========  ============  ==============  ======
layout                        final DEF   routed nets   dangling ends   result
============================  ==========  ============  ==============  ======
release 1.1 top               043e8658    39,725        0               PASS
release 1.2 changed top       240920a3    39,745        1               FAIL
release 1.3 top               3e6911b2    39,984        0               PASS
partition of all three        ef7f4b5d    17,538        0               PASS
============================  ==========  ============  ==============  ======

Release 1.3's top is a routed build of main's sources at e3bacda with the
pins held.

On the changed top the one end is the TopVia1 at the east end of the
TopMetal2 wire, whose Metal5 side touches nothing::

   layer       ends
   Metal5         1

   branches 1
     u_front_end.u_window_hash.win1_hash\[2\]: 1347.380 um of wire (Metal1 315.840, Metal2 316.380,
       Metal3 3.290, Metal5 0.110, TopMetal1 0.400, TopMetal2 711.360), 12 vias
       end: via on Metal5 at (1492.760 1223.880)

   FAIL 1 dangling branches

The branch is the 0.71 mm on TopMetal2 that the run record "Metal-only
change of the top: routing the changed nets" names, and also the 0.63 mm
of Metal1 and Metal2 that runs west and south to it from near the
register. The net's three pins are served by the rest of its wiring. On
release 1.3's top ``win1_hash[2]`` joins three pins on Metal1 to Metal3,
with no dangling end. The router left no dangling end on
any of the three layouts it routed, so there is no short kind to count
apart, and the runs above use no ``--short`` limit.

The script was seen to fail on copies of the partition's DEF with one
change each to net ``_00001_``, on the partition's DEF read with FS
placements taken as N, and on release 1.1's top without the partition's
LEF:

==================================  ==========================================  ====
change                              listed                                      exit
==================================  ==========================================  ====
2 um Metal3 wire from a via         2.000 um (Metal3), end on Metal3            1
30 um Metal4 wire from a bend       30.000 um (Metal4), end on Metal4           1
Via3 on a Metal3 wire               no wire, 1 via, end on Metal4               1
Via1 at a pin taken away            145.320 um (Metal2 to Metal4), 3 vias,      1
                                    end on Metal2
FS placements read as N             19,968 ends, 16,845 branches                1
no LEF of ``mwd_partition``         "no LEF of mwd_partition (u_part1)"         2
==================================  ==========================================  ====

With ``--short 5`` the first and third are listed as short branches and
the run passes, while the second and fourth still fail.

What was not checked
--------------------

- An open net whose pieces each reach a pin has no dangling end, so the
  script does not find it. Sign-off's routing check finds opens.
- Two equal wires of one net hold each other up, and so do the pieces of
  a closed ring, so neither would be taken away.
- Supply nets are not read.
- The reference registers were compared at the fast corner of functional
  mode. Shift mode moved the same way in the flat report and was not
  looked at path by path.
