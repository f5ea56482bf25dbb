Ketch-MWD power grid
====================

Supply enters the chip at ten taps on the TopMetal2 ring, five on the north
edge and five on the south edge, and reaches the cells over the top's
TopMetal2 straps and TopMetal1 mesh, the partitions' TopMetal1 stripes and
the Metal1 rails of both levels (*Ketch-MWD specification*, section
"Routing and power"). Sign-off judges the static drop of each level on its
own, with the other level's wires taken as ideal. The drops of the two levels
add, so we also analyse the whole grid flat, fed only at the ten taps, and
check the current density of every strap and via there as well.

What is checked
---------------

The analysis runs at 1.25 times the power of the sustained run, at 1.2 V.
Both supply nets are held to the same limits.

=======================================  ============================================
item                                     limit
=======================================  ============================================
static drop, VDD (fall) and VSS (rise)   24 mV, 2% of 1.2 V
wire current                             70% of the layer's DC limit, in mA/um width
via current                              70% of the cut layer's DC limit, in mA a cut
=======================================  ============================================

The DC limits come from the technology LEF (``DCCURRENTDENSITY AVERAGE``).
The LEF gives no unit for the cut layers' value, and the LEF format would
read it as a density over the cut's area. The kit's *SG13G2 Process
Specification* (Rev. 1.2), section 2.15 "Maximum Current Densities", gives
the same figures as a current a via (0.4 mA for Via1 to Via4, 1.4 mA for
TopVia1 and 10 mA for TopVia2), so we read them as a current per cut. Its
metal figures are the LEF's too. They hold for failures below 0.01% in 11
years at 105 C. With 70% applied the limits are:

===========  ===========  =============  ============  ===============
layer        LEF limit    allowed        cut layer     allowed a cut
===========  ===========  =============  ============  ===============
Metal1       1 mA/um      0.70 mA/um     Via1 to Via4  0.28 mA
Metal2 to 5  2 mA/um      1.40 mA/um     TopVia1       0.98 mA
TopMetal1    15 mA/um     10.5 mA/um     TopVia2       7.0 mA
TopMetal2    16 mA/um     11.2 mA/um
===========  ===========  =============  ============  ===============

How the grid is modelled
------------------------

``scripts/grid/flat_grid.py`` reads the routed DEF of the top and of the
partition, places a copy of the partition's supply wiring at each of the
four instances by its placement and orientation, and builds one resistor
network a net in the top's coordinates. Every wire of the special nets
becomes a chain of resistors along its centre line, cut at each point where
something lands on it, with the layer's sheet resistance from the
technology LEF. A via is one resistor from its bottom to its top layer,
with the cut layer's resistance divided by the number of cuts. Vias stacked
at one point share their nodes, and wires of one layer that touch are joined
where they overlap. The two levels meet where the top's TopVia2 arrays land
on the partitions' TopMetal1 stripes, exactly as drawn.

Loads are the instance powers of the sign-off power runs on the final
netlists. Each standard cell draws its current from the Metal1 rail of each
net along its edge, at the cell's centre. An SRAM's supply pins are taken
from its LEF as Metal4 wires, and its current is shared over them by pin
area, so the via arrays down from the Metal5 straps share it along each
pin. Via arrays longer than 10 um are split into pieces of about
5 um, so that the current along a long pin is not all forced through one
point. The ten tap pins hold their stretch of the ring at the supply.

