Idle power: each partition measured, and root gates for the top
=================================================================

The release run at f089e94 met the idle limit of *Ketch-MWD specification*,
section "Clock gating", for the whole design (13.38%), but the top's own
cells drew 15.86% of their sustained power while idle. That figure counted
the partition four times from ``u_part0``'s activity. We measured each
partition instance with its own activity, listed what the top still clocks
in idle, and gated at the root the registers that have no work then. This
is the one RTL change since the freeze at 81ca59b, and its reason is the
idle report.

Every figure below comes from the signed-off build of f089e94, read in
place, unless its line says otherwise. The after figures are an estimate
until the layout is rebuilt with the new RTL and ``make measure-idle`` runs
on it.

Each partition with its own activity
------------------------------------

The partition's power check simulates the top's bench and counts the
activity of the one instance that ``bench.instance`` in
``designs/mwd_partition.json`` names (``dut.u_part0``). No key of the
sign-off configuration selects another instance, so ``idle_ratio.py
configure`` writes a copy of the design file that names the instance and a
copy of the configuration that points at it. It checks that the copy
differs from the original in its ``design`` path alone. ``measure-idle``
now runs the sustained and the idle power check for each of ``u_part0`` to
``u_part3`` from such copies, one run at a time, and ``idle_ratio.py
ratio`` counts each instance once with its own runs. It fails when an
instance of the top has no runs or when a run comes from another
instance's configuration.

We ran ``make measure-idle BUILD=<signed-off build> MEASURE_OUT=<folder>
TOP=<folder>`` in an export of f089e94 with the new ``measure.mk`` and
``idle_ratio.py``, so that the release's RTL, bench and configurations were
used. The ten power runs took 24.5 minutes. The ``u_part0`` runs gave the
release's figures to the last digit (9.5243 mW and 0.78765 mW in the
checks' own totals, which include the SRAMs)::

   level                     sustained_mw   idle_mw  idle_pct  sustained_us   idle_us
   ketch_mwd (own)                40.2136    6.3795     15.86         170.7     166.7
   mwd_partition u_part0           7.6513    0.7744     10.12         170.7     166.7
   mwd_partition u_part1           6.4922    0.7744     11.93         170.7     166.7
   mwd_partition u_part2           7.4094    0.7744     10.45         170.7     166.7
   mwd_partition u_part3           6.8801    0.7744     11.26         170.7     166.7
   total                          68.6465    9.4771     13.81
   idle_ratio: PASS, idle standard-cell power 13.81% of the sustained run's (limit 15%)

The partitions draw the same power while idle, but ``u_part0`` is the
busiest in the sustained run. In the top's sustained activity its two lane
valids were high in 9.4% and 9.0% of the cycles, against 5.4% to 6.4% for
the other partitions. Counting it four times overstated the sustained power
by 2.17 mW, so the whole design stood at 13.81% and not 13.38%, with 1.19
points to spare.

What the top clocks in idle
---------------------------

We followed ``clk`` and ``clk_ctl`` through the buffers of the final
netlist to each register's clock pin and summed ``power/instances.tsv`` of
the top's idle and sustained runs over each group. The grouping was made
with a throw-away script and is not part of the project. Powers are in mW.

============  ===========================================  =========  ======  =========  ========================
clock         group                                        registers  idle    sustained  work in idle
============  ===========================================  =========  ======  =========  ========================
``clk``       event counters (``u_counters``)              390        2.0108  2.0102     none, no events
``clk``       request lanes (``u_crossbar``)               141        0.7309  0.6942     none, no windows
``clk_ctl``   control register write side (``u_csr``)      176        0.4585  0.4573     none, polls only read
``clk``       pixel input skid buffer and event flags      46         0.2384  0.2677     waits for the next beat
``clk_ctl``   control register read side and handshakes    52         0.1393  0.1351     answers the polls
both          reset synchronizers                          4          0.0158  0.0158     holds the reset release
``clk``       clock tree, 181 buffers                                 2.3038  2.3039
``clk_ctl``   clock tree, 49 buffers                                  0.4482  0.4483
============  ===========================================  =========  ======  =========  ========================

