Correlation of the flow's final timing with sign-off
====================================================

The ECO stage keeps 0.6 ns of setup margin, 15% of slew and 20% of
capacitance margin, and swaps a drive-1 cell for its drive-2 twin above
0.255 pF. Each of these figures stands for the distance between our own
extraction and sign-off's. This run measures that distance endpoint by
endpoint on the layouts of the f089e94 release, so that the margins can be
set from figures rather than from one path.

How it is measured
------------------

``make correlation`` (``scripts/correlation.mk``) takes, for each level, the
20 worst setup endpoints of sign-off's functional mode at the slow corner and
the 20 worst hold endpoints at the fast corner. They come from the endpoint
facts that sign-off's timing run writes beside its path reports
(``timing/func/<corner>/sta.tsv``), which list the worst path of every
endpoint in every path group. ``scripts/correlation.tcl`` then loads the
level's final database in the router exactly as the flow's final reports do
(the level's libraries for that corner, ``load_stage`` with the level's SDC,
then the SPEF), and writes the worst path to every endpoint with its
startpoint and check. ``scripts/correlation.py`` joins the two by endpoint
pin and writes ``build/<level>/checks/correlation.rpt``. The report has the
table of the 40 endpoints (sign-off slack, flow slack and the gap, flow minus
sign-off), the largest and mean gap, the worst slack of each side, and the
gap by kind of path, both near sign-off's worst (within 0.5 ns for setup and
0.1 ns for hold) and over every endpoint. A positive gap is one where the
flow is optimistic. The kinds are read from the names: a pin of an SRAM
(``u_macro/``), a partition pin at the top (``u_partN/``), a port of the
level, a reset (recovery or removal checks, or a path from ``u_reset_*``),
and register to register for the rest. A last section compares, net by net
at the slow corner, the capacitance and slews of the flow's SPEF with those
of sign-off's SPEF read into the same database, so the target also needs
sign-off's ``parasitics`` folder.

``CORRELATION_SPEF`` picks the parasitics that the flow side reads:
``corner`` (the default, the flow's SPEF of each corner,
``<design>_<corner>.spef``), ``nominal`` (the flow's single SPEF for both
corners, as in this release), ``extracted`` (the SPEFs that
``make correlation-extract`` writes from the final databases with sign-off's
method, below) or ``signoff`` (sign-off's own SPEFs). The commands run here
were, with ``BUILD`` pointing at a copy of the release run's build folder
(``make signoff`` in a clean clone of f089e94; partition DEF ``3805e738``,
top DEF ``0aa8c174``, first eight digits of their SHA-256)::

    make -f Makefile -f scripts/correlation.mk correlation BUILD=... CORRELATION_SPEF=nominal
    make -f Makefile -f scripts/correlation.mk correlation-extract BUILD=...
    make -f Makefile -f scripts/correlation.mk correlation BUILD=... CORRELATION_SPEF=extracted
    make -f Makefile -f scripts/correlation.mk correlation BUILD=... CORRELATION_SPEF=signoff

Each level takes four short timing runs in the router and a few seconds in
all. ``correlation-extract`` sets each cut layer's resistance to the
technology LEF's figure (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2
ohm), extracts with the platform's rule file and writes one SPEF for each
corner that differs only in ``*C_UNIT`` (1.12 pF slow, 1 typical, 0.88
fast), which is how sign-off's SPEFs of this release were made.

The target fails on a missing input, on a line of sign-off's facts, path
reports or our own tables that it cannot read, on a table cut short, and on
an endpoint of sign-off's 20 that the flow's timing does not list. Of
sign-off's facts, the slack and worst lines are read field by field, and
every other line must begin with one of the record kinds that sign-off's
timing run writes. The least
slack in sign-off's path report must also match the worst slack in its facts,
which ties the two files to one run. It was seen to fail on each of these:
the default ``CORRELATION_SPEF=corner`` on this release, which has no SPEF
for each corner (``correlation: .../mwd_partition_slow.spef is missing``), a
build folder without the top's final database, a slack of ``0.5x`` in
sign-off's facts, a line ``Endpoint moved by hand`` in sign-off's
``setup.rpt``, sign-off's facts without their end record, the flow's hold
table without its worst lines, one of sign-off's 20 worst setup endpoints
taken out of the flow's table (``1 of sign-off's worst max endpoints are not
in the flow's timing, such as u_bank0.read_word[18]$_DFF_PN0_/D``), and a
slew of ``slow`` in a table of loads.

