Hand-off views of both levels
=============================

The chip team receives each level as a hard block: its GDS, a LEF abstract,
Liberty at the slow, typical and fast corners, the final netlist and the
netlist with physical cells (for LVS), SPEF of each corner, the constraints
of both modes, a pin map and a manifest. ``make handoff``
(``scripts/handoff.mk``) copies them into ``build/handoff/<level>/``. The
partition's views come from its abstract stage. The top's LEF and Liberty
are written by ``flow/ketch_mwd/abstract.tcl``, one corner a run, from the
top's final database, that corner's SPEF and the partition's timing view of
the same corner. The abstract is a stage with a stamp of its own, so it runs
again only when its inputs change.

The top's timing view is written from the functional constraints without
their ``set_driving_cell`` line, because the model would otherwise count the
clock port's driver into every arc. The top's SDC sets its drivers
unconditionally, so the abstract reads a copy of it without that line.

What was built
--------------

The run used a copy of the final and abstract stages of the whole sign-off
build at f089e94 (run record *Whole sign-off of both levels at f089e94*),
final DEF digests ``3805e738`` (partition) and ``0aa8c174`` (top). That build
predates the SPEF of each corner that the final stage now writes, so each
level's single SPEF was scaled to the corner capacitances that the final
stage uses (``*C_UNIT`` 1.12 pF slow, 1 pF typical, 0.88 pF fast). The via
resistances of that SPEF are still the placement estimates, so every figure
below must be read again on a build with the new final stage. The
partition's views were rebuilt from these SPEFs by ``make
partition-abstract`` before the top's.

Each level's folder holds 13 files besides ``manifest.txt`` and
``SHA256SUMS`` (126 MB for the partition, 312 MB for the top). The top's
LEF has its 450 pins, with VDD and VSS as five TopMetal2 taps each, and one
obstruction over the whole block on every layer from Metal1 to TopMetal2.
The top's Liberty has 237 setup, 235 hold and 326 clock-to-output arcs at
each corner. ``scripts/pin_map.py`` writes the pin map
(``<level>_pins.rst``) from the final DEF and fails unless every pin shape
of the DEF is also in the LEF abstract. The manifest lists each file with
its SHA-256, size, stage and source, the commit and whether the tree was
clean at hand-off time, and the stamp digest and time of the final and
abstract stages that made the files.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - ``make handoff`` with the top's abstract (three corners)
     - 9.4 s
     - 0.38 GB
   * - ``make check-liberty`` (three corners)
     - 12.3 s
     - 0.56 GB

Timing view against flat timing
-------------------------------

``make check-liberty`` compares the top's Liberty with flat timing of its
port paths. ``scripts/liberty_check.tcl`` times the whole chip in the
router, as ``make flat-timing`` does, with both final netlists and the
partition's SPEF read once for each instance. It reads the same constraints
as the view, without drivers. For every input it takes the largest setup
and hold constraint against each clock and for each edge (data delay less
the capture clock's latency plus the register's setup or hold time), and
for every output the earliest and latest arrival of each edge after the
launching clock edge. ``scripts/liberty_check.py`` reads the same figures
from the view's tables, at the flat run's port slews (0 ns, since no driver
is set) and at the SDC's 0.02 pF load. It fails on any figure more than
30 ps from the flat one, on an arc that only one side has, on a missing
file and on any line it cannot read. 30 ps is below the thinnest hold slack
of either level (53 ps at the top), so a view that is further off could hide
a hold miss at the chip.

Two readings of the view had to be settled first. The constraints in the
view include the SDC's 5% derates, while the clock-to-output delays do not,
because a delay arc takes the chip's own derates when it is timed. Flat
outputs are therefore timed without derates. The view also carries the net
between the output buffer and the port as the pin's capacitance (0.45 pF on
``scan_out[12]``), and a timer adds that to the load on the net. Read at
0.02 pF alone, the delays came out up to 1.1 ns short. A small netlist that
instantiates the view and is timed with propagated clocks gave the flat
figures (2.086 ns for ``csr_rdata[26]``, as flat, and 5.870 ns for
``scan_out[12]``, against 5.865 ns flat), so
the check reads the tables at the pin's own capacitance plus the load.