The registers behind the existing gates (merge and verifier, 2,921; hash
pipeline, 2,537 and the eight SRAM clocks; record output, 68) drew
0.0107 mW together, trees and gates included. Of the 230 buffers on the
free clocks, 140 (1.4776 mW) fed only the three groups without work: 78 the
counters (0.7764 mW), 36 the lanes (0.4684 mW), 23 the control register
write side (0.1754 mW) and 3 more than one of them (0.0574 mW). Some lines
of the idle run's ``instances.tsv`` (total watts)::

   u_counters.counts[0]$_DFFE_PP0P_             sg13g2_sdfrbpq_1  5.220920684223529e-6
   u_crossbar.lane0_valid[0]$_DFF_PP0_          sg13g2_sdfrbpq_2  5.171980319573777e-6
   u_csr.cfg_enable$_DFFE_PP0P_                 sg13g2_sdfrbpq_1  2.6277639335603453e-6
   u_front_end.u_pixel_in.skid[0]$_DFFE_PP0P_   sg13g2_sdfrbpq_1  5.163481091585709e-6
   clkbuf_0_clk                                 sg13g2_buf_16     3.297130388091318e-5

The counter registers have clock enables, but synthesis inferred no gate
for them, so each one still drew clock pin power in every cycle. The lanes
copy the row and tracking settings in every cycle, and the control port's
write registers load only on writes.

The pixel input stays on the free clock. It must take a beat in the cycle
in which ``pix_tvalid`` rises, and its empty skid entry follows the pins on
purpose so that this late input reaches no enable. A gate would put it on a
clock gate's enable.

RTL change
----------

Three gates of ``mwd_clock_gate``, in ``rtl/top/ketch_mwd.v``, each open
while its reset is asserted, like the existing ones:

=======================  ===========  ==========================================================
gate                     clock        enable, besides the reset
=======================  ===========  ==========================================================
``u_gate_counters``      ``clk``      any event pulse or ``frame_start``, or ``u_counters.busy``
                                      (a registered pulse still to be counted)
``u_gate_crossbar``      ``clk``      ``win0_valid``, ``win1_valid``, ``win_end``, or
                                      ``u_crossbar.busy`` (a lane valid, or the row or a
                                      setting differs from the window-hash output)
``u_gate_csr_write``     ``clk_ctl``  ``u_csr.write_busy`` (an address or data half is taken,
                                      or a register is written)
=======================  ===========  ==========================================================

``mwd_counters`` and ``mwd_crossbar`` gained the ``busy`` output, and
``mwd_csr`` the ``write_clk`` input and ``write_busy`` output. Its write
address and data, byte strobes, write response and every setting moved to
``write_clk``. Each enable is open in every cycle in which a register behind
the gate would take a new value, so the change is exact. The specification's
section "Clock gating" lists the three gates.

Checks on the new RTL
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/ketch_mwd.toml --only design,bench,coverage,gatesim``
     - PASS: design 14 of 14, bench 16 of 16 (12 runs), coverage 3 of 3,
       gatesim 24 of 24 (on the synthesized netlist, which also stood in
       for the final one), ``bench_frame_cycles`` 20,481 as before
   * - ``signoff run signoff/ketch_mwd.toml --only mutants``
     - PASS: 27 of 30 over all modules and 18 of 20 in control logic, as in
       the release. One draw fell on the lane gate's enable (inverted) and
       the framing run caught it
   * - ``make top-synth`` in a build folder of its own, with the
       partition's views of the release
     - 31,204 cells against 31,125, and 6,431 registers as before. 34 clock
       gates against 23: the three new ones, and 8 leaf gates that
       synthesis added behind ``u_gate_csr_write``. Area +1,362.5 um2. The
       estimate meets the clock with 0.05 ns to spare (0.04 ns before)
   * - ``--only design,rtl,structure,crossings,equiv``, with the
       synthesized netlist written to a DEF as the final layout
     - rtl PASS (6,432 next states, 6,431 clocks and resets and 2,848
       macro inputs proved), crossings PASS, equiv PASS (the same netlist on
       both sides, so it shows nothing). structure FAIL on
       ``scan_in[20:16]`` and ``scan_out[20:16]``, which the layout
       stitches. The release's synthesized netlist fails the same way
   * - rtl check of the new netlist against the frozen RTL (export of
       f089e94)
     - PASS with nothing left unproved, so the gated design is equal,
       register by register, to the design without the new gates

The synthesized netlist was written to a DEF in OpenROAD (``read_verilog``,
``link_design``, ``initialize_floorplan``, ``write_def``), because these
checks read the final layout's netlist. The structure failure comes from
that stand-in and not from the change.