Before: the flow's single SPEF
------------------------------

These are the 40 endpoints of each level with the SPEF that the release's
flow wrote, read for both corners. Slack and gap in ns. The startpoints are
in the reports.

``mwd_partition``, setup at the slow corner (largest -0.002 ns, mean -0.006 ns, least -0.009 ns):

==  =====================================  ========  =====  ======  ========
#   endpoint                               sign-off  flow   gap     kind
==  =====================================  ========  =====  ======  ========
1   ``u_bank0.read_word[18]$_DFF_PN0_/D``  1.004     0.997  -0.007  SRAM pin
2   ``u_bank0.read_word[17]$_DFF_PN0_/D``  1.005     0.998  -0.007  SRAM pin
3   ``u_bank0.read_word[15]$_DFF_PN0_/D``  1.006     0.998  -0.008  SRAM pin
4   ``u_bank0.read_word[39]$_DFF_PN0_/D``  1.006     1.003  -0.003  SRAM pin
5   ``u_bank0.read_word[16]$_DFF_PN0_/D``  1.006     0.998  -0.008  SRAM pin
6   ``u_bank0.read_word[38]$_DFF_PN0_/D``  1.006     1.003  -0.003  SRAM pin
7   ``u_bank0.read_word[40]$_DFF_PN0_/D``  1.007     1.003  -0.004  SRAM pin
8   ``u_bank0.read_word[36]$_DFF_PN0_/D``  1.008     1.004  -0.004  SRAM pin
9   ``u_bank0.read_word[35]$_DFF_PN0_/D``  1.008     1.004  -0.004  SRAM pin
10  ``u_bank0.read_word[3]$_DFF_PN0_/D``   1.009     1.002  -0.007  SRAM pin
11  ``u_bank0.read_word[37]$_DFF_PN0_/D``  1.009     1.005  -0.004  SRAM pin
12  ``u_bank0.read_word[4]$_DFF_PN0_/D``   1.010     1.003  -0.008  SRAM pin
13  ``u_bank0.read_word[8]$_DFF_PN0_/D``   1.010     1.002  -0.009  SRAM pin
14  ``u_bank0.read_word[1]$_DFF_PN0_/D``   1.010     1.003  -0.008  SRAM pin
15  ``u_bank0.read_word[2]$_DFF_PN0_/D``   1.011     1.003  -0.008  SRAM pin
16  ``u_bank0.read_word[41]$_DFF_PN0_/D``  1.011     1.009  -0.002  SRAM pin
17  ``u_bank0.read_word[0]$_DFF_PN0_/D``   1.011     1.004  -0.007  SRAM pin
18  ``u_bank0.read_word[43]$_DFF_PN0_/D``  1.012     1.010  -0.002  SRAM pin
19  ``u_bank0.read_word[42]$_DFF_PN0_/D``  1.012     1.010  -0.002  SRAM pin
20  ``u_bank0.read_word[14]$_DFF_PN0_/D``  1.012     1.004  -0.008  SRAM pin
==  =====================================  ========  =====  ======  ========

``mwd_partition``, hold at the fast corner (largest +0.020 ns, mean +0.003 ns, least -0.010 ns):

