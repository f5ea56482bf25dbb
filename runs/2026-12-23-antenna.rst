Stricter antenna check across the partition boundary
====================================================

The kit's antenna deck treats a net as protected once any diffusion joins
it on some layer, so it passes a gate at the top whose driver sits inside a
partition and joins the top's wires only at the partition's Metal4 pin. The
sign-off command's notes on closing (section "ihp-sg13g2") give a stricter
copy of that deck, which counts a net's diffusion only on the layers that
already connect it, and allow a cumulative ratio of up to 220 against the
kit's 200. Sign-off itself does not run it, so we run it on the top's final
GDS with our own target.

Check
-----

``make check-antenna-strict`` (``scripts/antenna.mk``) writes the strict
deck from the kit's ``antenna.drc`` into ``$(TOP)/checks`` with the three
edits from those notes, and stops if any edit no longer matches the kit's
text. It then runs KLayout in batch on ``$(TOP)/final/ketch_mwd.gds`` (top
cell ``ketch_mwd``, four threads) into ``antenna_strict.lyrdb``, with the
exit status, time and peak memory at the end of ``antenna_strict.log``.
``scripts/antenna_strict.py`` reads both and writes ``antenna_strict.rpt``
with one row per marked gate (cell, gate position, cumulative ratio, the
layer where it peaks and the first layer it is marked on). The report gives
no net names, so nets were found afterwards from the DEF.

The judge fails on a metal ratio above 220, a via ratio above the kit's 20,
any other marker, a missing or unreadable report, a missing rule section
or limit, a value it can't read, another top cell, and a run that crashed
or has no exit status. ``make check-antenna-strict-report`` judges the
last run again. Each of these was seen to fail on a bad input:

=====================================================  ==========================================================
input                                                  result (exit 1, or 2 from make)
=====================================================  ==========================================================
toy layout with gates at ratios 307.7 and 210.0        ``FAIL, 2 of 3 gates``: both at 307.7 fail, 210.0 stands
report file missing                                    ``FAIL, none.lyrdb: No such file or directory``
report cut off at 20 kB                                ``FAIL, ... not a report database (no element found ...)``
log of a killed run (exit status 137)                  ``FAIL, crash.log: the run ended with exit status 137``
log without an exit status                             ``FAIL, open.log: no exit status, so the run did not end``
report without the Ant.i section                       ``FAIL, nosection.lyrdb: no section for Ant.i``
ratio written as ``n/a``                               ``FAIL, ... unread value '[#m1_ratio] float: n/a'``
report of another top cell                             ``FAIL, ... top cell is 'mwd_partition', not 'ketch_mwd'``
rule description without its limit                     ``FAIL, ... no limit in the description of Ant.b_Metal1``
truncated GDS, end to end                              KLayout ``Unexpected end-of-file``, exit status 1, FAIL
kit deck with a reworded diode line                    ``the kit's antenna deck no longer takes the strict edits``
GDS missing                                            ``.../final/ketch_mwd.gds is missing``
=====================================================  ==========================================================

The toy layout has five gates: two at 307.7 (one of them with its
diffusion joined only through Metal2), one at 210.0, one with a diode on
Metal1 and one at 76.9. The strict deck marked the first three, and with
only the last two in the layout the target passed.

Before: the release top
-----------------------

The final GDS of the release build of f089e94 (``make signoff`` in a clean
clone), with the partition's GDS merged in:

.. code-block:: text

   report .../ketch_mwd/checks/antenna_strict.lyrdb
   0 markers on 0 gates, metal ratio allowed up to 220
   antenna_strict: PASS, 0 of 0 gates over the limit

The run took 18 min 14 s (1,105 s of CPU) and peaked at 3.65 GB. Every
gate, diffusion, contact, metal and via layer held polygons (the layout has
no nSD block, buried layer, p-well block or ESD marker shapes), and all 31
rule sections were in the report.

A result of zero needed a look at how close the gates come, so the same
deck ran once more with the kit's limits lowered to 20 (metal) and 2 (via)
through ``-rd drc_json_default`` (16 min 19 s, 3.84 GB). It marked 21,035
gate polygons, and the highest ratio in the whole top was 199.6. Each
marker was put on a kind of net from the instance under it and that
instance's nets in the final DEF. A top gate counts as on a partition
output only if that net carries, by the DEF's wire lengths, enough metal on
each layer for the gate's ratios at 0.11 um2 of gate, so this split is an
estimate:

==================================================  ========  =======  ========  ========
gates (polygons, about two for a cell input)        marked    worst    over 180  over 195
==================================================  ========  =======  ========  ========
inside a partition, on a net from the top           300       199.6    2         2
at the top, on a net driven by a partition          415       196.5    2         2
at the top, other inputs of those cells             88        199.4    4         2
at the top, top nets only                           14,300    199.3    127       18
inside the partition, on its own nets               5,922     198.4    32        4
inside an SRAM                                      10        122.0    0         0
==================================================  ========  =======  ========  ========

The worst gates:

=======================================  ==============================================  ======  =============================
gate                                     net                                             ratio   largest shares
=======================================  ==============================================  ======  =============================
``u_part2/input128``, input buffer       ``raster_y[1]`` of ``u_part2`` (top net56417)   199.6   Metal4 183.4
``_37652_``, top                         one of its top nets (see below)                 199.4   Metal4 92.3, Metal5 57.4
``input8``, top input buffer             ``csr_araddr[7]``                               199.3   Metal4 175.6
``lane1_data_q[39]``, partition flop     one of its own inputs, in every partition       198.4   Metal4 191.2
``_37407_`` B, top                       ``_00251_`` from ``u_part3/out_data[5]``        196.5   Metal4 191.6
=======================================  ==============================================  ======  =============================