Worst figure of each interface in ns (view / flat) and the largest
difference of any single arc, view less flat, in ps. The worst is the
largest constraint or latest output, and for the early clock-to-output
delay the earliest:

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - figure
     - ports
     - slow
     - fast
     - largest arc difference
   * - ``csr_*``
     - clk_ctl
     - setup constraint
     - 61
     - 3.118 / 3.117
     - 1.172 / 1.172
     - +3.3 (slow, csr_awvalid fall)
   * - ``csr_*``
     - clk_ctl
     - hold constraint
     - 61
     - 0.394 / 0.394
     - 0.169 / 0.169
     - 0.0
   * - ``csr_*``
     - clk_ctl
     - clock to output, late
     - 41
     - 2.268 / 2.268
     - 0.846 / 0.846
     - +1.7 (slow, csr_rdata[19] fall)
   * - ``csr_*``
     - clk_ctl
     - clock to output, early
     - 41
     - 1.389 / 1.389
     - 0.569 / 0.569
     - -1.6 (slow, csr_rdata[22] rise)
   * - ``mem_*``
     - clk
     - setup constraint
     - 101
     - 0.432 / 0.432
     - 0.139 / 0.139
     - 0.0
   * - ``mem_*``
     - clk
     - hold constraint
     - 101
     - 1.724 / 1.724
     - 0.707 / 0.707
     - 0.0
   * - ``mem_*``
     - clk
     - clock to output, late
     - 34
     - 3.551 / 3.550
     - 1.395 / 1.394
     - +2.0 (typ, mem_araddr[20] fall)
   * - ``mem_*``
     - clk
     - clock to output, early
     - 34
     - 2.898 / 2.897
     - 1.177 / 1.176
     - -3.1 (slow, mem_araddr[5] rise)
   * - ``pix_*``
     - clk
     - setup constraint
     - 51
     - -0.285 / -0.285
     - -0.195 / -0.195
     - +5.5 (slow, pix_tdata[12] fall)
   * - ``pix_*``
     - clk
     - hold constraint
     - 51
     - 1.734 / 1.734
     - 0.718 / 0.718
     - 0.0
   * - ``pix_*``
     - clk
     - clock to output, late
     - 1
     - 3.112 / 3.111
     - 1.264 / 1.263
     - +1.9 (slow, pix_tready fall)
   * - ``pix_*``
     - clk
     - clock to output, early
     - 1
     - 3.084 / 3.084
     - 1.251 / 1.252
     - -2.2 (slow, pix_tready rise)
   * - ``rec_*``
     - clk
     - setup constraint
     - 1
     - -1.210 / -1.210
     - -0.511 / -0.511
     - 0.0
   * - ``rec_*``
     - clk
     - hold constraint
     - 1
     - 1.724 / 1.724
     - 0.715 / 0.715
     - 0.0
   * - ``rec_*``
     - clk
     - clock to output, late
     - 66
     - 3.075 / 3.073
     - 1.242 / 1.241
     - +1.9 (slow, rec_tdata[31] fall)
   * - ``rec_*``
     - clk
     - clock to output, early
     - 66
     - 2.886 / 2.886
     - 1.179 / 1.179
     - -2.9 (slow, rec_tdata[9] rise)
   * - ``rst_*``
     - clk
     - setup constraint
     - 1
     - -1.578 / -1.578
     - -0.655 / -0.655
     - 0.0
   * - ``rst_*``
     - clk_ctl
     - setup constraint
     - 1
     - -0.343 / -0.343
     - -0.148 / -0.148
     - 0.0
   * - ``scan_*``
     - clk
     - setup constraint
     - 20
     - 1.090 / 1.091
     - 0.223 / 0.224
     - +2.3 (slow, scan_in[0] fall)
   * - ``scan_*``
     - clk
     - hold constraint
     - 20
     - 1.428 / 1.427
     - 0.672 / 0.671
     - -1.8 (slow, scan_in[0] fall)
   * - ``scan_*``
     - clk
     - clock to output, late
     - 20
     - 5.870 / 5.865
     - 2.215 / 2.214
     - +7.0 (slow, scan_out[15] rise)
   * - ``scan_*``
     - clk
     - clock to output, early
     - 20
     - 3.535 / 3.538
     - 1.431 / 1.430
     - -5.4 (slow, scan_out[0] rise)
   * - ``scan_*``
     - clk_ctl
     - setup constraint
     - 1
     - 0.346 / 0.346
     - 0.120 / 0.120
     - 0.0
   * - ``scan_*``
     - clk_ctl
     - hold constraint
     - 1
     - -0.065 / -0.065
     - -0.014 / -0.014
     - 0.0
   * - ``scan_*``
     - clk_ctl
     - clock to output, late
     - 1
     - 3.237 / 3.237
     - 1.195 / 1.194
     - +1.8 (slow, scan_out[20] fall)
   * - ``scan_*``
     - clk_ctl
     - clock to output, early
     - 1
     - 3.016 / 3.017
     - 1.116 / 1.117
     - -2.4 (slow, scan_out[20] rise)

