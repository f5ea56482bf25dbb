Metal-only change of the top: routing the changed nets
======================================================

A router run on the routed database moves the wires of neighbouring nets
and of the clock trunks to make room, whatever their status, and would use
TopMetal1 and TopMetal2, which release 1.2 keeps as they are. The changed
nets are therefore routed in a scratch session (``flow/eco/route.tcl``)
and only their wiring is brought back.

Method
------

1. ``flow/eco/eco.tcl`` rewires the spares on release 1.1's final database,
   destroys the wires of the changed nets (less the kept net's, see the
   first-try record) and writes the patched DEF with the lists of changed
   and kept nets.
2. ``scripts/eco_splice.py trim`` takes the kept net's branches to its cut
   pins out of the DEF.
3. The scratch session reads that DEF and turns every other signal net into
   a special net whose shapes are special wires, 39,738 nets with 779,025
   shapes. The global router then sees them as blockages and the detailed
   router can't move them. The 51 changed nets get guides on Metal2 to
   Metal5 and are routed with Metal1 as the lowest layer. The detailed
   router's top layer is TopMetal2, because the kept net has wires there
   that a lower top layer would make it route again.
4. ``scripts/eco_splice.py splice`` copies the 51 nets' wiring into the
   patched DEF. It fails if the router's violation report is missing or
   not empty, if a net's pins differ or a net is left open, or if any wire
   or via on TopMetal1, TopMetal2, TopVia1 or TopVia2 was added or lost.
5. ``flow/eco/final.tcl`` reads the spliced DEF and writes the database,
   netlists and parasitics; the final reports and the GDS follow as in
   release 1.1.

The whole stage takes about one minute and repeats exactly: a second run
gave the same DEF and netlist byte for byte.

Failed tries
------------

======================================  =====================================================
try                                     result
======================================  =====================================================
kept net routed in the scratch session  the router dropped the kept net's dangling TopMetal
                                        branch; the splice refused ("the route changed wires
                                        on frozen layers: TopMetal2 ...")
held patches written as special paths   write_def stopped (ODB-0465) on patches of odd size;
                                        the held wiring is now removed before the DEF is
                                        written
double spacing on the changed nets      one router violation left, 434 um written as taper,
(against clock coupling)                and a new wire on TopMetal2 (``hash_odd[19]``), which
                                        the splice refused; reverted
======================================  =====================================================

Result
------

=================================  ===================  ===================
figure                             release 1.1          release 1.2
=================================  ===================  ===================
nets rerouted                      (start)              51
router violations                  0                    0
routing check: opens, shorts       0, 0                 0, 0 of 39,789 nets
DRC markers (862 rules)            0                    0
wire length                        3,532,213 um         3,536,800 um
=================================  ===================  ===================

The DEF round trip marks the VDD and VSS pins ``+ SPECIAL``; the frozen
ports and pins items pass. The figures are from sign-off runs with
``--only routing,antenna,drc`` on a trial build of the change (run
``drc1``) and are repeated by the whole sign-off run of the change.