==  ========================================================  ========  =====  ======  ====================
#   endpoint                                                  sign-off  flow   gap     kind
==  ========================================================  ========  =====  ======  ====================
1   ``u_bank1.u_sram.u_macro/A_DIN[51]``                      0.065     0.062  -0.003  SRAM pin
2   ``u_bank1.u_sram.u_macro/A_DIN[59]``                      0.067     0.063  -0.004  SRAM pin
3   ``u_bank1.u_sram.u_macro/A_DIN[52]``                      0.073     0.070  -0.003  SRAM pin
4   ``u_bank1.u_sram.u_macro/A_DIN[56]``                      0.077     0.074  -0.003  SRAM pin
5   ``u_bank1.u_sram.u_macro/A_DIN[53]``                      0.078     0.072  -0.005  SRAM pin
6   ``u_bank1.u_sram.u_macro/A_DIN[57]``                      0.078     0.076  -0.002  SRAM pin
7   ``u_bank0.u_sram.u_macro/A_DIN[18]``                      0.079     0.099  +0.020  SRAM pin
8   ``u_bank1.u_sram.u_macro/A_DIN[61]``                      0.079     0.086  +0.007  SRAM pin
9   ``u_bank1.u_sram.u_macro/A_DIN[54]``                      0.079     0.078  -0.001  SRAM pin
10  ``u_bank0.u_sram.u_macro/A_ADDR[8]``                      0.081     0.087  +0.006  SRAM pin
11  ``u_bank1.u_sram.u_macro/A_DIN[58]``                      0.087     0.099  +0.012  SRAM pin
12  ``u_bank1.u_queue.g_place[8].place[37]$_DFFE_PN0P_/SCD``  0.089     0.096  +0.007  register to register
13  ``u_tracker.g_record[1].dx[8]$_DFFE_PN0P_/SCD``           0.089     0.105  +0.017  register to register
14  ``u_bank1.u_queue.g_place[8].place[38]$_DFFE_PN0P_/SCD``  0.089     0.097  +0.008  register to register
15  ``u_bank0.u_queue.g_place[3].place[13]$_DFFE_PN0P_/SCD``  0.091     0.090  -0.001  register to register
16  ``u_bank1.u_queue.g_place[8].place[35]$_DFFE_PN0P_/SCD``  0.091     0.098  +0.007  register to register
17  ``u_bank1.u_sram.u_macro/A_DIN[0]``                       0.092     0.095  +0.003  SRAM pin
18  ``u_bank0.u_queue.g_place[3].place[14]$_DFFE_PN0P_/SCD``  0.092     0.091  -0.001  register to register
19  ``join_gap_q[4]$_DFF_PN0_/D``                             0.093     0.083  -0.010  level port
20  ``u_bank0.u_sram.u_macro/A_DIN[50]``                      0.093     0.109  +0.015  SRAM pin
==  ========================================================  ========  =====  ======  ====================

``ketch_mwd``, setup at the slow corner (largest +0.475 ns, mean +0.103 ns, least +0.025 ns):

==  =================================================================  ========  =====  ======  ====================
#   endpoint                                                           sign-off  flow   gap     kind
==  =================================================================  ========  =====  ======  ====================
1   ``u_counters.insert_drop_count[2]$_DFF_PP0_/D``                    0.426     0.901  +0.475  partition port
2   ``u_front_end.g_pair[2].u_column_hash.even_part[90]$_DFF_PP0_/D``  0.427     0.774  +0.347  register to register
3   ``u_front_end.g_pair[2].u_column_hash.even_part[89]$_DFF_PP0_/D``  0.455     0.760  +0.304  register to register
4   ``u_verify.dst_row[27]$_DFFE_PP0P_/D``                             0.463     0.513  +0.050  register to register
5   ``u_front_end.u_line_buffer.g_sram[6].captured[9]$_DFF_PP0_/D``    0.472     0.521  +0.048  SRAM pin
6   ``u_front_end.u_line_buffer.g_sram[6].captured[55]$_DFF_PP0_/D``   0.481     0.523  +0.042  SRAM pin
7   ``u_front_end.u_line_buffer.g_sram[6].captured[63]$_DFF_PP0_/D``   0.484     0.524  +0.041  SRAM pin
8   ``u_front_end.u_line_buffer.g_sram[4].captured[9]$_DFF_PP0_/D``    0.498     0.544  +0.046  SRAM pin
9   ``u_front_end.u_line_buffer.g_sram[6].captured[6]$_DFF_PP0_/D``    0.510     0.549  +0.039  SRAM pin
10  ``u_front_end.u_line_buffer.g_sram[7].captured[49]$_DFF_PP0_/D``   0.518     0.553  +0.035  SRAM pin
11  ``u_front_end.u_line_buffer.g_sram[3].captured[62]$_DFF_PP0_/D``   0.529     0.571  +0.042  SRAM pin
12  ``u_front_end.u_line_buffer.g_sram[6].captured[14]$_DFF_PP0_/D``   0.537     0.569  +0.032  SRAM pin
13  ``u_front_end.u_line_buffer.g_sram[4].captured[0]$_DFF_PP0_/D``    0.549     0.604  +0.055  SRAM pin
14  ``u_front_end.u_pixel_in.framing_error_event$_DFF_PP0_/D``         0.557     0.886  +0.329  partition port
15  ``u_front_end.u_line_buffer.g_sram[6].captured[28]$_DFF_PP0_/D``   0.561     0.602  +0.040  SRAM pin
16  ``u_front_end.u_line_buffer.g_sram[7].captured[51]$_DFF_PP0_/D``   0.580     0.610  +0.030  SRAM pin
17  ``u_front_end.u_line_buffer.g_sram[6].captured[45]$_DFF_PP0_/D``   0.590     0.618  +0.028  SRAM pin
18  ``u_front_end.u_line_buffer.g_sram[6].captured[31]$_DFF_PP0_/D``   0.598     0.631  +0.033  SRAM pin
19  ``u_front_end.u_line_buffer.g_sram[6].captured[47]$_DFF_PP0_/D``   0.598     0.624  +0.025  SRAM pin
20  ``u_front_end.u_line_buffer.g_sram[7].captured[8]$_DFF_PP0_/D``    0.600     0.626  +0.026  SRAM pin
==  =================================================================  ========  =====  ======  ====================

