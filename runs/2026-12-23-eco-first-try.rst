Metal-only change of the top: the first changed database
========================================================

Release 1.2 folds the anchor and bank fields of the window hash
(*Ketch-MWD specification*, section "Column and window hashes") with ten
two-input XORs built from the top's spare cells. The change starts from
release 1.1's final database of the top (``build/ketch_mwd/final``) and is
made by ``make eco-top`` (``flow/eco/eco.tcl``, ``flow/eco/route.tcl``,
``flow/eco/final.tcl``, ``scripts/eco_splice.py``).

Cuts and spares
---------------

The script traces the final netlist from the window-hash registers,
through repair buffers, and leaves the scan path, register data, antenna
diodes and the equal-hash compare on their nets. Each cut is checked to
reach only the registers it should (``win0_valid``, ``win1_valid`` and
``win1_insert`` for the anchor gates, the lane's valids for the decode,
bit 3 of the lane's data for the bank bit).

======================  ======================================  ==================
function                cut pins                                spare
======================  ======================================  ==================
anchor, even, bit 1     ``_50157_/B`` (W[31])                   spare_26 xnor
anchor, even, bit 0     ``_50157_/A`` (W[30])                   spare_22 xnor
anchor, odd, bit 1      ``_50109_/B``                           spare_22 aoi
anchor, odd, bit 0      ``_50109_/A``                           spare_22 mux
lane 0 bank bit 2       three decode pins of ``win0_hash[2]``   spare_26 aoi
lane 0 bank bit 1       four decode pins of ``win0_hash[1]``    spare_4 mux
lane 0 bank bit 0       ``_37408_/A2``                          spare_4 xnor
lane 1 bank bit 2       three decode pins of ``win1_hash[2]``   spare_31 xnor
lane 1 bank bit 1       three decode pins of ``win1_hash[1]``   spare_26 mux
lane 1 bank bit 0       ``_37282_/B1``                          spare_4 aoi
======================  ======================================  ==================

A cluster gives three true XORs: the XNOR2 with an inverter, the A21OI with
the NOR2 of its inputs on B1, and the MUX2 selected by one input with the
other and its inverse (through an inverter) on its data pins. The script
found 99 free XORs in 33 clusters and took the cheapest by the distance to
the drivers and sinks of each function. It took 20 cells in clusters 4,
22, 26 and 31 and left 33 flops, 30 MUX2, 30 NOR2, 59 inverters, 33
buffers, 30 A21OI, 29 XNOR2, 33 NAND2 and 33 OAI21. The taken cells are
listed in ``build/ketch_mwd_eco/final/spares_taken.txt``, which
``check-spares`` reads.

The first try
-------------

The first version of the script stopped on its own check::

   [ERROR FLW-0318] ... win1_hash[2] has wires on TopMetal1, TopMetal2, TopVia1, TopVia2

Release 1.1 routes ``win1_hash[2]`` to its decode gates through a 711 um
TopMetal2 detour, and those gates are cut pins. Routing that net again would
change the frozen top metals, so the net now keeps its wiring. ``trim``
removes the branches that led only to the cut pins, never on the top
metals (41 of its 80 elements), and the router adds only what is new. A
dangling branch of about 0.7 mm on TopMetal stays on the net with nothing
at its end, and its load rose from 0.181 to 0.258 pF in the flow's
extraction.

``frozen`` alone on the first changed database::

   signoff run signoff/ketch_mwd.eco.toml --only frozen -D build=build --out build/signoff/frozen1
   pass base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
   pass layer/TopMetal1, layer/TopMetal2, layer/TopVia1, layer/TopVia2: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=51

The change both removed and added wiring on Metal1 to Metal5 and Via1 to
Via4, so no lower layer is frozen. Equivalence of the changed netlist
against the synthesis of the changed RTL then passed (6 of 6: 150 outputs,
6,432 register next states and 2,848 macro inputs), in functional mode
with ``scan_en`` and ``test_mode`` at 0.

Checks of the script
--------------------

Run on its own output, the script stops with ``FLW-0311 0 anchor gates``,
since the anchor gates no longer read both W[31] and W[30]. The splice
refused a router violation report with one marker ("the router left
violations: violation type: Short"), a missing report, and the two later
tries that changed the top metals (see the routing record). ``trim``
stopped once with "kept wiring still reaches a cut pin". Without the
taken list the spare check fails the changed top with 59 faults; it also
failed on an unknown name, on a taken spare that drives nothing and on a
line without a role.
