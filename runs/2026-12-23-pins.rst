Pins held from release 1.1
==========================

Chip integration has a floorplan made for release 1.1's pin map, which
release 1.2 kept. Every pin of both levels must keep its layer, edge,
position, shape and order in release 1.3, whatever the netlist.

Cause
-----

Both floorplans placed their pins with the pin placer
(``set_io_pin_constraint`` by edge, then ``place_pins``), which orders the
pins along each edge from the netlist it is given. That is how 376 of the
top's 450 pin shapes moved between releases 1.0 and 1.1. We ran the old
top floorplan once more on release 1.3's top netlist (release 1.2's
function) and compared its pins with release 1.1's final DEF, pin by pin:
375 of 450 pins moved along their edge, by up to 2,827.2 um, none to
another layer or edge. The partition's netlist has not changed, so its
pins stayed where they were.

Fix
---

``constraints/mwd_partition.pins`` and ``constraints/ketch_mwd.pins``
hold the pins of release 1.1's final DEFs, which are release 1.2's pins as
well. ``scripts/pin_file.py`` wrote them and refuses a DEF whose SHA-256
does not begin with the digest given for the release. The digests of
release 1.1's run are the first eight hex digits of each DEF's SHA-256
(``ef7f4b5d`` for the partition, ``043e8658`` for the top), and both DEFs
we read matched. Each line of a pin file is one pin shape with its
direction, use, layer, rectangle in DEF units, placement status and edge.
Signal pins come edge by edge in their order along the edge, and supply
pins follow.

.. list-table::
   :header-rows: 1

   * - level
     - signal pins
     - supply shapes
   * - mwd_partition
     - 222 on Metal4, north
     - 114 on TopMetal1 (VDD, VSS)
   * - ketch_mwd
     - 98 on Metal3 west, 175 on Metal3 east, 175 on Metal4 north
     - 10 taps on TopMetal2

Each floorplan now makes every signal pin from its line (``dbBPin_create``,
``dbBox_create``, status ``PLACED`` as in the release), so the DEF gets the
same pin. The floorplan stops if the file is for other units or another
die, names a pin that the netlist lacks, gives a port another direction
or leaves a port of the netlist out. The supply shapes still come from the
power grid. Both pin files are inputs of their floorplan stage.

Check
-----

``scripts/check_floorplan.tcl`` (``make check``, and ``make
check-partition`` in CI) now holds every pin shape of the placed DEF,
supply pins included, to the pin file: direction, use, layer, rectangle
and status. A pin that is missing, not in the file or changed fails it,
and so do a file it can't read, a file for another design or die, and a
file without pins. The old ``pins`` verdict only looks at the edge, and it
passed the moved pins of the old floorplan.

Both levels pass at commit fb250b6::

    PASS pin_file: 224 pins, 336 shapes in constraints/mwd_partition.pins, every shape in place
    PASS pin_file: 450 pins, 458 shapes in constraints/ketch_mwd.pins, every shape in place

Each check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - pin file with ``candidate_drop`` moved 0.96 um east, on the placed
       partition
     - ``FAIL pin_file: ... 1 changed: {candidate_drop {OUTPUT SIGNAL Metal4
       372860 1439460 373060 1440180 PLACED} against {OUTPUT SIGNAL Metal4
       373820 1439460 374020 1440180 PLACED}}``, exit 1
   * - pin file without ``clk``, on the placed partition
     - ``FAIL pin_file: ... 1 not in the file: clk``
   * - no pin file
     - ``FAIL pin_file: cannot read ...``
   * - release 1.3's top floorplanned by the old floorplan
     - ``FAIL pin_file: ... 375 changed: {clk {INPUT SIGNAL Metal3 0 1850000
       720 1850200 PLACED} against {INPUT SIGNAL Metal3 0 1805480 720 1805680
       PLACED}} ...``, while ``pins`` passed
   * - partition floorplan, pin file without ``clk``
     - ``[ERROR FLW-0015] Netlist ports missing from
       constraints/mwd_partition.pins (1): clk``
   * - partition floorplan, pin file with an extra pin ``spare_out``
     - ``[ERROR FLW-0014] constraints/mwd_partition.pins places spare_out,
       which the netlist lacks or which it placed before.``

Results
-------

We built the partition to its abstract and the top to placement, then
compared the ``PINS`` sections of the DEFs with those of release 1.1's
final DEFs.

.. list-table::
   :header-rows: 1

   * - against release 1.1's final DEF
     - before (old floorplan, pin placer)
     - after (pin files)
   * - top, floorplan
     - 375 of 450 pins moved, by up to 2,827 um
     - every pin shape equal, and only the net name of ``scan_out[16]``
       differs, since placement buffers that port
   * - top, placement
     - not run
     - ``PINS`` section identical
   * - partition, floorplan and placement
     - equal in release 1.1's build, from the same netlist
     - ``PINS`` section identical
   * - partition, final DEF
     - ``ef7f4b5d``
     - ``ef7f4b5d``, the whole DEF identical

Placement of both levels, functional mode at the slow corner (ns, um2):

=============  =====  =====  ======  ========  =======  ======
level          WNS    TNS    hold    overflow  area     cells
=============  =====  =====  ======  ========  =======  ======
mwd_partition  0.000  0.000  -0.501  0.099     358,502  15,388
ketch_mwd      0.000  0.000  -0.523  0.099     684,437  36,003
=============  =====  =====  ======  ========  =======  ======

The partition's figures are release 1.1's. The top's differ from release
1.1's placement (hold -0.542 ns, 36,147 cells) by its netlist, since its
pins are the same.

Not checked
-----------

The top was not routed with this change and no sign-off run was made, so
``frozen`` was not judged on release 1.3. The check reads the placed DEF,
and the final DEFs are held only because no later stage places pins. The
supply pins are made by the power grid and only checked. The integration
notes and the README still say that the pin placer orders the top's pins.
