Top setup margin and the flow against sign-off
==============================================

Release 1.0 met the top's functional setup at the slow corner with
+0.650 ns in sign-off, release 1.1 (and so release 1.2) with +0.400 ns.
Over the same step the 20 worst setup endpoints of the flow's final timing
went from agreeing with sign-off within a few picoseconds to reading up to
0.225 ns worse. Both builds were made again from their commits (9d8a609
and 730de0a) with the project's flow; release 1.1's final DEFs came out
byte-identical to its release run, so the paths below are the released
ones.

Worst paths
-----------

Sign-off's worst setup endpoints of release 1.1 (``timing/func/slow``):

.. code-block:: text

   setup         0.400  u_merge.push_data_q[51]/D  from u_merge.in_data[64]/Q
   output setup  0.548  scan_out[12]               from u_part3/scan_out[0]
   setup         0.575  u_merge.push_data_q[3]/D   from u_merge.in_data[64]/Q
   setup         0.577  u_merge.push_data_q[5]/D   from u_merge.in_data[64]/Q
   setup         0.632  u_merge.push_data_q[1]/D   from u_merge.in_data[64]/Q
   setup         0.658  u_front_end.u_line_buffer.g_sram[6].captured[6]/D  from the SRAM's A_DOUT[6]

In release 1.0 the worst twenty were all SRAM read paths (+0.650 ns first),
``push_data_q[51]`` had +1.667 ns and ``scan_out[12]`` +2.078 ns.

The merge path is the same logic in both releases, some twenty gates from
the ``dy`` bit ``in_data[64]`` through a slot compare to the pushed word.
What changed is where its cells stand and how strongly they are driven.
We summed the Manhattan distance from cell to cell along the path in the
final DEFs and read each stage in the flow's final timing:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - path length, cell to cell
     - 734 um
     - 1,911 um
   * - data path, clock pin to D
     - 5.00 ns
     - 7.05 ns
   * - launching register
     - ``sdfrbpq_2``, 51 fF
     - ``sdfrbpq_1``, 67 fF
   * - heaviest stages
     - ``inv_2`` driving 93 fF
     - ``inv_1`` driving 123 fF (0.77 ns), ``nor4_1`` 32 fF (0.84 ns),
       ``nand4_1`` 54 fF over 268 um into the register (0.88 ns)

Release 1.1 synthesized the top again for the partition's new views, and
the timing-driven placement of that netlist spread the merge's compare
logic over about 450 x 550 um. At the clock stage the path's data took
6.5 ns on the placement estimate, and 7.05 ns on the routed wires. The
flow's repair stops at +0.05 ns of setup slack, so nothing resized the
weak gates once routing had shown the real wires. The spare clusters are
not the cause: cluster 23 stands inside that area but covers some
15 x 15 um, and a build of release 1.3's sources with
no spare cells at all (scratch, still with the pin placer) moved the worst path elsewhere, to
``rst_n`` into the reset synchronizer at +0.390 ns in the flow, rather
than curing anything.

``scan_out[12]`` is the same story on a port. In release 1.1 the
partition's ``scan_out[0]`` drove 150 fF of wire before its first buffer,
which the partition's view turns into 4.0 ns of clock to output, and a
``buf_2`` then drove 458 fF to the pin (1.0 ns). Release 1.1 moved the pin
(the pin placer reordered the top's pins), and release 1.3 keeps it there,
so the wire stays long and only its buffering can change.

Fix
---

The top's ECO repair rounds on the extracted wires now work to a setup
margin of 0.65 ns (``eco_setup_margin`` in ``flow/ketch_mwd/setup.tcl``,
read by ``flow/common/eco.tcl``). The top's target is +0.6 ns in
sign-off, and the flow reads register paths some 0.09 ns slower than
sign-off does (below), so the margin holds the target without chasing the
SRAM read paths, which repair cannot shorten: their slack is the SRAM's
clock to output. The partition keeps the repair's +0.05 ns, since it has
more than a nanosecond.

We ran the fix on release 1.1's own netlist and placement (its sources
with only the margin changed, every stage before the ECO equal), and
on release 1.3's sources with the pins held:

.. list-table::
   :header-rows: 1

   * - build
     - sign-off setup, func slow
     - ``push_data_q[51]``
     - ``scan_out[12]``
     - top cells
   * - release 1.1
     - +0.400 ns
     - +0.400 ns
     - +0.548 ns
     - 39,916
   * - release 1.1 with the margin (scratch)
     - +0.659 ns (an SRAM read path)
     - +0.729 ns
     - +1.003 ns
     - 39,916 (cells resized, none added)
   * - release 1.3 sources, pins held, no margin (scratch)
     - +0.725 ns (an SRAM read path)
     - +1.546 ns
     - +1.648 ns
     - 40,165
   * - the same with the margin (scratch)
     - identical: no path was under 0.65 ns in the flow
     -
     -
     -

On release 1.1's layout the ECO's first round saw +0.327 ns on the
extracted wires and the second +0.631 ns; the repair resized the weak
gates on both paths and added no cell. On release 1.3's layout the new
placement alone already put every register path above the margin, which
shows how much of release 1.1's loss was that one placement. The margin
is kept so that the next placement cannot lose it again unseen.

The flow against sign-off
-------------------------

``make correlation-top`` on the three builds, sign-off's 20 worst setup
endpoints at the slow corner (gap = flow slack less sign-off slack):

.. list-table::
   :header-rows: 1

   * - build
     - kinds among the 20 worst
     - gap over the 20
     - register to register within 0.5 ns of the worst, mean gap
   * - release 1.0
     - 20 SRAM read paths
     - +0.008 to -0.038 ns
     - -0.089 ns (40 endpoints)
   * - release 1.1
     - 9 register paths, 10 SRAM, ``scan_out[12]``
     - +0.007 to -0.225 ns
     - -0.086 ns (74 endpoints)
   * - release 1.3 sources, pins held (scratch)
     - 20 SRAM read paths
     - +0.003 to -0.007 ns
     - not among the 20

The flow read register paths about 0.09 ns slower than sign-off in
release 1.0 as well. What release 1.1 brought is a different set of worst
paths. An SRAM read path is mostly the SRAM's own clock to output and a
short strong net, and both timers agree on it within a few picoseconds.
Release 1.1's new worst paths are weak gates on long wires, where the
difference between the two extractions shows. Net by net the resistances
agree (flow over sign-off, median 0.995), but the flow's extraction finds
more coupling, and the total capacitance of nets over 200 ohm is a median
3.3% higher (95th percentile 10.2%). On the merge path that is 2 to 3% on
each heavy net (``net64252`` 0.0261 against 0.0255 pF, ``_09663_`` 0.0457
against 0.0449 pF), and 1 to 2% on each of its slow stages, 0.08 ns in
all. ``scan_out[12]`` adds the view against flat difference that release
1.1's record describes: sign-off times the partition's output from its
view and credits more of the shared clock path (flow +0.323, flat +0.342,
sign-off +0.548 ns).

With the merge paths repaired and release 1.3's placement, the 20 worst
are SRAM read paths again and agree within 7 ps. The flow's extra
capacitance on long coupled nets remains, so a weak-driver path that
comes within 0.1 ns of the worst would read pessimistic again. The margin
above makes that error safe, and it is listed among the known weaknesses.
The release run's correlation is in the release record.