Estimate
--------

While idle, the 707 registers behind the new gates (3.2001 mW) and the 140
buffers that feed only them (1.4776 mW) stop. The new gates themselves
should draw about what the existing ones do (0.0018 mW each), which the
estimate leaves out. The shared
part of the free trees (90 buffers, 1.2745 mW) is assumed to stay, although
it will lose most of its sinks. In the sustained run the counters and the
control register write side are almost never enabled (each event flag was
high in 0.01% of the window or less), so their 3.4193 mW with their buffers
go as well. The lanes are enabled for some share of the cycles that we did
not measure (each window valid was high 26% of the time), which gives a
range.

=============================  ===============  ==============  ==========================
figure                         release, as run  release, each   after (estimate)
                                                partition
=============================  ===============  ==============  ==========================
top's own cells, idle          6.3795 mW        6.3795 mW       1.70 mW
top's own cells, sustained     40.2136 mW       40.2136 mW      35.57 to 36.79 mW
top's own cells, ratio         15.86%           15.86%          4.6% to 4.8%
whole design, idle             9.4770 mW        9.4771 mW       4.80 mW
whole design, sustained        70.8187 mW       68.6465 mW      64.01 to 65.23 mW
whole design, ratio            13.38%           13.81%          7.4% to 7.5%
=============================  ===============  ==============  ==========================

Measured after
--------------

The release 1.0 run (``make signoff`` at 9d8a609 in a clean clone, with the
layout rebuilt on the new RTL) measured, with each partition's own
activity (``make measure-idle``)::

    level                     sustained_mw   idle_mw  idle_pct
    ketch_mwd (own)                36.2395    1.4931      4.12
    mwd_partition u_part0           7.7084    0.7840     10.17
    mwd_partition u_part1           6.5417    0.7841     11.99
    mwd_partition u_part2           7.4651    0.7841     10.50
    mwd_partition u_part3           6.9319    0.7840     11.31
    total                          64.8866    4.6294      7.13
    idle_ratio: PASS, idle standard-cell power 7.13% of the sustained run's (limit 15%)

The whole design went from 13.81% to 7.13% and the top's own cells from
15.86% to 4.12%, a little below the estimate, because the new gates also
took their share of the free trees' buffers. The gates' enables were timed
in that layout and met (top setup +0.650 ns). The control register writes
stay in the ``clk_ctl`` scan chain (``check-scan-top``: 21 chains shift).

What failed or was not checked
------------------------------

* The estimate above was made before a layout of the new RTL existed; the
  release 1.0 figures are under "Measured after". The counter gate's
  enable takes the partitions' drop outputs, and a root gate sees its
  clock earlier than the registers behind it.
* The scan chains are stitched by clock in the layout. The write side of
  the control registers is now behind a gate of ``clk_ctl`` and must stay
  in that clock's chain, which ``check-scan-top`` will show.
* The bench, gate-level and mutant runs used the committed bench and test
  cases, in an export of f089e94 with the new RTL copied in.
* The bench's idle run only reads the control port, so it never opens the
  write gate while idle. The runs that configure the block open it.

Each check in ``idle_ratio.py`` was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - input
     - result, exit status 1 in each case
   * - ``configure`` on the top's idle configuration
     - ``FAIL, ...: no design file with a bench instance (KeyError('instance'))``
   * - ``configure`` with the instance ``u_part1.x``
     - ``FAIL, 'u_part1.x' is not an instance name``
   * - configuration whose ``design`` value is in single quotes
     - ``FAIL, ...: not exactly one plain 'design = "..."' line``
   * - configuration whose only plain ``design =`` line is inside a string
     - ``FAIL, .../tricky.u_part1.toml: differs from ...tricky.toml in more than its design file``
   * - ``ratio`` with runs for ``u_part0`` alone
     - ``FAIL, mwd_partition: runs for u_part0, but the top holds u_part0, u_part1, u_part2, u_part3``
   * - ``ratio`` with ``u_part0``'s runs given for every instance
     - ``FAIL, .../report.json: run 'mwd_partition.u_part0' is not the configuration for instance u_part1``
   * - ``ratio`` with the release's single-instance runs
     - ``FAIL, .../report.json: run 'mwd_partition' is not the configuration for instance u_part0``