``ketch_mwd``, hold at the fast corner (largest +0.015 ns, mean +0.007 ns, least -0.006 ns):

==  ================================================================  ========  =====  ======  ========
#   endpoint                                                          sign-off  flow   gap     kind
==  ================================================================  ========  =====  ======  ========
1   ``u_front_end.u_line_buffer.g_sram[5].u_sram.u_macro/A_ADDR[3]``  0.067     0.082  +0.015  SRAM pin
2   ``u_front_end.u_line_buffer.g_sram[1].u_sram.u_macro/A_DIN[41]``  0.068     0.075  +0.008  SRAM pin
3   ``u_front_end.u_line_buffer.g_sram[0].u_sram.u_macro/A_DIN[11]``  0.070     0.076  +0.006  SRAM pin
4   ``u_front_end.u_line_buffer.g_sram[0].u_sram.u_macro/A_DIN[41]``  0.071     0.083  +0.012  SRAM pin
5   ``u_front_end.u_line_buffer.g_sram[0].u_sram.u_macro/A_DIN[20]``  0.073     0.075  +0.002  SRAM pin
6   ``u_front_end.u_line_buffer.g_sram[0].u_sram.u_macro/A_DIN[29]``  0.074     0.085  +0.011  SRAM pin
7   ``u_front_end.u_line_buffer.g_sram[0].u_sram.u_macro/A_DIN[19]``  0.074     0.079  +0.005  SRAM pin
8   ``u_front_end.u_line_buffer.g_sram[1].u_sram.u_macro/A_DIN[47]``  0.079     0.089  +0.010  SRAM pin
9   ``u_front_end.u_line_buffer.g_sram[1].u_sram.u_macro/A_DIN[39]``  0.080     0.093  +0.013  SRAM pin
10  ``u_front_end.u_line_buffer.g_sram[0].u_sram.u_macro/A_DIN[37]``  0.084     0.089  +0.006  SRAM pin
11  ``u_front_end.u_line_buffer.g_sram[1].u_sram.u_macro/A_DIN[60]``  0.085     0.090  +0.005  SRAM pin
12  ``u_front_end.u_line_buffer.g_sram[5].u_sram.u_macro/A_DIN[51]``  0.086     0.094  +0.008  SRAM pin
13  ``u_front_end.u_line_buffer.g_sram[1].u_sram.u_macro/A_DIN[38]``  0.089     0.101  +0.012  SRAM pin
14  ``u_front_end.u_line_buffer.g_sram[2].u_sram.u_macro/A_DIN[44]``  0.090     0.096  +0.006  SRAM pin
15  ``u_front_end.u_line_buffer.g_sram[1].u_sram.u_macro/A_DIN[20]``  0.092     0.086  -0.006  SRAM pin
16  ``u_front_end.u_line_buffer.g_sram[1].u_sram.u_macro/A_DIN[57]``  0.094     0.100  +0.006  SRAM pin
17  ``u_front_end.u_line_buffer.g_sram[0].u_sram.u_macro/A_DIN[32]``  0.095     0.092  -0.003  SRAM pin
18  ``u_front_end.u_line_buffer.g_sram[0].u_sram.u_macro/A_DIN[21]``  0.095     0.102  +0.007  SRAM pin
19  ``u_front_end.u_line_buffer.g_sram[0].u_sram.u_macro/A_DIN[9]``   0.096     0.102  +0.006  SRAM pin
20  ``u_front_end.u_line_buffer.g_sram[3].u_sram.u_macro/A_DIN[56]``  0.097     0.110  +0.013  SRAM pin
==  ================================================================  ========  =====  ======  ========