The power is that of the sustained window of the workload run (between the
second frame's first and last accepted beats). The verifier's power in the
tail of the run, from the end of that window to the end of the workload, is
added on top, because in continuous traffic its compares overlap the next
frame's pixels. The partition's power runs follow one instance at a time,
so each of ``u_part0`` to ``u_part3`` carries its own activity. The top's
power run gives the partitions zero power, since their Liberty views state
none, and the analysis then uses each instance's own table as it is.

The network is solved for the drop below the taps. Nodes with one or two
neighbours, which are most of the Metal1 rail points and the stacked via
levels, are folded into their neighbours first (exact Gaussian elimination),
because the long chains of cell loads on the rails otherwise slow the
iterative solve to a crawl. The rest is solved by conjugate gradient with a
Jacobi preconditioner. A solve is accepted when the relative residual of
the whole, unfolded system is small (``--tolerance``, 1e-10 on the reduced
system) and the current from the taps equals the load within one part in a
million.

When it fails
-------------

The analysis ends with ``GRID PASS`` and exit code 0 only when every net
meets every limit. It ends with ``GRID FAIL`` and exit code 1 on a missed
limit and also on:

* a file that is missing or cannot be read, or a statement of the supply
  nets, supply pins or vias in the DEF that it does not understand (a
  polygon, a diagonal wire, an unknown shape or keyword);
* a power table that is not of the layout: an instance missing from it or
  of another cell, or one with power that the layout does not hold;
* a cell with power and no rail of each net along its edges, or an SRAM
  supply pin that no via reaches;
* a piece of a net with no path to a tap, or a net with no tap;
* a solve that does not converge, or tap current that does not balance the
  load, in all or as the sum of the taps' own currents;
* a tap node that belongs to no supply pin, current flowing into a tap, or
  a via without a cut area.

An estimate (``--uniform-mw-per-mm2`` or ``--macro-mw``) never passes: it
ends with ``GRID ESTIMATE`` and exit code 2 if every limit is met.

Running it
----------

=========================  ============================================================
target                     what it does
=========================  ============================================================
``grid-power``             sign-off power runs for each partition instance, the top's
                           sustained window and the top's tail, under ``build/grid/grade_<G>/power``
``check-grid``             the flat analysis of the routed chip, report ``build/grid/grade_<G>/flat.rpt``
``check-grid-partition``   the partition alone, fed over its own TopMetal1 pins, for its
                           current density
``check-grid-selftest``    known drops and tap currents of one inverter on a rail, and
                           broken inputs that must fail
``grid-estimate``          the placed top with a stated cell power density
=========================  ============================================================

``grid-power`` takes about 15 minutes and ``check-grid`` under a minute in
about 1 GB. The power runs' own verdicts are not used. Note that the layouts
must not change between ``grid-power`` and ``check-grid``, or the check
stops on the first instance whose name differs.

Result
------

From the whole run of commit f089e94 (``make signoff`` in a clean clone,
run record *Whole sign-off of both levels at f089e94*):

==========================  ==============  ==========================================
figure                      value           where
==========================  ==============  ==========================================
current a net at 1.25x      120.5 mA
drop, VDD                   14.56 mV        Metal1, top, (1490.9, 1485.5) um
rise, VSS                   17.40 mV        Metal1, top, (1530.0, 1640.5) um
worst wire                  Metal1 69.2%    VSS rail at y = 45.36 um, 1499.6 to 1523.2 um
worst via                   TopVia2 33.3%   VSS, south ring at (1499.6, 8.7) um
==========================  ==============  ==========================================

The drop meets its limit with about a quarter to spare, and almost all of it
is in the top's grid. The first analysis found one Metal1 rail segment at
105% of its share. The top's stripes in the channels between partitions
stopped at the lowest row rather than at the ring, so their current reached
the south taps through the Metal1 rails. The floorplan now carries them down
to their net's south ring side, and the same segment is at 69.2%.

The report also gives the current that leaves each of the ten taps, which
is what the chip grid must bring to the block. The whole run of commit
3e474b8 (``make signoff`` in a clean clone, top DEF ``9fda318a``), analysed
with the tap table added, gave a drop of 15.26 mV on VDD and a rise of
16.42 mV on VSS at 120.85 mA a net, the worst wire at 69.5% (the same
Metal1 rail) and the worst via at 33.4% (TopVia2). The north taps carry most
of the current, because the top's own logic and the line-buffer SRAMs sit
in the north half:

=====  =====  ===========  ============  =======
net    edge   x (um)       current (mA)  share
=====  =====  ===========  ============  =======
VDD    north  306          28.06         23.2%
VDD    north  1530         32.80         27.1%
VDD    north  2754         30.46         25.2%
VDD    south  918          15.30         12.7%
VDD    south  2142         14.24         11.8%
VSS    north  918          41.01         33.9%
VSS    north  2142         42.15         34.9%
VSS    south  306          10.40         8.6%
VSS    south  1530         13.91         11.5%
VSS    south  2754         13.37         11.1%
=====  =====  ===========  ============  =======

Each tap is a TopMetal2 shape of 20 x 5 um on the block's edge. The
currents of each net add up to its load.

Limits of the method
--------------------

* Power is the average over the window. There is no dynamic drop, and
  glitch power is not counted.
* A cell's current enters the rail at its centre, and an SRAM's is spread
  evenly over its pins. The inside of the SRAMs is not modelled.
* The verifier's tail power is taken for the instances under ``u_verify``
  and its clock gate. Buffers that the layout added in its fan-in or clock
  tree under other names are not included.
* A piece of a split via array reports the average current of its cuts.
* The via limits are read as a current per cut, as the kit's process
  specification states them. Read instead as a density over the cut's area,
  as the LEF format would have it, the worst vias of the run of 3e474b8
  would use 416% of the allowed 0.28 mA/um2 on Via1 to Via4 (0.0420 mA
  through a cut of 0.19 x 0.19 um), 60.8% on TopVia1 and 41.3% on TopVia2. The report
  prints this reading beside the verdict, without a verdict of its own.
* The kit's limits are stated for 105 C. Sign-off's slow corner is 125 C,
  and a chip whose junction runs hotter for long needs its own derating.
* The kit also limits narrow wires to a current rather than a density
  (0.36 mA on Metal1 up to 0.36 um wide, 0.6 mA on Metal2 to Metal5 up to
  0.3 um), which the LEF does not carry. No supply wire of either level is
  that narrow (the Metal1 rails are 0.44 um wide).
