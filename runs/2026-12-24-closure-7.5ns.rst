Closure of the one layout at 7.5 ns
===================================

Release 1.4 signs the layout off at two grades, 120 MHz and 133.33 MHz, so
the layout is now built and repaired at the faster grade's 7.5 ns. The
functional SDCs take the period from ``MWD_PERIOD_NS`` (7.5 ns unless a
sign-off configuration sets 8.333 ns). This record follows the runs from
release 1.3's flow at 7.5 ns to the layout of release 1.4. Flow figures are
the flow's own final timing on its extraction, sign-off figures come from
``timing`` runs of the four configurations on a copy of the build.

Starting point
--------------

Release 1.3's flow with only the period changed (commit f103c45) gave the
top +0.030 ns of setup at the slow corner and the partition +0.671 ns.
Sign-off of release 1.3's own partition at 7.5 ns read +0.426 ns. Every one
of the top's twenty worst paths was a line-buffer SRAM read:

.. code-block:: text

   clock network delay (propagated)   2.565   g_sram[2].u_sram.u_macro/A_CLK
   A_CLK -> A_DOUT[54]   6.855   load 45 fF, slew 0.176
   captured[54] D                     9.425   data arrival
   capture clock 2.387, uncertainty -0.250, pessimism removal +0.167
   library setup time                 -0.349
   slack                              +0.030

The SRAMs stood 0.12 ns ahead of the registers' mean, as release 1.3 aimed
them. The read itself needs about 7.4 ns of the 7.5 ns period (6.86 ns with
the late derate at this load, 0.35 ns of setup and 0.25 ns of uncertainty),
so the SRAM's clock lead is the lever. The derivation of the new lead is in
the specification (*Ketch-MWD specification*, clock distribution).

Runs
----

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - top setup (flow)
     - partition setup (flow)
     - result
   * - f103c45
     - period 7.5 ns only
     - +0.030
     - +0.671
     - SRAM reads just above zero
   * - first try
     - SRAMs aimed 0.3 ns ahead
     - +0.161
     - (unchanged)
     - g_sram[0] and [1] only 0.230 and 0.240 ns ahead, under the 0.25 ns
       target: the ECO's buffer ahead of them counted 0.1 ns and came out
       later on the routed wires
   * - 524d808
     - on the extracted wires an SRAM is delayed only while it stays
       0.3 ns ahead after a whole routed buffer; partition port budgets
       from the top's paths; the partition keeps its outline
     - +0.196
     - +0.688
     - leads 0.314 to 0.364 ns; sign-off hold of the partition +0.105 ns,
       under release 1.3's +0.109 ns; flat hold +0.070 ns (flow's
       extraction), under release 1.3's +0.080 ns
   * - 2eb8dc0
     - ECO hold repair to 0.065 ns
     - +0.251
     - +0.576
     - every timing target met in sign-off (table below)
   * - bc0291c
     - finer step of the clk_ctl chain
     - +0.251
     - +0.576
     - clk_ctl's earliest register at fast 1.128 ns against clk's 1.118 ns
       (was 1.115 ns, a miss of 3 ps)

The first try at 524d808's synthesis stopped at the floorplan: synthesis at
the new partition port budgets gave 340,973 um2 of cells against 340,140,
and the floorplan, which sized the die from the cell area, came out one row
taller (1443.96 um) than the pin file, so the pin check stopped the run.
The outline was fixed at RTL freeze, so the floorplan now keeps 690 x
1440.18 um and reports the fill (52.1% of the rows beside the SRAMs).

Partition port budgets
----------------------

The partition's SDC gave every crossing 40% of the period outside. At
7.5 ns that is 3.0 ns, and the top's own paths at 7.5 ns (release 1.3's
flow with the new period) took more on several ports:

.. list-table::
   :header-rows: 1

   * - port
     - top's path (ns)
     - budget outside (ns)
   * - ``lane0_data``, ``lane1_data``
     - 3.153, 3.076 to the pin
     - 3.4
   * - ``join_gap``
     - 3.065 to the pin
     - 3.3
   * - ``out_ready``
     - 3.199 to the pin
     - 3.4
   * - ``out_valid``
     - 5.962 from the pin
     - 5.9
   * - ``req_ready``
     - 5.669 from the pin
     - 5.6
   * - ``insert_drop``
     - 5.394 from the pin
     - 5.3
   * - ``out_end``
     - 4.246 from the pin
     - 4.2
   * - ``candidate_drop``
     - 3.964 from the pin
     - 3.9
   * - ``out_data``
     - 3.537 from the pin
     - 3.5
   * - all others
     - at most 2.784 to the pin
     - 40% of the period

Input figures are the arrival at the partition pin less the mean clock
arrival at the top's registers. Output figures run from the pin to the
top's capture register and include the 0.25 ns of uncertainty, which the
output delay does not, so each budget leaves 0.1 to 0.25 ns over the top's
path. The budgets are absolute and stay the same at 8.333 ns, with 40% of
that period as the floor. The partition's worst port path is now
``out_valid`` at +0.576 ns in the flow (+0.673 ns sign-off setup at 7.5 ns
over the whole partition).

SRAM leads and inputs
---------------------

``make measure-clock-tree`` on bc0291c: the eight line-buffer SRAMs stand
0.31 to 0.36 ns ahead of the registers' mean at the slow corner (target 0.25
to 0.45 ns) and 0.12 to 0.15 ns at the fast corner (target 0.08 to 0.22 ns).
The SRAM inputs lose that time from their setup paths. The flow's final
timing at 7.5 ns (2eb8dc0) gives their worst slack:

.. list-table::
   :header-rows: 1

   * - pin
     - setup, slow (ns)
     - hold, fast (ns)
   * - ``A_ADDR``
     - 4.112
     - 0.111
   * - ``A_DIN``
     - 1.907
     - 0.108
   * - ``A_MEN``
     - 0.834
     - 0.298
   * - ``A_WEN``
     - 1.044
     - 0.268
   * - ``A_REN``
     - 1.225
     - 0.263

Hold
----

With the ECO's hold repair at 0.05 ns over the uncertainty, the partition's
worst hold at the fast corner was +0.105 ns in sign-off (a scan path between
two queue registers), and flat timing read +0.070 ns at ``rec_tdata``. Flat
timing takes its output reference from a register inside a partition, which
shares less clock path with the record registers than the top's own
reference does, so it read those outputs 0.02 ns lower than the top alone.
At 0.065 ns the partition's worst hold came out +0.1156 ns and flat hold
+0.095 ns. The partition's hold buffers rose from 150 to 247 (limit 300).
The top's fell from 1,285 to 1,017, with a new synthesis of the top on the
partition's new views in the same run, so the two changes are not
separated in that figure.

Sign-off timing of 2eb8dc0
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (120 MHz)
     - 133.33 MHz grade
     - 120 MHz grade
   * - top setup, func slow
     - +0.826
     - +0.260
     - +0.968
   * - top hold, fast
     - +0.082
     - +0.0957
     - +0.0957
   * - top capture setup / hold
     - +10.335 / +0.082
     - +10.968 / +0.0957
     - same layout and clocks
   * - top port skew, func slow
     - 0.209
     - 0.122
     - 0.122
   * - partition setup, func slow
     - +1.259
     - +0.673
     - +1.446
   * - partition hold, fast
     - +0.109
     - +0.1156
     - +0.1156
   * - partition capture setup / hold
     - +17.152 / +0.109
     - +17.746 / +0.1156
     - same
   * - flat setup / hold (flow's extraction)
     - +0.826 / +0.080 (sign-off's)
     - +0.251 / +0.095
     - not run

The capture mode runs at 25 MHz at both grades, so its figures are the same
in both. The figures of the release come from its own run
(*Release 1.4 run*).

Not checked here
----------------

The top's setup at 120 MHz rests on sign-off's own timing. Flat timing at
120 MHz, power, IR and the grid at each grade, and the strict antenna deck
are in the release run's record, not here. The top's record outputs get
no more hold margin than other paths, and the difference between the flat
and the top's own reference remains.
