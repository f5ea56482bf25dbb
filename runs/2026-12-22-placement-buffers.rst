Buffers and ties at placement
=============================

The top's first placement on the real RTL (commit 2594f26) had 12,115
buffers and 1,658 tie cells among its 42,223 cells, for 30,912 synthesized
cells. We traced every buffer and inverter that the flow added back to the
net it repeats and grouped them by that net. All trials below place the
same RTL. The last one is synthesized again against the views of the fixed
partition, which left 2,379 synthesis buffers instead of 2,509.

Where they came from
--------------------

=============================  ========  ========
net repeated                   before    after
=============================  ========  ========
core and control resets           1,671     1,206
``scan_en``                       1,138     1,214
lanes, raster row, settings         874       433
line-buffer SRAM data             1,783       953
other logic                       6,545     3,920
ports and ties                      142        29
total                            12,153     7,755
=============================  ========  ========

The counts take the buffers with the inverters that the repair used as
repeaters, and "after" is the fixed flow on the same RTL. Four causes
stood out.

* The repair buffered against crosstalk, which no limit of the
  specification asks for. It cut the resets, the partition inputs and every
  wire over the partitions into short pieces. Without it the same placement
  had 4,258 cells fewer.
* Synthesis buffers (2,509) stayed in the netlist, and the timed global
  placement kept the buffering that it had tried while the cells were still
  spread out (80,000 um2 in its first pass).
* Every tied SRAM pin got a tie cell of its own, 207 for each of the eight
  line-buffer SRAMs (BIST inputs, bit mask and delay pin).
* The kit's fanout limit of 8, which sign-off holds on every net, makes the
  resets and ``scan_en`` trees of 6,200 and 6,500 loads. These need at least
  888 and 924 repeaters, and the whole top at least 4,429 even with perfect
  trees, so they are most of what remains.

The ``advance`` net was not a cause. The AND of the four ``req_ready``
outputs drives five loads and had 4 repeaters before the fix and none after,
and the enables behind it are ordinary fanout trees.

Fix
---

The flow now takes the synthesis buffers out before the first placement,
lets the timed placement only weight nets, shares one tie cell among up to
eight neighbouring tied pins of a macro, and turns off the buffering against
crosstalk (the last in the layout hooks under ``tools/``). The design keeps
every tie, buffer tree and register it needs.

The crossbar's lane, raster and setting registers (141) are now held to a
region of 460 um by 121 um in the middle of the spine, between the
outermost lane pins. During placement and repair a path delay of 40% of the
period (3.333 ns) holds every partition input that a top register drives to
the partition's input budget. The path delay is taken off before the
reports, so neither they nor sign-off see it.

Figures
-------

=================================  ======  ======  ========  =====  ======
top, trial                         cells   buffer  inverter  tie    worst
                                                                    setup
=================================  ======  ======  ========  =====  ======
first flow                         42,223  12,115     4,394  1,658  +0.510
no crosstalk buffering             37,965   4,996     7,282  1,658  +0.266
and synthesis buffers out,         37,497   5,848     5,791  1,660  +0.506
no trial buffers kept
and lane region                    38,141   6,137     6,214  1,661  +0.402
and shared ties                    36,867   6,241     6,245    260  +0.298
and partition input budget         36,289   6,231     4,750    260  +0.082
=================================  ======  ======  ========  =====  ======

Setup was met in functional mode in every trial, and the last row met it in
shift mode too. Two placements of one netlist differ by a few hundred cells,
so the lane region's cost in the table is within that spread. The worst
path of the last row runs through 27 cells of the merge's slot choice, from
``u_merge.in_reach_x1[1]`` to ``u_merge.push_data_q[9]``, which is more
than the 20 levels that the RTL rules allow. It met with +0.08 ns here and
+0.36 ns on the latest RTL, and is left to the RTL to shorten.

The partition went from 15,998 to 15,363 placed cells (ties 414 to 64,
buffers and inverters 5,057 to 4,773).

Worst arrival at each partition's inputs, from the top's clock edge
(ns, budget 3.333):

=========  ==========  =====================  ==========
partition  first flow  no crosstalk buffers,  fixed flow
                       no region
=========  ==========  =====================  ==========
u_part0    2.886       3.165                  2.108
u_part1    2.176       3.169                  1.801
u_part2    2.595       4.325                  2.111
u_part3    3.138       4.520                  2.328
=========  ==========  =====================  ==========

The worst lane bits of the fixed flow are ``join_gap[0]`` at u_part0,
``raster_y[7]`` at u_part1 and ``lane1_data[52]`` at u_part2 and u_part3.
``rst_n`` and ``out_ready`` arrive within 1.2 ns.

What failed or was not checked
------------------------------

* Crosstalk is not analysed at all now. The routed design needs a look at
  the resets and the long lane wires before sign-off.
* Without the crosstalk buffering the repair no longer keeps the slew limit
  at macro inputs. One partition SRAM input
  (``u_bank0.u_sram.u_macro/A_DIN[18]``) is at 0.63 ns against 0.595 ns,
  and a second repair pass did not mend it.
* Every SRAM read-data pin fails its capacitance limit, in both flows,
  because the macro's Liberty gives it as 6.4e-14 pF. This looks like 64 fF
  written in farads and needs an answer before sign-off.
* 46 of the top's 512 line-buffer capture registers sit more than 300 um
  from their SRAM pin, one of them 1.75 mm away. The top's worst setup path
  (+0.18 ns on the latest RTL) is such a read.
* The fixed netlists have not been through the equivalence check, and no
  clock tree or route was built.

The tools' own lines for these runs are in
``tools/logs/2026-12-22-placement-buffers.txt``.
