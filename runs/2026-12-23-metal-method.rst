Metal-only method: a change as a diff and an edit file
======================================================

Release 1.3 took release 1.2's function into the base sources, so the
metal-only flow lost the one change it was written for. Its layout script
found release 1.2's ten cut points by tracing the netlist from the window
hash and picked the spares by distance, which no later change can reuse.
We kept the routing session and the splice and made the rest generic. A
change is now ``eco/change.diff``, a unified diff of the RTL, bench, model,
cases and design description that ``make eco-source`` applies with
``patch -p1`` to a copy in ``build/eco/src``, and ``eco/edits.txt``, the
netlist edits in order (``take``, ``net``, ``connect``, ``move``), which
``flow/eco/eco.tcl`` reads. ``scripts/eco.mk`` is included again and gives
``eco-source``, ``eco-synth``, ``eco-top``, ``eco-config``, ``eco-bench``,
``eco-signoff`` and ``eco-checks``. ``make eco-config`` writes the changed
top's sign-off configuration from ``signoff/ketch_mwd.toml`` with a
``[frozen]`` table that starts from the released final DEF. With no change
in ``eco/`` every target stops with a message that points to
``eco/README.rst``.

Release 1.2 replayed
--------------------

To see that nothing was lost, release 1.2's change was written in the new
form outside the repository and applied to release 1.1. The diff is that
of release 1.1's sources (730de0a) against the same sources with 87fe6a7's
``eco/`` laid over them, 74 files, the design description with the
``full_rate`` run among them. The edit file holds the ten XORs as release
1.2's script made them: 20 ``take``, 20 ``net``, 59 ``connect`` and 19
``move`` lines. The sources were a checkout of 730de0a and the layout a
build of release 1.1 linked into the build folder as ``build/base11``::

   make eco-source eco-top eco-synth eco-config eco-checks \
     ECO=<change folder> ECO_SOURCES=<checkout of 730de0a> ECO_BASE=build/base11

Release 1.1's final DEF in that build is ``043e8658``, the digest that
release 1.2's run recorded for release 1.1's top. The new script's patched DEF equalled the one that
release 1.2's own script writes from the same database (SHA-256
``9f79cf30``), and so did the lists of changed and kept nets. The whole
stage took 42 s. Digests are ``sha256sum`` of the final DEF, first eight
digits, as in the release 1.2 record::

   [INFO FLW-0305] ECO: u_front_end.u_window_hash.win1_hash\[2\] has wires on TopMetal1, TopMetal2, TopVia1, TopVia2 and keeps its wires.
   [INFO FLW-0308] ECO: 20 spare cells taken, 20 nets added, 51 nets changed; left: 33 flop, 30 mux, 30 nor, 59 inv, 33 buf, 30 aoi, 29 xnor, 33 nand, 33 oai
   u_front_end.u_window_hash.win1_hash\[2\]: 41 of 80 wire elements removed
   51 nets spliced, 0 vias added, 78787 router violations between held wires and keep-outs
   240920a3f00692c00c9f3ae707a570833b39f995b45547fa950dae75d762baca  build/ketch_mwd_eco/final/ketch_mwd.def

``frozen`` ran on it with the configuration that ``make eco-config``
wrote, and ``equiv`` against the synthesis of the patched copy::

   signoff run build/eco/ketch_mwd.eco.toml --only frozen -D build=build --out build/signoff/frozen_repro
   PASS  frozen       10 of 10 items passed, 69 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=51
   signoff run build/eco/ketch_mwd.eco.toml --only design,equiv -D build=build --out build/signoff/equiv_repro
   PASS  equiv        6 of 6 items passed, 21 s

``equiv`` proved 150 outputs, 6,432 register next states and 2,848 macro
inputs. The six final timing summaries equal release 1.1's, and
``make eco-checks`` passed: 20 spares taken and the farthest register
325.0 um from its cluster, lookup round trip 6 cycles (release 1.1's bench,
from the copy), no unknown output after reset on the synthesized and final
netlists, worst antenna ratio 169.87 against 180. ``make eco-bench`` passed
``lock``, ``design`` and ``bench`` (16 of 16) on the patched copy, with 0
stall cycles in the three full-width cases, and ``make eco-image`` drew the
changed nets as before. The stage was run a second time after the last
change to the scripts and gave the same DEF.