The worst setup slack of the top is 0.426 ns in sign-off and 0.513 ns in
the flow, at different endpoints. Sign-off's worst endpoint
(``u_counters.insert_drop_count[2]``) has 0.901 ns in the flow. The
partition's worst setup slack is 1.004 ns in sign-off and 0.997 ns in the
flow. Hold differs by less than 10 ps in the worst slack of either level.

Where the gap is largest
------------------------

Near sign-off's worst setup slack (within 0.5 ns of it), the gap is small
on the SRAM read paths (at most +0.055 ns at the top), because the SRAM's
clock-to-output time dominates them. It is large on three kinds of path:

- Partition outputs that drive long nets across the top:
  ``u_part0/insert_drop[1]`` to ``u_counters`` (+0.475 ns) and
  ``u_part2/req_ready`` to ``u_pixel_in`` (+0.329 ns).
- Register paths through weakly driven nets with slews of 0.7 to 1.4 ns in
  ``u_window_hash`` and ``u_column_hash`` (+0.489 ns at
  ``u_window_hash.history[7]``, +0.347 ns at ``even_part[90]``).
- The enables of the partition's clock gates (``clockgate$_*/GATE``), which
  are all 96 of its register paths near the worst slack (+0.15 to +0.23 ns).

The path to ``insert_drop_count[2]`` shows how the gap builds up. With
sign-off's SPEF, the partition output's load reads 0.160 pF where the flow's
SPEF gives 0.144 pF, and the slew after the next buffer reads 1.32 ns where
the flow's gives 1.19 ns. The data arrive 0.616 ns later and the capturing
clock 0.159 ns later, so the slack drops by 0.475 ns. The clock tree itself
reads 7 to 9% slower with sign-off's SPEF (launch latency 0.809 against
0.744 ns, capture latency 2.449 against 2.290 ns on this path).

Over every endpoint, the reset's recovery paths have the largest mean setup
gap (+0.139 ns at the top, up to +0.363 ns at
``u_crossbar.lane0_data[42]``), but none is within 0.5 ns of the worst. Hold
gaps are small: near the worst hold slack the largest is +0.033 ns at the
top and +0.027 ns in the partition, both on SRAM data inputs.

Cause
-----

Three differences in the parasitics explain the gap, and nothing else does.
With sign-off's own SPEFs read into the flow's timing run
(``CORRELATION_SPEF=signoff``), the 40 endpoints of each level agree within
7 ps and the worst slacks within 2 ps, so the SDC, libraries, clock
propagation and derates are read alike on both sides.

- Via resistance. The final database stores setRC.tcl's cut resistances
  (Via1 2.0 ohm). ``load_stage`` sources setRC.tcl again, after which the
  database reads 0.002 ohm for Via1 to Via4, 0.0004 for TopVia1 and 0.00022
  for TopVia2 (printed with ``getResistance`` after each step). The flow's
  final extraction, and the ECO stage's, which is made the same way, were
  therefore made with almost no via resistance. That is about 10,000 times
  below the LEF, not the tenfold difference that setRC.tcl intends. The total
  resistance of a net in the flow's SPEF is a median 0.18 times sign-off's
  in the partition and 0.17 times at the top.
- Corner scaling. The flow reads one SPEF at ``*C_UNIT 1 PF`` for both
  corners, where sign-off reads 1.12 at the slow corner and 0.88 at the fast
  one. Nets of 0.05 pF or more carry a median 1.07 (partition) and 1.09
  (top) times the flow's capacitance in sign-off at the slow corner, pin
  capacitance included.
- The extractor. With the LEF's cut resistances and the same rule file, the
  router's extraction gives a median 5.4% (partition) and 6.4% (top) more
  capacitance per net than sign-off's OpenROAD extraction of the same
  layout, mostly as more coupling capacitors on small nets. Nets of 0.05 pF
  or more read 0.99 of sign-off's. Resistances agree within 0.5%.
  Extracting the partition from its final DEF instead of its database gave
  the same SPEF, so the difference lies in the extractor and not in the
  layout that it reads.

Expected after: the final extraction made as sign-off makes it
-----------------------------------------------------------------

With ``CORRELATION_SPEF=extracted`` the flow's reading moves onto sign-off's.
The remaining difference is the extractor's extra capacitance, which makes
the flow slightly pessimistic on paths with many short nets. Gap in ns,
largest / mean / least over each set of 20, then the worst slack's gap:

