Hand-off documents of both levels
=================================

This run fills in *Ketch-MWD integration notes*, corrects the sizes in the
specification to the design as built, and settles how the flat grid
analysis reads the technology LEF's via current limits. It also extends the
grid analysis with the current through each supply tap.

Builds read
-----------

The final layouts of commit 3e474b8, from the build that ``make signoff``
made in a clean clone (top DEF ``9fda318a``, partition DEF ``0fdd7785``,
first eight digits of their SHA-256), read from a copy of its build folder
taken before its sign-off runs ended. A development build of the same flow
had byte-identical final DEFs, netlists and SPEFs, and its sign-off run
``q2`` (``--only slack,clocks,electrical``) gives the sign-off figures that
the release run had not produced yet. The release run then passed
sign-off at both levels (28 and 29 checks), with the same clock figures.
The grid was analysed on its power runs, and first, for the method, on
those of f089e94 (run record *Whole sign-off of both levels at f089e94*).

What was run
------------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make measure-clock-tree FINAL_STAGE=final``, then
       ``scripts/clock_tree.tcl`` with ``CORNER=typ`` on both levels (the
       same recipe for one corner)
     - passed at every corner, 1.5 s a corner; typical ``clk`` registers
       1.757 ns, ``clk_ctl`` registers 1.693 ns
   * - ``flow/ketch_mwd/abstract.tcl`` for slow, typ and fast, then
       ``scripts/pin_map.py`` on both levels with their LEFs
     - no error, 8.2 s and 0.37 GB in all; 458 pin shapes of the top and
       260 of the partition, every one in its LEF
   * - ``scripts/unit_cells.py`` on both levels
     - ``doc/cell_counts.rst``, 5 s
   * - ``scripts/grid/flat_grid.py`` with the arguments of ``check-grid``,
       on the release of f089e94
     - GRID PASS, 28 s, 1.1 GB; drop and density figures as before
   * - the same on the release of 3e474b8, on its own power runs
     - GRID PASS; VDD 15.26 mV, VSS 16.42 mV, 120.85 mA a net, worst wire
       69.5%, worst via 33.4%; tap currents 10.40 to 42.15 mA
   * - ``make check-grid-selftest``
     - GRID SELF-TEST PASS

The hand-off views were made from a copy of the build with a small make
file that runs the same commands as ``scripts/handoff.mk``, because the
stage stamps of ``make handoff`` would have rebuilt the levels from a work
tree that had moved on. The pin maps in ``doc/`` are the ones written there.
The unit counts were made with::

    python3 scripts/unit_cells.py --build "build that make signoff made at commit 3e474b8 in a clean clone" \
      --level mwd_partition=build/mwd_partition/synth/mwd_partition.v,build/mwd_partition/final/mwd_partition.v \
      --level ketch_mwd=build/ketch_mwd/synth/ketch_mwd.v,build/ketch_mwd/final/ketch_mwd.v \
      --liberty $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      --liberty $PLATFORM_DIR/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
      --liberty build/mwd_partition/views/mwd_partition_typ.lib \
      --block mwd_partition --macro RM_IHPSG13_1P_512x64_c2_bm_bist --out doc/cell_counts.rst

Cells by unit
-------------

Synthesis flattens each level, so only the registers and a few cells keep
their place in the hierarchy: 6,431 of the top's 31,150 synthesized cells
have a hierarchical name. ``scripts/unit_cells.py`` therefore counts an
unnamed cell in the unit whose registers and macros its fan-out cone reaches
most, looking through the buffers that the layout added, and a cell whose
cone reaches no unit in the unit of the cells that drive it. One cell of the
final top is left unattributed. The totals equal the final reports' cell
counts (39,356 and 17,119 without fill).

The specification's Sizing section now gives the estimate, the design as
built and the blocks that make the top twice its estimate. With
``--detail u_front_end --detail u_verify --detail u_merge`` the script
splits those units by their next level, which gave the table there:

=============================  =========  ===========  =====
block                          registers  synthesized  final
=============================  =========  ===========  =====
``u_front_end.u_window_hash``  869        4,089        3,686
``u_front_end.g_pair``         840        4,234        3,631
``u_verify.entry``             1,056      3,971        3,543
``u_merge.g_slot``             544        3,673        3,238
``u_verify.ring``              384        1,650        1,469
=============================  =========  ===========  =====

Via current limits
------------------

The LEF gives the cut layers' ``DCCURRENTDENSITY AVERAGE`` without a unit.
The kit's *SG13G2 Process Specification* (Rev. 1.2), section 2.15 "Maximum
Current Densities", gives JMAXVIA1 to JMAXVIA4 as 0.4 mA/Via, JMAXTVIA1 as
1.4 mA/Via and JMAXTVIA2 as 10 mA/Via, the LEF's figures, for failures
below 0.01% in 11 years at 105 C (its note A.v). The analysis' reading as a
current per cut is therefore the kit's, and *Ketch-MWD power grid* says so.
The layout rules document has no current rule. The report now also prints
the other reading, a density over the cut's area, without a verdict. On the
3e474b8 layouts:

=========  ========  ==============  ======================
cut layer  per cut   over cut area   over cut area, use
=========  ========  ==============  ======================
Via1-4     15.0%     1.164 mA/um2    415.7% of 0.28 mA/um2
TopVia1    10.7%     0.595 mA/um2    60.8% of 0.98 mA/um2
TopVia2    33.4%     2.890 mA/um2    41.3% of 7.0 mA/um2
=========  ========  ==============  ======================

The earlier note that Via1 to TopVia1 would fail under that reading was
wrong for TopVia1.

Tap currents
------------

``flat_grid.py`` now names each supply pin of the level and reports the
current that leaves it, from the resistors that leave its tap nodes, and
fails when the taps' currents of a net do not add up to its load, when a tap
node belongs to no pin, or when current flows into a tap. The self-test has
two new known answers: one tap carrying the whole inverter current, and two
VSS taps at the ends of the rail sharing it by the rail lengths (0.0090 and
0.0952 mA). Figures of the 3e474b8 layouts are in *Ketch-MWD integration
notes*, section "Physical and supply", and in *Ketch-MWD power grid*.

Seen to fail
------------

* A copy of ``flat_grid.py`` that takes 1% off the first tap's current:
  ``FAIL  VDD: the taps' currents add up to 0.103125 mA, not the load
  0.104167 mA``, and the self-test with that copy ended ``GRID SELF-TEST
  FAIL``.
* A copy that looks up the wrong tap node: ``analysis stopped: VSS: tap
  node Metal1 (1.00, 0.00) um in rail belongs to no supply pin``.
* A copy of ``lefdef.py`` that leaves out the cut area: ``FAIL  via via1 on
  Via1 has no cut area``.
* ``unit_cells.py`` on a final netlist whose repair buffers were renamed:
  ``instance mystery21414: its name fits no unit and no layout step``; on a
  netlist cut at 1.5 MB: ``text after the last statement``; without the SRAM
  Liberty: ``no Liberty for RM_IHPSG13_1P_512x64_c2_bm_bist``. Each exited 1.

What failed or was not run
--------------------------

* ``make check-grid`` of the release run used the committed script, so
  its report has no tap table. The tap figures come from the same analysis
  run again with the new script on that run's power tables.
* The top's timing view was not compared with flat timing again on this
  build (``make check-liberty``).
* ``make handoff`` itself was not run, for the reason above, so no manifest
  was written.
* The unit of an unnamed cell is a rule of thumb. A cell that feeds two units
  counts wholly in the one that its cone reaches more.