==============================  ==============================  ==============================
figure                          release 1.2 run (87fe6a7)       replay in the new form
==============================  ==============================  ==============================
final DEF of the changed top    ``240920a3``                    ``240920a3``
spares taken, nets changed      20, 51                          20, 51
``frozen``                      10 of 10, 51 nets rerouted      10 of 10, 51 nets rerouted
``equiv``                       6 of 6                          6 of 6
spare check, farthest register  325.0 um                        325.0 um
antenna ratio, worst            169.9                           169.87
==============================  ==============================  ==============================

Checks seen to fail
-------------------

Each of these was run once on a bad input and stopped as shown.

=================================================  ============================================================
input                                              result
=================================================  ============================================================
``make eco-source`` with no change in ``eco/``     ``there is no metal-only change in eco/ (eco/change.diff is
                                                   missing); eco/README.rst says how to make one``
a diff that changes ``flow/eco/eco.tcl``           ``changes files outside rtl, model, tb, tests, designs``
release 1.2's diff on main's sources               ``patch`` rejects hunks in 56 files; no stamp
``move`` from a net the pin is not on              ``_37408_/A2 is on ...win0_hash\[0\], not ...win0_hash\[1\]``
a spare taken twice, or with the wrong cell        ``spare_4_xnor_0 is taken twice``; ``is sg13g2_xnor2_1, not
                                                   sg13g2_xor2_1``
release 1.2's edits on release 1.2's own layout    ``spare_4_xnor_0 is not free``
release 1.2's edits on main's layout               ``sg13g2_nand3_1 _37408_ has no signal pin A2``
a new net left without its driver                  ``new net eco_win0_bank_0 has 0 drivers and 1 loads``
``connect`` on a pin of the design                 ``_37408_ is not a spare taken above``
an unknown edit, an edit file with no edit         ``unknown edit 'swap'``; ``holds no edit``
a top configuration with a partition path outside  ``differs from ... in more than the change sets: vars``
``[[macro]]``, or without ``[power]``              ``no [power] table``
=================================================  ============================================================

Lookup round trip with the bank fold
------------------------------------

The top's part of ``tb/mwd_lookup_trip_tb.v`` built every window hash
with W[13:11] = 0, where the fold leaves the bank as it was, so it passed
release 1.1's top as well as release 1.2's. It now drives eight hashes
whose fold keys W[13:11] take every value from 0 to 7 and whose folded
banks are all eight, inserts each in frame 0 and looks each up on both
lanes in frame 1. At the partitions' lane pins it checks that the lookup
arrives once, in the partition and with the bank bit that
W[2:0] XOR W[13:11] gives, and it still checks the candidate and the bound
of 8 cycles at that partition's tracker. The bench has an RTL form
(``RTL_NAMES``), which ``make check-lookup-trip-rtl`` now runs beside the
partition's part.

======================================================  ==========================================
design                                                  result
======================================================  ==========================================
main's RTL                                              16 trips of 6 cycles, RESULT DONE
main's final netlists                                   16 trips of 6 cycles, RESULT DONE
release 1.1's window hash and crossbar in a copy of     RESULT FAIL, 27 failures: 14 of 16 lookups
main's RTL                                              in the wrong partition or bank
release 1.2's changed top, replayed above, with         16 trips of 6 cycles, RESULT DONE
release 1.1's partition netlist
release 1.1's final netlists                            RESULT FAIL, the same 27 failures
release 1.1's final netlists, the bench before          WORST cycles=6, RESULT DONE
======================================================  ==========================================

Only the hashes whose key is 0 pass without the fold. With key 1 the
lookup reaches the right partition in the wrong bank, which only the
lane-pin check sees (first line). With the other keys it reaches another
partition, and no candidate appears at the one that the fold names::

   ERROR W=5a3c92d lane 1 reached partition 2 lane 1 bank 1; the fold gives partition 2 bank 0
   ERROR W=5a3e129 lane 1 reached partition 0 lane 1 bank 1; the fold gives partition 2 bank 1
   ERROR W=5a3e129 partition 2 lane 1 no candidate within 64 cycles

Main's final netlists come from a build of b18e9b4's sources to the
final stage, made only for this bench. That build's partition DEF equals
release 1.1's (``ef7f4b5d``) and its top DEF is ``de8c1e46``. On them the
partition's part took 5 cycles and the record left 4 cycles after the
raster passed it.

Not run
-------

No sign-off run was made on main's build. The whole sign-off of the
replayed change was not run either, only ``lock``, ``design``, ``bench``,
``frozen`` and ``equiv``, so its timing, DRC, LVS and power rest on the
release 1.2 run of the same DEF. No change was made on release 1.3's
layout, since it has no change to make.