The pin B1 of ``_37652_`` is on ``_00214_`` from ``u_part2/out_data[42]``,
but that net carries too little metal for these ratios, so the marked gate
is on one of the cell's other inputs.

Cause
-----

No gate reaches 200, so there is no excess to mend at f089e94. The ratios
bunch just under 200 on every kind of net, boundary or not, which is what
the router's own antenna repair leaves behind: it works to the same
cumulative limit of 200, layer by layer, and repairs only what exceeds it.
We take it to see the boundary nets because the partition's abstract
carries antenna figures on every signal pin (``ANTENNAGATEAREA`` on all 144
inputs and ``ANTENNADIFFAREA`` on the 78 outputs, both on Metal4, the pin
layer). In the release's routing log the router's repair added two jumpers
and a diode during detailed routing, and its final check reported 0 net and
0 pin violations after routing and again after the ECO.

Note that the comment above the partition-input diodes in
``flow/ketch_mwd/setup.tcl`` says that the abstract carries no gate areas,
which the release abstract contradicts.

The partition-input diodes help less than their placement suggests. Each
is placed 12 um north of its pin and then legalized, and in the release
DEF the 572 diodes lie a median 15.9 um from the pin they guard, 129 of
them over 20 um and 14 over 50 um (worst 818 um, after repair had split the
net); one is on a net with no partition pin at all. A diode joins the net
only on the layer where the router reaches it. The worst gate above has
its diode about 85 um from the pin, in the channel between ``u_part1`` and
``u_part2``, and still collects 183.4 on Metal4.

Fix
---

The margin is 0.4 against the kit's limit and 20 against the allowance, on
boundary and top nets alike. For the nets driven by a partition, where the
driver joins only at the Metal4 pin, we give each top gate that such a net
drives a diode of its own, placed beside the gate and legalized with the
input diodes before global routing. The proc
``place_partition_output_diodes`` (proposed as
``flow/ketch_mwd/antenna.tcl``, called from ``before_global_route`` in
``flow/ketch_mwd/setup.tcl``) names each diode after its gate and pin and
skips gates that already have theirs, so it can run again after the ECO's
repairs. It does nothing for the top nets, which the router keeps under 200
on its own.

On a copy of the release's clock-tree database, with the flow of f089e94
and this proc, it placed 328 diodes beside 328 gates (the count that the
release DEF gives for top gates on partition outputs) with a legal
placement, a mean of 4.7 um and at most 18.3 um from their gates, and a
second call placed none. The same copy was then routed through the ECO to
GDS:

=====================================  ===========================  ===========================
figure                                 release (f089e94)            with the output diodes
=====================================  ===========================  ===========================
antenna diodes in the final DEF        592 (572 at inputs)          914 (572 inputs, 328 outputs)
global-route antenna estimate          108                          96
router violations after routing, ECO   0, 0                         0, 0
router antenna check after ECO         0 nets, 0 pins               0 nets, 0 pins
strict deck, markers                   0                            0
worst ratio at lowered limits          199.6                        198.4
=====================================  ===========================  ===========================

With the limits lowered again, the gates on nets across the boundary moved
well clear of 200, while the rest stayed where the router left them:

==================================================  ==============  ==============
worst ratio (gates marked at 20)                    release         with diodes
==================================================  ==============  ==============
inside a partition, on a net from the top           199.6 (300)     169.4 (328)
at the top, on a net driven by a partition          196.5 (415)     99.1 (42)
at the top, other inputs of those cells             199.4 (88)      190.2 (86)
at the top, top nets only                           199.3 (14,300)  197.3 (14,421)
inside the partition, on its own nets               198.4 (5,922)   198.4 (5,922)
==================================================  ==============  ==============

The copy was routed again from the clock tree on, so part of these changes
is the router's own scatter. The drop at the partition outputs, from 415
marked gates to 42, is the diodes' doing. The partition inputs came out
better too, but nothing was added for them, so we count that as scatter.

The strict run on that GDS took 16 min 13 s and peaked at 3.70 GB, and the
lowered-limit run 15 min 56 s and 3.85 GB. Five of the 328 gates on
partition outputs in its final DEF are hold buffers that repair added after
the diodes, and have no diode of their own. On that
final database, with the fillers taken out as the ECO does, a second call
placed exactly those 5 diodes and the placement stayed legal, so the ECO
should call the proc again after its repairs, ahead of its detailed
placement.

Two working builds of the top from the tree of 23 December, without the
output diodes, were also checked. Both had 0 markers: the GDS of 00:22 UTC
in 14 min 46 s (3.62 GB) and that of 01:01 UTC in 15 min 58 s (3.66 GB).

Not checked
-----------

* Timing and sign-off were not run on the layout with the output diodes.
  The flow's own repair ran as usual, but the diodes' load on the partition
  outputs was not judged.
* The ECO call of the proc was tried only as a second call on the rerouted
  copy's final database, not inside a full ECO run of the current flow.
* The report gives gates, not nets. Nets come from the DEF by instance
  position, and wire areas from the DEF's wire lengths at each layer's
  default width, so the split of gates by kind of net is an estimate.
* The strict check is not run on the partition alone; its own nets were
  seen only inside the top's GDS.