.. list-table::
   :header-rows: 1

   * - level, check
     - flow's SPEF
     - extracted as sign-off
     - sign-off's SPEF
   * - ``mwd_partition``, setup
     - -0.002 / -0.006 / -0.009; -0.007
     - +0.003 / +0.001 / -0.001; -0.030
     - 0.000 / 0.000 / 0.000; 0.000
   * - ``mwd_partition``, hold
     - +0.020 / +0.003 / -0.010; -0.003
     - +0.013 / +0.003 / -0.008; +0.005
     - 0.000 / 0.000 / -0.007; 0.000
   * - ``ketch_mwd``, setup
     - +0.475 / +0.103 / +0.025; +0.087
     - +0.005 / -0.014 / -0.082; -0.069
     - +0.001 / -0.001 / -0.003; -0.002
   * - ``ketch_mwd``, hold
     - +0.015 / +0.007 / -0.006; +0.008
     - +0.006 / +0.004 / +0.002; +0.006
     - 0.000 / 0.000 / 0.000; 0.000

Near sign-off's worst setup slack, the largest gap with the new extraction
is +0.011 ns at the top and +0.006 ns in the partition, and the flow is up
to 0.130 ns pessimistic. Near the worst hold
slack the largest gap is +0.013 ns at both levels. The top's worst setup
slack would read 0.357 ns in the flow against sign-off's 0.426 ns.

Sign-off's capacitance and slews over the flow's, at the slow corner, for
nets of 0.05 pF or more and pins of 0.3 ns or more (median / 99th
percentile / largest):

.. list-table::
   :header-rows: 1

   * - figure
     - partition, flow's SPEF
     - partition, extracted
     - top, flow's SPEF
     - top, extracted
   * - capacitance
     - 1.069 / 1.173 / 1.183
     - 0.992 / 1.051 / 1.060
     - 1.091 / 1.128 / 1.153
     - 0.991 / 1.016 / 1.035
   * - driver slew
     - 1.085 / 1.167 / 1.181
     - 0.997 / 1.050 / 1.060
     - 1.085 / 1.128 / 1.149
     - 0.991 / 1.015 / 1.048
   * - worst load slew
     - 1.085 / 1.173 / 1.201
     - 0.997 / 1.050 / 1.060
     - 1.086 / 1.176 / 1.445
     - 0.991 / 1.016 / 1.048
   * - drive-1 nets of 0.15 pF or more, largest ratio
     - 1.152
     - 1.035
     - 1.128
     - 1.016

The largest load slew ratio at the top (1.445) is on ``net56273``, a 0.32 pF
net driven by a ``sg13g2_buf_8`` in one of the long buffered nets, whose far
end goes from 0.43 to 0.62 ns once the vias carry their resistance.

Reading of the margins
----------------------

Setup margin (0.6 ns). The ECO repairs setup on the global router's
estimate, and this run measures only the final extraction against sign-off.
With the release's extraction, the largest gap near the worst slack is
+0.489 ns, so the margin must cover at least that plus whatever the
estimate adds. 0.6 ns leaves 0.11 ns for the estimate. With the final
extraction made as sign-off makes it, the extraction's part falls to
+0.011 ns, and the margin would have to cover only the global router's
estimate against the new extraction. That part was not measured, so we keep
0.6 ns until an ECO-stage run of this comparison gives it.

Slew and capacitance margins (15% and 20%). Repair keeps each figure below
(1 - margin) of its limit, so 15% covers a growth of 1.176 and 20% one of
1.25. Against the release's extraction, the capacitance grows by 1.183 at
most, inside 20%. Load slews grow by 1.17 to 1.18 at the 99th percentile,
at the edge of 15%, and by up to 1.445 on the long buffered nets at the top,
which 15% does not cover. None of them broke a limit in sign-off. With the
new extraction, 6% would cover the largest growth of either (1.060). The
same caveat about the global router's estimate applies.

Swap rule (0.255 pF). The rule assumes that sign-off reads 12% more than
the ECO's own extraction. On drive-1 nets of 0.15 pF or more the growth is
1.152 at most (``_06314_``, a ``sg13g2_inv_1``, 0.164 to 0.189 pF), which
asks for a threshold of 0.3 / 1.152 = 0.260 pF. 0.255 pF holds, with 5 fF
to spare, and the heaviest drive-1 net in sign-off is 0.282 pF
(``net56376``, 0.252 pF in the flow). With the new extraction the growth is
1.035 at most, so any threshold up to 0.29 pF would hold. Kept at 0.255 pF,
the rule would swap the drive-1 cells whose nets read 0.255 to 0.280 pF in
the new extraction. That costs area but nothing else.