The typical view agrees as closely (5.0 ps at most). Every arc of every
view is within 7 ps of flat timing, and the check passes. The reset inputs
have only setup arcs, because their hold is cut by ``set_false_path
-hold``. Their paths under ``set_max_delay`` also end on the test bypass
muxes (``_25500_/A1``, ``_34896_/A1``), which case analysis cuts off in
functional mode, so no arc ends there. The report lists both.

The check on bad input
----------------------

Each of these was seen to fail, with ``scripts/liberty_check.py`` run on the
flat figures of the slow corner::

   view with the rise setup table of pix_tlast raised by 50 ps:
     FAIL 2 misses:
       slow: pix_tlast setup constraint (rise) to clk: view -0.235 ns, flat -0.285 ns
       slow: worst setup constraint of pix_* to clk: view -0.235 ns, flat -0.285 ns
   view with the rise setup table of mem_rdata[5] raised by 50 ps:
       slow: mem_rdata[5] setup constraint (rise) to clk: view -1.234 ns, flat -1.284 ns
   view cut in half:
       slow: ...ketch_mwd_slow_cut.lib:15362: unreadable text '"'
   flat figures missing, from a flat run without the partition's netlist:
       fast: .../flat_fast.txt: No such file or directory, so the flat run failed or did not finish
   flat figures with one arc left out:
       slow: rec_tvalid late (rise) to clk is in the view, not in flat timing
   flat figures with a line of six words changed to seven:
       slow: .../flat_junk.txt:1060: unparsed line 'input pix_tdata[3] clk setup rise 0.1 -0.88627'

The first version compared the worse of the rise and fall figures only, and
the ``mem_rdata[5]`` change passed there (+28.9 ps), because the fall table
stayed the larger. Each edge is now compared on its own. The pin map failed
on a LEF with nine of the ten taps (``pin VDD: 1 DEF shapes missing from the
LEF``), on a DEF with a broken ``LAYER`` line and on a DEF that lists one
pin fewer than its ``PINS`` count. The manifest failed on a missing file
and on a stage without a stamp, and the top's abstract stopped on a missing
corner SPEF (``abstract: .../ketch_mwd_typ.spef is missing``).

Open
----

* The figures come from scaled SPEFs of an older build, as said above, and
  must be taken again on a build with the new final stage.
* The check compares the view with the same timer on the same parasitics,
  at one point of each table (ideal port slews, 0.02 pF). An error that both
  share, and the tables' slopes away from that point, are not checked.
* The view covers functional mode only. Shift mode has no view, and the
  reset inputs reach their bypass muxes only in test mode.
* With ideal clocks at the chip, the view takes off its internal clock
  latency (``min_clock_tree_path`` and ``max_clock_tree_path``), so the
  chip must propagate its clocks into the block or allow for that latency.
* The constraints handed off source sign-off's ``sdc.tcl`` for the
  mean clock arrival, which the chip team may not have.
* The TopMetal2 obstruction covers the whole block, the taps included, so
  the chip grid must land on the tap shapes themselves.
* The manifest records the state of the tree when the files are copied, not
  when they were built.