Hold margin (0.05 ns). Near the worst hold slack the gap is at most
+0.033 ns with the release's extraction and +0.013 ns with the new one, so
0.05 ns covers it at both levels.

After: the flow's extraction matched to sign-off's
--------------------------------------------------

The ECO and final stages now extract as sign-off does (the LEF's cut
resistances, one SPEF a corner), and the ECO repairs on those extracted
wires rather than on the global router's estimate. That removes the part
of the setup margin that stood for the estimate: the repair round of the
ECO times exactly what the next extraction gives, apart from the nets that
the round reroutes (on the partition, a round predicted 1.501 ns of setup
slack and the extraction after it read 1.508 ns). The margins are now 6% of
slew and capacitance (the largest growth above, 1.060), 0.05 ns of setup
(the largest optimistic gap below, +0.010 ns, with room for the rerouted
nets) and 0.05 ns of hold, unchanged. The SRAM input rule and the swap rule
are gone, since the flow's own repair now reads the loads that sign-off
reads. One more round in scan shift repairs hold there, which functional
repair cannot see (``rst_ctl_n`` to its synchronizer missed by 17 ps at the
fast corner in the first build without it).

``make correlation SIGNOFF_OUT=build/signoff/q2`` on the development build
of d90c92e, with ``signoff run ... --only slack,electrical,clocks`` of the
same layouts (run q2):

=====================  ==============  ==============  ===============
level, check           largest gap     mean gap        worst slack,
                       of the 20 (ns)  of the 20 (ns)  sign-off / flow
=====================  ==============  ==============  ===============
top, setup (slow)      +0.004          -0.008          0.751 / 0.676
top, hold (fast)       +0.006          +0.002          0.099 / 0.103
partition, setup       -0.057          -0.073          1.388 / 1.313
partition, hold        +0.005          +0.003          0.099 / 0.076
=====================  ==============  ==============  ===============

The flow now reads setup 0.06 to 0.09 ns worse than sign-off, because the
router's extractor puts some 6% more coupling capacitance on small nets
than OpenROAD's. Hold agrees within 6 ps near the worst endpoints.

What the margins gave back, final stage of each level, slow corner report:

=============  ==============  ==============  =============================
level          cells before    cells after     standard-cell area (um2)
=============  ==============  ==============  =============================
mwd_partition  17,597          17,119          390,216 to 386,928
ketch_mwd      41,434          39,356          731,169 to 716,448
=============  ==============  ==============  =============================

Most of the partition's 478 cells were buffers (5,060 to 4,536). The top's figure also carries the reset tree and the clock balancing, which took away about 1,270 hold buffers, so it is not the margins' alone. The
partition change came with the corrected SRAM load limit as well, so the two
are not separated here. Repeating the new ECO on the same routed partition
with the old margins (0.6 ns, 15% and 20%) changed nothing, because the
extracted wires leave 1.31 ns of setup slack: the 318 cells that the
0.6 ns margin had cost came from repairing on the estimate, not from the
figure itself.

What was not checked
--------------------

- Only functional mode, setup at the slow corner and hold at the fast
  corner. Shift mode and the typical corner were not compared.
- The ECO stage's global router estimate was not compared with sign-off,
  so neither the setup margin nor the slew and capacitance margins are
  fully justified by this run.
- The ECO's rule of a buffer at every SRAM input over 0.5 ns rests on
  sign-off reading those wires some 6% slower. The SRAM input pins were not
  compared separately. The 99th percentile of load slew growth (1.17) would
  still keep 0.5 ns under the pin's 0.595 ns limit.
- With sign-off's own SPEFs, two differences remain that this run does not
  explain. The level's ports read up to 0.12 ns more pessimistic in the flow
  than in sign-off, and one SRAM enable (``g_sram[1].u_sram.u_macro/A_MEN``,
  3.9 ns of slack) reads 0.19 ns more optimistic.
- Why the router's extractor gives more coupling capacitance than
  OpenROAD's on small nets was not traced.
- The expected-after figures come from ``make correlation-extract``, not
  from the flow's own final stage, which was not run with the new
  extraction.
- The kinds of path are read from instance names, not from the netlist's
  structure, and the report does not write the paths themselves.
