# Ketch-MWD

Ketch-MWD is the moved-window detector of a remote-desktop encoder ASIC. It
reads the captured screen as a pixel stream, two pixels a cycle, finds the
rectangles that moved since the previous frame by hashing every 16x16
window and looking up anchor windows of the previous frame, verifies each
rectangle against both frames in memory, and sends the verified moves out as
64-bit records. It is built in IHP SG13G2 at 120 MHz and 133.33 MHz as one top,
`ketch_mwd`, with four identical hardened partitions, `mwd_partition`.

![routed top](doc/images/ketch_mwd_final.png)

The routed top of release 1.7 (final DEF equal to the release run's), 3060 x 2449.44 um: the four partitions
along the south edge, the eight line-buffer SRAMs under the north edge, and
the top's own logic in the band between them and in the north-east corner
by the record and control ports. The routed partition of release 1.7 (the
same layout as release 1.6's) is in
`doc/images/mwd_partition_final.png`, and release 1.2's changed top in
`doc/images/ketch_mwd_eco_final.png` and `doc/images/ketch_mwd_eco_change.png`.

## Status

Figures in this file name the run that made them; the newest are from the
release run of a0781e4 (release 1.7).

- Release 1.7 (a0781e4) is signed off: one whole `make signoff` run in a
  clean clone ended in SIGNOFF PASS at all four configurations
  (`mwd_partition`, `ketch_mwd`, `mwd_partition_133`, `ketch_mwd_133`)
  with every project check passing, the specification's clock targets
  included, and `make handoff` from it wrote the hand-off folders of both
  levels and grades.
- Release 1.6 (7622269) passed sign-off at all four configurations, but
  its run missed three of the specification's clock targets at the top's
  slow corner, so it has no hand-off. Release 1.7 is its RTL with those
  misses mended in the top's layout, and nothing of release 1.6 is open.
- Release 1.5 was never signed off, and no run of it will be made: its
  layout work, with the fixes of its failed run, is part of release 1.6.
- Release 1.4 (fad2f29) is closed in its design: its layout passed
  sign-off at all four configurations in the release run of deff3e6, and
  again at fad2f29, three in the release run and the fourth run again
  alone after the run's copy was killed for memory. Open: a whole `make
  signoff` that passed and was kept at one commit (`signoff/pending`, row
  `release-1.4:make-signoff`).

## Release 1.7

Release 1.7 is commit a0781e4. It is release 1.6's RTL, partition layout,
pins, outline, grid and grades, with the top's clock mended on the routed
wires (`runs/2026-12-25-clock-trim.rst`):

- Release 1.6's misses came from the ECO's moves of clock pins on the
  routed wires, where a moved pin has no wire yet and reads early, and
  from a late free-clock branch of pixel-input registers that no step
  looked at (causes and figures in the record).
- A clock trim between routing and the ECO (`make top-trim`,
  `flow/ketch_mwd/clock_trim.tcl`) reads the arrivals of the slow corner
  alone without derates, as the clock tree report does, and steps the root
  gates, the SRAMs and the port registers (with the largest branch above
  them that is all late or all early) toward their targets: one step an
  item, then the router and a new extraction, four passes at most. The
  ECO's balancing on the routed wires keeps to `clk_ctl` and the
  partitions' clock pins (specification, section "Clock distribution").
- The hold floor's session, which loads the fast corner alone, reads
  `clk_ctl`'s earliest register against `clk`'s and takes the chain's
  fine step where `clk_ctl` is ahead; with the lanes no longer early,
  `clk`'s earliest register at fast moved later, and the ECO's estimates
  left `clk_ctl` 3 ps before it on a working build.

The ECO's moves of root gates and SRAMs on the routed wires are the clock
stage's procedure (`balance_clocks` in `flow/ketch_mwd/clock_balance.tcl`),
which now skips them there; they last ran at 7622269. After a0781e4 only
the steps table and a log excerpt in `tools/`, documents, records, the
top's picture, `runs/signoff.csv` and the generated cell counts changed.

### The release run of a0781e4

`make signoff SIGNOFF_ARGS=--record` and then `make handoff` ran once at
a0781e4 in a clean clone with an empty build folder and the locked files
beside it, alone on the machine (`runs/2026-12-25-release-1.7.rst`).
Sign-off ended in **SIGNOFF PASS** at all four configurations, `lock`
judged at each, and both commands exited 0. `--record` wrote
`runs/signoff.csv`, and `doc/cell_counts.rst` and the pictures come from
this run's layout (final DEFs `d9a0bc21` top, `bda4e691` partition). The
hand-off folders are in the run's `build/handoff/` (48 files of
`mwd_partition`, 52 of `ketch_mwd`); a rebuild of a0781e4 makes them
again. CI (`.ci/run` in a clean clone with an empty HOME) passed on
69342b8 in 669 s; the commits after it change documents and records only.

Sign-off excerpt (the run's log):

    SIGNOFF PASS mwd_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ketch_mwd: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS mwd_partition_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ketch_mwd_133: 30 passed; not applicable: frozen, rebuilt, faults, record
    clock_tree: ketch_mwd slow passed
    clock_tree: ketch_mwd fast passed

The top's clock targets of the specification, at the slow corner (the
fast corner met each as well):

| target of the specification | limit | release 1.7, slow | release 1.6, slow |
| --- | --- | --- | --- |
| port registers against their clock's mean | 0.2 ns | 0.160 ns (`u_pixel_in.head[16]`) | **0.309 ns** |
| lane registers against `clk`'s mean | 0.2 ns | -0.083 to +0.093 ns | **-0.256 to -0.080 ns** |
| line-buffer SRAMs ahead of the mean | 0.25 to 0.45 ns | 0.273 to 0.416 ns (`g_sram[4]` the highest) | 0.375 to **0.464 ns** |
| `clk_ctl` registers within `clk`'s spread | both ends | 2.908 to 2.960 within 2.809 to 3.146 ns | met |

Targets of each grade, against release 1.6's run (7622269) and release
1.4, each from its own release run:

| target | limit | release 1.7, 120 / 133.33 MHz | release 1.6 | release 1.4 | run |
| --- | --- | --- | --- | --- | --- |
| sign-off verdicts | SIGNOFF PASS at four configurations | **PASS at all four** | PASS at all four | PASS (deff3e6) | whole sign-off |
| sustained standard-cell power | 10% below release 1.4 (54.5 / 60.5 mW) | 39.08 / 43.41 mW | 39.10 / 43.44 | 60.57 / 67.30 | `make measure-idle` |
| idle standard-cell power | below release 1.4 | 2.64 / 2.93 mW | 2.67 / 2.96 | 4.34 / 4.82 | same |
| idle against sustained | at most 7.5% | 6.76% / 6.75% | 6.82% / 6.81% | 7.16% / 7.16% | same |
| clock tree and registers' clock pins | (figure) | 31.70 / 35.23 mW | 31.71 / 35.24 | 52.74 / 58.60 | `make measure-clock-power` |
| sign-off power, partition at `u_part2` | (figure) | 75.70 / 84.11 mW (partition 5.38 / 5.98 mW) | 75.73 / 84.14 | 98.28 / 109.20 read the same way | whole sign-off |
| setup at 7.5 ns | at least +0.10 ns, both levels, sign-off and flat | top +0.152, partition +0.753, flat +0.151 | +0.229, +0.753, +0.227 | +0.260, +0.673, +0.260 | whole sign-off; `make flat-timing` |
| setup at 8.333 ns | no negative slack | top +0.596, partition +1.274, flat +0.597 | +0.711, +1.274, +0.712 | +0.968, +1.446, +0.968 | same |
| hold, fast | release 1.4's or better | top +0.117, partition +0.118, flat +0.107 | +0.117, +0.118, +0.090 | +0.094, +0.116, +0.093 | same |
| scan capture, 25 MHz | release 1.4's or better | top +12.651 / +0.117, partition +17.668 / +0.118, flat +9.358 / +0.107 | flat +9.350 / +0.090 | +10.968 / +0.094 | whole sign-off; `make flat-timing-capture` |
| port skew, top | 500 ps; release 1.4's or better | **0.214 ns** | 0.306 ns | 0.122 ns | whole sign-off |
| clock targets of the specification | slow and fast | met at both levels and corners (above; partition SRAM lead 1.015 ns slow, 0.419 ns fast) | three missed at slow | met | `make measure-clock-tree` |
| hold buffers | top 1,528, partition 300; none on a bank SRAM pin | top 896 (`clk` and `clk_ctl` 126, scan shift 250, SRAM pins 180, functional 340); partition 140, none on bank SRAM pins | 1,052; 140 | 1,018; 247 | `make check-hold-buffers` |
| views, hand-off SDCs | within 30 ps of flat; within 5 ps | met at both levels and grades; 12 SDC runs at each grade | met | met | `make check-liberty check-handoff-sdc` |
| grid at 1.25 times each grade's power | 24 mV; 70% share | VDD 9.38, VSS 11.26 mV; 10.43, 12.51 mV; wire 41.5% (Metal1, 120) | 9.39, 11.26; 10.43, 12.51 | 12.67, 14.72 (120) | `make check-grid` |
| IR drop in sign-off | within each level's share | top 0.57% / 0.63% of 1.2%; partition 0.021% / 0.024% of 0.4% | same | 0.65% / 0.72% | whole sign-off |
| antenna margin | 180 | top 169.94, partition 169.77; the strict deck was not run | same | 169.93, 168.91; strict 169.9 | `make check-antenna-margin` |
| spares | near 1%; distance | top 429 cells (1.32%), farthest register 253.3 um (limit 350); partition 169 (1.02%), 194.5 um (225) | 253.3, 194.5 um | passed | `make check-spares` |
| rate, lookup, scan, reset, full width, framing | 20,531 cycles; all banks; chains; no X; no stall; every taken window | 20,481 cycles; lookup 6 cycles on all eight banks; 4 + 21 chains; reset-x; reset synchronizer; no stalls, bank balance 1.069; word-cut 24,956 requests | same, no reset synchronizer bench | same | project checks |
| coverage, mutants, top | no lower | 99.86% lines, 99.76% branches; mutants 90.0% / 90.0% (release 1.6's draw and survivors) | same | 99.86, 99.75; 93.3 / 90 | whole sign-off |

Misses and weaknesses of release 1.7, as they stand:

- The top's port skew in sign-off, 0.214 ns, is within the
  specification's 500 ps window and below release 1.6's 0.306 ns, but
  above release 1.4's 0.122 ns. `u_pixel_in.head[16]` and the two other
  registers on its own branch stay at +0.16 ns at slow: the next move up
  the tree would take them to about -0.2 ns.
- The top's setup at 7.5 ns fell from +0.229 to +0.152 ns: its worst path
  is now the read of `g_sram[6]`, whose lead the trim brought from 0.460
  to 0.284 ns. At 8.333 ns the worst is still the reset pin's 2.0 ns bound
  to `u_reset_core.stage[0]`, now +0.596 ns through a buffer that the
  fast-corner hold floor put at its D pin.
- The trim's steps at an SRAM pin are coarse on the routed wires (a move
  0.17 to 0.19 ns, a buffer 0.16 to 0.18 ns, against a window of 0.2 ns),
  so an SRAM can stay up to half a step from the aim: `g_sram[4]` stands
  at 0.416 ns, 0.034 ns inside the 0.45 ns limit. No finer step was tried.
  The trim works at the slow corner; the fast corner is only read by the
  clock tree report, and for `clk_ctl` by the hold floor.
- The top's hold buffers on SRAM pins rose from 153 to 180. The top's
  placement runs the setup repair's finishing hold pass at ideal clocks on
  its SRAM and partition pins, and these buffers were not looked at.
- The mutation check catches 27 of 30 at the top (93.3% before release
  1.6): survivors 11, 18 and 20 are caught only by project checks (`make
  check-idle-gates`, `make check-reset-sync`), which sign-off does not
  count, and the locked top-level bench catches none of them.
- The top-level bench reaches the line buffer's partial-word path only
  through the long line (lane 3); the held full word after a lane-1 cut is
  reached by the word-cut bench alone (coverage misses line 112 of
  `mwd_line_buffer.v`).
- The partition's hold buffers rose from 107 to 140 with release 1.6's
  placement (limit 300), and its worst hold moved to the `out_data` ports.
- Carried from release 1.5: `make check-hold-buffers` counts a delay cell
  as one buffer; the ECO's repair still reads the fast corner in a
  two-corner session (only the top's hold floor and `clk_ctl`'s fine step
  are read again alone); nothing checks that `u_part2` stays the busiest
  partition for sign-off power; the strict antenna deck was not run;
  clusters formed per gate, a designed free tree and the clock wire's
  layer and width were not tried; the fast-corner floor step repeats the
  ECO's floor loop rather than sharing it (`flow/ketch_mwd/hold_floor.tcl`,
  `flow/common/eco.tcl`).

## Release 1.6 (no hand-off; carried into 1.7)

Release 1.6 is commit 7622269. It is release 1.5's clock-power work, which
was never signed off, with one function mended, and it keeps release 1.5's
units, memories, modes, partitions, interface, pins, outline, grid and
grades. What changed since release 1.5's run, each with its run record:

- Framing. A frame that a framing error ended inside an 8-pixel word lost
  every window ending in that word, although all of its pixels had been
  taken: up to six windows of the row, and the windows ending at
  `WIDTH`-8 to `WIDTH`-3 of a long line's row. The line buffer now starts
  a job for the partial word, which waits until the last job is 4 cycles
  old and carries its last taken lane, and the window hash takes columns
  only up to that lane. When only lane 0 was taken and the next frame
  starts at once, that frame's first word waits one cycle. The pixel rate,
  the start cycle, the lookup round trip and the order of end markers are
  unchanged (062431e, `runs/2026-12-25-framing-partial-word.rst`). `make
  check-word-cut` compares every request of 158 frames cut in every lane
  with the model's, and the top-level bench's framing case moves a tile
  into a long line's cut word. Both failed on the earlier RTL, and the
  model follows the same rule.
- The core reset synchronizer's test-mode bypass is an instance of the
  kit's `mux2` cell (e84fac4, same record). Mapped as logic after the
  change above, it gained a term that case analysis on `test_mode` does
  not cut, and the layout timed `rst_n` to every register (-1.731 ns).
- The partition's two delay cells at bank SRAM inputs, which failed
  release 1.5's run, came from the placement's setup repair, whose finish
  also repairs hold while the clock is still ideal. The placement session
  now leaves the SRAM inputs' hold to the clock stage (7622269,
  `runs/2026-12-25-partition-sram-hold.rst`).
- The fix of the port-named tie net that failed release 1.5's run
  (214e59f) ran whole for the first time, and the top's views have no
  miss at `scan_out[16]`.
- Documents: the hash-table clear's two beats, when a frame starts and
  what it costs, control port timing, partition port timing and the reset
  crossings' reasons (fb7c257).

After 7622269 only documents, records, pictures, `runs/signoff.csv`, the
cell-count generator, the survivors' proof list in `tools/` and a bench of
the reset synchronizer changed. The bench (`make check-reset-sync`,
`tb/mwd_reset_sync_tb.v`) answers a mutation survivor; the Makefile now
runs it in CI and among `make signoff`'s project checks, so the release
run did not include it, and it passed on the release's RTL on its own.

### The release run of 7622269

`make signoff SIGNOFF_ARGS=--record` and then `make handoff` ran once at
7622269 in a clean clone with an empty build folder and the locked files
beside it, alone on the machine (`runs/2026-12-25-release-1.6.rst`).
Sign-off ended in **SIGNOFF PASS** at all four configurations, `lock`
judged at each. `make signoff` exited 2 (`make signoff: failed:
measure-clock-tree`); every other project check passed at both grades.
The clock targets missed at the top's slow corner are these, and the fast
corner meets them all:

| target of the specification | limit | release 1.6, slow |
| --- | --- | --- |
| port registers against their clock's mean | 0.2 ns | **0.309 ns** (`u_pixel_in.head[16]`, placed far from its port on a free `clk` leaf) |
| lane registers against `clk`'s mean | 0.2 ns | **-0.256 to -0.080 ns** (the crossbar's gate moved up one level at the clock stage and two in the ECO) |
| line-buffer SRAMs ahead of the mean | 0.25 to 0.45 ns | 0.375 to **0.464 ns** (`g_sram[5]` to `g_sram[7]` over) |

The tree builder reported 442.9 ps of skew against its bound of 200 ps
(260.4 ps on a flow build of cee3fc0, release 1.5's design); release
1.7 mends the misses (above). `make handoff` exited 2, because the top's
manifest names the clock tree report that the failed check did not write.
The run's final DEFs were `8f194259` top and `bda4e691` partition; its
`runs/signoff.csv`, cell counts and pictures have since been replaced by
release 1.7's. CI passed on 224ff5e in 583 s.

Targets of each grade, against release 1.5's run (713fba7) and release
1.4, each from its own release run:

| target | limit | release 1.6, 120 / 133.33 MHz | 713fba7 | release 1.4 | run |
| --- | --- | --- | --- | --- | --- |
| sign-off verdicts | SIGNOFF PASS at four configurations | **PASS at all four** | partitions PASS, tops FAIL | PASS (deff3e6) | whole sign-off |
| sustained standard-cell power | 10% below release 1.4 (54.5 / 60.5 mW) | 39.10 / 43.44 mW | 39.39 / 43.76 | 60.57 / 67.30 | `make measure-idle` |
| idle standard-cell power | below release 1.4 | 2.67 / 2.96 mW | 2.50 / 2.77 | 4.34 / 4.82 | same |
| idle against sustained | at most 7.5% | 6.82% / 6.81% | 6.35% / 6.34% | 7.16% / 7.16% | same |
| clock tree and registers' clock pins | (figure) | 31.71 / 35.24 mW | 32.21 / 35.79 | 52.74 / 58.60 | `make measure-clock-power` |
| sign-off power, partition at `u_part2` | (figure) | 75.73 / 84.14 mW (partition 5.38 / 5.98 mW) | 75.97 / 84.40 | 98.28 / 109.20 read the same way | whole sign-off |
| setup at 7.5 ns | at least +0.10 ns, both levels, sign-off and flat | top +0.229, partition +0.753, flat +0.227 | +0.141, +0.511, +0.132 | +0.260, +0.673, +0.260 | whole sign-off; `make flat-timing` |
| setup at 8.333 ns | no negative slack | top +0.711, partition +1.274, flat +0.712 | +0.948, +1.344, +0.948 | +0.968, +1.446, +0.968 | same |
| hold, fast | release 1.4's or better | top +0.117, partition +0.118, flat +0.090 (`mem_arready`) | +0.113, +0.119, +0.072 | +0.094, +0.116, +0.093 | same |
| scan capture, 25 MHz | release 1.4's or better | top +12.665 / +0.117, partition +17.668 / +0.118, flat +9.350 / +0.090 | flat hold +0.067 | +10.968 / +0.094 | whole sign-off; `make flat-timing-capture` |
| port skew, top | 500 ps; release 1.4's or better | **0.306 ns** | 0.173 ns | 0.122 ns | whole sign-off |
| clock targets of the specification | slow and fast | **three missed at slow (above)**; met at fast; partition met (SRAM lead 1.015 ns slow, 0.419 ns fast) | met | met | `make measure-clock-tree` |
| hold buffers | top 1,528, partition 300; none on a bank SRAM pin | top 1,052 (`clk` and `clk_ctl` 126, scan shift 264, SRAM pins 153, functional 509); partition 140, none on bank SRAM pins | 1,343; 107, 2 on bank SRAM pins | 1,018; 247 | `make check-hold-buffers` |
| views, hand-off SDCs | within 30 ps of flat; within 5 ps | met at both levels and grades; 12 SDC runs at each grade | top missed at `scan_out[16]` | met | `make check-liberty check-handoff-sdc` |
| grid at 1.25 times each grade's power | 24 mV; 70% share | VDD 9.39, VSS 11.26 mV; 10.43, 12.51 mV; wire 41.5% / 46.1% (Metal1) | 9.81, 11.55; 10.90, 12.83 | 12.67, 14.72 (120) | `make check-grid` |
| IR drop in sign-off | within each level's share | top 0.57% / 0.63% of 1.2%; partition 0.021% / 0.024% of 0.4% | 0.59% / 0.65% | 0.65% / 0.72% | whole sign-off |
| antenna margin | 180 | top 169.94, partition 169.77; the strict deck was not run | 169.83, 169.33 | 169.93, 168.91; strict 169.9 | `make check-antenna-margin` |
| spares | near 1%; distance | top 429 cells (1.31%), farthest register 253.3 um (limit 350); partition 169 (1.02%), 194.5 um (225) | 239.6, 194.5 um | passed | `make check-spares` |
| rate, lookup, scan, reset, full width, framing | 20,531 cycles; all banks; chains; no X; no stall; every taken window | 20,481 cycles; lookup 6 cycles on all eight banks; 4 + 21 chains; reset-x; no stalls, bank balance 1.069; word-cut 24,956 requests | same, no word-cut bench | same | project checks |
| coverage, mutants, top | no lower | 99.86% lines, 99.76% branches; mutants 90.0% / 90.0% | 99.86, 99.76; 93.3 / 90 | 99.86, 99.75; 93.3 / 90 | whole sign-off |

Release 1.7 mends the three clock targets with release 1.6's RTL; the
other misses and weaknesses of release 1.6 that still stand are listed
with release 1.7's.

## Release 1.5 (not signed off)

Release 1.5 keeps release 1.4's function, units, memories, modes,
partitions, interface, pins, outline, grid and grades, and recovers the
sustained power that the clock network drew, on a respin of both levels.
Its release run at 713fba7 failed (below), and no release run of it
passed; its work was carried into release 1.6, whose run passed sign-off.
The RTL changed in one place, with the power report's line as its
reason: the partition's `raster_y_q`, `close_rows_q` and `join_gap_q` load
only when their input changes (da6bde4; bench, coverage and mutants of the
partition unchanged). Releases 1.1 to 1.4 stay buildable from their own
commits: 730de0a, 87fe6a7, 57b07a3 and fad2f29.

What changed, each with its run record:

- Measurement first: `make measure-clock-power` splits the clock network
  by part (root and trunk buffers, leaf buffers, root gates, synthesis'
  leaf gates, the free part, the registers' clock pins from Liberty energy
  and clock toggles), the clock nets' wire against pin capacitance, each
  gate's open fraction with its registers, the ungated register groups and
  the SRAMs, at both grades (`runs/2026-12-24-clock-power-1.4.rst`).
  `make signoff` runs it at each grade.
- Partition: the clock stage merges synthesis' leaf gates into one gate for
  each enable ahead of the tree, 698 gates to 131
  (`runs/2026-12-24-partition-clock-gates.rst`); four trials of the trunk
  (smaller cluster drivers, no `buf_16`, a skew bound, wider clusters) were
  built and none kept (`runs/2026-12-24-partition-clock-trunk.rst`).
- Partition SRAM lead: the window is derived again from the ECO's hold
  margin of 0.065 ns, 0.87 to 1.15 ns slow and 0.365 to 0.50 ns fast, and a
  shallower tree keeps the lead by delay on the trunk below the SRAM tap;
  `make measure-clock-tree` prints the registers' mean and the tap's
  arrival (`runs/2026-12-24-partition-clock-lead.rst`).
- Top: synthesis now gates the top's registers (the reset ports are timed
  as inputs in synthesis, so the registers that the core reset clears keep
  their gates: 816 leaf gates for 3,830 bits, against 28 for 132, with
  port registers, the window hash and the memory read address left
  ungated), and the clock stage merges the leaf gates per enable at the top
  too, balances them, and evens the tree out
  (`runs/2026-12-24-top-clock-gating.rst`).
- Line-buffer SRAM lead from each SRAM's earliest capture register, and
  `clk_ctl`'s chain aimed 0.1 ns under `clk`'s mean on the deeper tree
  (`runs/2026-12-24-top-sram-lead-and-clk-ctl.rst`).
- Hold: the kit's delay cells are free for hold repair, both ECOs have a
  hold floor of 0.12 ns at the fast corner, and the top's floor is read
  again on the fast corner alone, since the ECO's two-corner session mixes
  the corners' clock latencies (`runs/2026-12-24-top-hold-delay-cells.rst`,
  `runs/2026-12-24-top-hold-fast-corner.rst`).
- Sign-off power counts the partition at `u_part2`'s activity, the busiest
  instance, so that four times it bounds the partitions; release 1.4's
  layout read the same way gives 98.28 and 109.20 mW
  (`runs/2026-12-24-busiest-partition-power.rst`).
- No net may bear a port's name unless it is that port's net (the ECO's last
  step, 214e59f, after the release run's failure below).

Not tried, of the plan's list: clusters formed per gate with the gate's
registers placed together, a designed free tree, and the clock wire's layer
and width. The smallest leaf driver at 150 ps of slew was tried in the
partition (`buf_2`, 0.02 mW saved, not kept).

### The release run of 713fba7

`make signoff SIGNOFF_ARGS=--record` and then `make handoff` ran once at
713fba7 in a clean clone with an empty build folder and the locked files
beside it (`runs/2026-12-24-release-1.5.rst`). **It failed.**
`mwd_partition` and `mwd_partition_133` ended in SIGNOFF PASS;
`ketch_mwd` and `ketch_mwd_133` in SIGNOFF FAIL on `equiv`, `rtl` and
`structure`: the net named `scan_out[16]` was no longer the port's net but
the tie net of three constant lane register inputs, and the netlist that
sign-off writes from the DEF joins nets by name, so the port and the tie
became one net there. The project's `check-liberty` failed at the same
port (flat timing reads that netlist), and `check-hold-buffers` failed in
the partition on two delay cells at bank SRAM inputs (`A_DIN[16]`,
`A_DIN[17]` of `u_bank1`) against a class limit of none, which came from
the placement's setup repair at ideal clocks
(`runs/2026-12-25-partition-sram-hold.rst`). `make signoff` exited 2 (`make signoff: failed: sign-off
check-hold-buffers check-liberty(120) check-liberty(133)`), and `make
handoff` exited 0; its folder is not a release, and its manifests named
release 1.4. The fix of the name is 214e59f; on its build, whose layout is
713fba7's but for that net's name, sign-off's `structure`, `equiv` and `rtl`
passed for `ketch_mwd_133`, and release 1.6's run passed with it.

The figures below are of 713fba7's layout in that run. The routed top and
partition of this layout, with the renamed net, are in
`doc/images/release-1.5-candidate/` (made by `make images IMAGES=doc/images/release-1.5-candidate` with b61b208's flow on a
working build; top DEF `5fc48928`, differing from the release run's
`feaa6e77` only in that net's name).

Targets of each grade (standard-cell power summed per instance, at each
instance's own activity, in the workload bench's sustained and idle runs):

| target | limit | 120 MHz | 133.33 MHz | release 1.4, 120 / 133.33 MHz | run |
| --- | --- | --- | --- | --- | --- |
| sustained standard-cell power | 10% below release 1.4 (54.5 / 60.5 mW) | **39.39 mW** | **43.76 mW** | 60.57 / 67.30 mW | `make measure-idle` |
| idle standard-cell power | below release 1.4 | **2.50 mW** | **2.77 mW** | 4.34 / 4.82 mW | same |
| idle against sustained | at most 7.5% | **6.35%** | **6.34%** | 7.16% / 7.16% | same |
| sign-off power, partition at `u_part2` | (figure; bounds the partitions) | 75.97 mW (partition 5.27 mW) | 84.40 mW (partition 5.85 mW) | 98.28 / 109.20 mW read the same way | whole sign-off |

Clock network by part, whole design, sustained / idle mW (`make
measure-clock-power`; release 1.4 from `runs/2026-12-24-clock-power-1.4.rst`):

| part | 120 MHz, release 1.4 | 120 MHz, 713fba7 | 133.33 MHz, release 1.4 | 133.33 MHz, 713fba7 |
| --- | --- | --- | --- | --- |
| root and trunk buffers | 13.646 / 2.211 | 8.239 / 1.390 | 15.162 / 2.456 | 9.154 / 1.544 |
| leaf buffers | 8.919 / 0.547 | 6.504 / 0.330 | 9.909 / 0.607 | 7.226 / 0.366 |
| root gates | 0.044 / 0.018 | 0.045 / 0.018 | 0.049 / 0.020 | 0.050 / 0.019 |
| leaf gates | 4.354 / 0.291 | 0.948 / 0.055 | 4.838 / 0.324 | 1.053 / 0.061 |
| clock tree | 26.964 / 3.067 | 15.736 / 1.793 | 29.958 / 3.407 | 17.483 / 1.991 |
| of it free, ahead of every gate | 2.653 / 2.570 | 1.607 / 1.573 | 2.948 / 2.856 | 1.785 / 1.748 |
| registers' clock pins | 25.780 / 1.204 | 16.473 / 0.644 | 28.643 / 1.338 | 18.302 / 0.716 |
| registers, all | 29.943 / 1.239 | 20.831 / 0.679 | 33.268 / 1.375 | 23.142 / 0.753 |
| clock tree plus registers' clock pins | 52.744 / 4.271 | 32.209 / 2.437 | 58.601 / 4.745 | 35.785 / 2.707 |

Cells of the tree: 9,126 clock buffers and gates in the whole design
(top 2,666 with 111 leaf gates; each partition 1,615 with 132 leaf gates),
against the top's 1,390 and each partition's 2,338 in release 1.4.

Everything else, release 1.4's figure beside:

| target | limit | 713fba7 | release 1.4 | run |
| --- | --- | --- | --- | --- |
| sign-off verdicts | SIGNOFF PASS at four configurations | **partitions PASS; tops FAIL (equiv, rtl, structure)** | PASS (deff3e6) | whole sign-off |
| setup at 7.5 ns | at least +0.10 ns, both levels, sign-off and flat | top +0.141, partition +0.511, flat +0.132 | +0.260, +0.673, +0.260 | whole sign-off; `make flat-timing` |
| setup at 8.333 ns | no negative slack | top +0.948, partition +1.344, flat +0.948 | +0.968, +1.446, +0.968 | same |
| hold, fast | release 1.4's or better | top +0.113, partition +0.119; **flat +0.072** (pixel inputs) | +0.094, +0.116; flat +0.093 | same |
| scan capture, 25 MHz | release 1.4's or better | top +13.640 / +0.113, partition +17.898 / +0.119; **flat hold +0.067** | +10.968 / +0.094, +17.746 / +0.116 | whole sign-off; `make flat-timing-capture` |
| port skew, top | 500 ps; release 1.4's or better | **0.173 ns** | 0.122 ns | whole sign-off |
| clock targets of the specification | slow and fast | all met, both levels (bank SRAM lead 1.000 / 0.998 ns slow, 0.416 ns fast; line buffer 0.293 to 0.394 ns slow, 0.114 to 0.162 ns fast; `clk_ctl` 0.126 ns under `clk`'s mean at slow) | met | `make measure-clock-tree` |
| hold buffers | top 1,528, partition 300; none on a bank SRAM pin | top 1,343 (`clk` and `clk_ctl` 144, scan shift 385, SRAM pins 215, functional 599); partition 107, **2 on bank SRAM inputs** | 1,018; 247 | `make check-hold-buffers` |
| views | within 30 ps of flat | **top: 12 misses at `scan_out[16]` in each mode and grade**; partition met | met | `make check-liberty` |
| hand-off SDCs | within 5 ps | met, 12 runs at each grade | met (fad2f29) | `make check-handoff-sdc` |
| grid at 1.25 times each grade's power | 24 mV; 70% share | 120: VDD 9.81, VSS 11.55 mV; wire 41.2% (Metal1), via 22.6% (TopVia2); 133: VDD 10.90, VSS 12.83 mV; wire 45.8% (Metal1), via 25.1% (TopVia2) | 12.67, 14.72 mV; 60.2%, 30.0% (120) | `make check-grid` |
| IR drop in sign-off | within each level's share | top 0.59% (120) and 0.65% (133) of 1.2%; partition 0.025% and 0.028% of 0.4% | 0.65% and 0.72%; 0.020% and 0.022% | whole sign-off |
| antenna margin | 180 | top 169.83, partition 169.33; the strict deck was not run | 169.93, 168.91; strict 169.9 | `make check-antenna-margin` |
| spares | near 1%, distance | top 429 cells (1.29%), farthest register 239.6 um (limit 350); partition 169 (1.03%), 194.5 um (225) | passed | `make check-spares` |
| dangling wiring, pins | none; pin files | none; every pin shape in place at both levels | same | `make check-dangling check` |
| rate, lookup, scan, reset, full width | 20,531 cycles; all banks; chains; no X | 20,481 cycles; lookup 6 cycles on all eight banks; 4 + 21 chains; reset-x; no stalls, bank balance 1.069 | same | project checks |
| coverage, mutants | no lower | top 99.86% lines, 99.76% branches, mutants 93.3% / 90%; partition 100%, 99.36%, 93.3% / 95% | 99.86, 99.75, 93.3 / 90; 100, 99.33, 93.3 / 95 | whole sign-off |

Release 1.5's misses that releases 1.6 and 1.7 do not mend are listed
with release 1.7's.

## Release 1.4

Release 1.4 is built from commit fad2f29, whose design inputs are those of deff3e6. It closes the one layout at 7.5 ns and signs
it off twice, with the same netlists, DEFs and GDS: as the 120 MHz grade
under `signoff/ketch_mwd.toml` and `signoff/mwd_partition.toml`, and as
the 133.33 MHz grade under `signoff/ketch_mwd_133.toml` and
`signoff/mwd_partition_133.toml`, whose limits differ from the 120 MHz
grade's only in the periods (`clk` 7.5 ns, `clk_ctl` 15.0 ns). The faster
grade takes 1920x1080 frames at 120 Hz (7.78 ms of the 8.33 ms frame); the
120 MHz grade keeps 1920x1200 at 60 Hz. No unit, memory, mode, partition,
interface, pin, outline or grid changed, and the RTL is release 1.3's.
Release 1.3 is built from its own commit, 57b07a3, release 1.2 from
87fe6a7 and release 1.1 from 730de0a.

What changed, each with its run record:

- Grades. The functional SDCs take the core period from `MWD_PERIOD_NS`,
  7.5 ns unless a configuration sets it, so every stage of the layout runs
  on the faster grade's constraints. The external delays and the
  uncertainty are absolute and the same at both grades. `make signoff`
  runs the four configurations as two lanes side by side, each a partition
  and then its top, in `build/signoff/grade_120/` and `grade_133/`, so
  that each top counts its own grade's partition power, and then every
  project check once, or at each grade where the period matters
  (`GRADE=120` or `GRADE=133`).
- Line-buffer SRAM lead. At 7.5 ns release 1.3's top had +0.030 ns in the
  flow, every worst path an SRAM read. The eight SRAMs are now aimed
  0.3 ns ahead of the registers' mean (0.12 ns before), and on the
  extracted wires an SRAM is delayed only while it stays 0.3 ns ahead
  after a whole routed buffer. The derivation, the revised cap and the
  SRAM input paths are in the specification (clock distribution) and
  `runs/2026-12-24-closure-7.5ns.rst`.
- Partition port budgets follow the top's paths at 7.5 ns, with 40% of
  the period outside as the floor, and the specification now says the
  same as the SDC (40% outside, not inside). The partition keeps its frozen
  outline whatever area synthesis gives (same record).
- Hold. The ECO repairs hold to 0.065 ns over the uncertainty, since at
  0.05 ns the partition's fast-corner hold came out below release 1.3's
  and flat timing read the record outputs 0.02 ns lower than the top
  alone. A finer step of the `clk_ctl` chain (a chain buffer upsized)
  keeps `clk_ctl` within `clk`'s spread at the fast corner where a whole
  buffer would pass it at slow (same record).
- `make check-hold-buffers` counts the top's hold buffers by class as the
  partition's are, with a class for paths between `clk` and `clk_ctl`, at
  most release 1.3's 1,528.
- Content and memory at 120 Hz: the model's periodic study at 1080 rows
  (`make periodic-1080`, `runs/2026-12-24-periodic-1080.rst`) and a
  one-line scroll of 1080 rows at the 120 Hz cadence with the memory's
  rate as a parameter (`make scroll-120hz MEM_RATE=...`, outside CI,
  `runs/2026-12-24-scroll-120hz.rst`), below.
- `make handoff` delivers one GDS, LEF and netlist for each level and each
  grade's Liberty views and SDCs in `grade_120/` and `grade_133/`.
- CI also runs `lock` and `design` on the 133.33 MHz configurations and
  `--early` at each grade.

`make signoff SIGNOFF_ARGS=--record` and then `make handoff` ran first at
deff3e6 in a clean clone with an empty build folder and the locked files
beside it (`runs/2026-12-24-release-1.4.rst`). Sign-off ended in
**SIGNOFF PASS** for `mwd_partition`, `ketch_mwd`, `mwd_partition_133`
and `ketch_mwd_133`, `lock` judged at each, and every project check
passed but `check-handoff-sdc` at both grades, whose writer split the
partition's new budget expressions; 367e616 fixes it.

The release was then run whole at fad2f29, where only documents and
records had changed since the fix. A first run there passed in full, but
the machine was replaced before its build folder and `runs/signoff.csv`
were copied, so none of it is kept. In the second run, beside a release
run of another commit, the kernel's out-of-memory handler killed the
`ketch_mwd_133` sign-off process after its `routing` check; the other three
configurations ended in SIGNOFF PASS, every project check passed at both
grades (`check-handoff-sdc` among them) but `check-levels` at 133.33 MHz,
which had no top report to read, and `make signoff` exited 2. `make
handoff` exited 0 (52 files of the top, manifest naming release 1.4,
commit fad2f29 and both grades). The final DEFs equal the deff3e6 run's
(SHA-256 `6b4ff65b` top, `fee4c199` partition), and `--record` wrote
`runs/signoff.csv` unchanged. Run again alone in the same clone once the other run's tops had ended,
`ketch_mwd_133` ended in SIGNOFF PASS (30 checks) and `check-levels` at
133.33 MHz passed, and `runs/signoff.csv` stayed the same. **So release 1.4 still has
no whole `make signoff` that passed and was kept at one commit**; the item
is in `signoff/pending`, and the next try runs alone on the machine.
Figures below are the deff3e6 run's unless named. CI (`.ci/run` in a clean
clone with an empty HOME) passed on fff3118 in 728 s and on 2f04d1a in
730 s.

133.33 MHz grade:

| target | limit | release 1.4 | run |
| --- | --- | --- | --- |
| setup, func, slow | at least +0.10 ns at both levels and flat | top +0.260 ns (an SRAM read), partition +0.673 ns, flat +0.260 ns | whole sign-off; `make flat-timing` |
| hold, fast | no worse than release 1.3 | top +0.094 ns, partition +0.116 ns, flat +0.093 ns | same |
| line-buffer SRAM lead | 0.25 to 0.45 ns slow, 0.08 to 0.22 ns fast | 0.292 to 0.355 ns slow, 0.114 to 0.152 ns fast | `make measure-clock-tree` |
| static IR drop per rail, grid | 24 mV at 1.25 times the grade's power | VDD 14.07 mV, VSS 16.35 mV | `make grid-power check-grid GRADE=133` |
| current density | under 70% of the LEF's limits | worst wire 66.9% (Metal1), via 33.3% (TopVia2) | same |
| IR drop in sign-off | within each level's share | top 0.72% of 1.2%, partition 0.022% of 0.4% | whole sign-off |
| idle standard-cell power | at most 7.5% | 7.16% (4.82 of 67.30 mW) | `make measure-idle GRADE=133` |
| sign-off power | (figure) | 98.62 mW, each partition 6.30 mW | whole sign-off |
| periodic content at 1080 rows | frame within 8.33 ms | 15 of 320 patterns miss, worst 10.97 ms (stripes p10 r8 c3); list in the specification's weaknesses | `make periodic-1080` |
| memory rate, one-line scroll at 120 Hz | no start of frame held at the stated rate, one below | stated rate one beat a cycle: no start held at 1.0; held at 0.5; records drop at the verify queue at every rate | `make scroll-120hz` |

120 MHz grade, against release 1.3:

| target | limit | release 1.4 | release 1.3 | run |
| --- | --- | --- | --- | --- |
| clock, top | 8.333 ns, slow and fast | +0.968 ns setup, +0.094 ns hold | +0.826, +0.082 | whole sign-off |
| clock, partition | as above | +1.446 ns, +0.116 ns | +1.259, +0.109 | whole sign-off |
| scan capture, 25 MHz | no negative slack | top +10.968, +0.094; partition +17.746, +0.116 | +10.335, +0.082; +17.152, +0.109 | whole sign-off |
| port skew, top | 500 ps | 0.122 ns | 0.209 ns | whole sign-off |
| flat timing | no negative slack | func +0.968 / +0.093 ns | +0.826 / +0.080 | `make flat-timing GRADE=120` |
| clock balancing | specification's targets | met at slow and fast, both levels | met | `make measure-clock-tree` |
| hold buffers | top at most 1,528, partition 300 | top 1,018, partition 247 | 1,528, 152 | `make check-hold-buffers` |
| views | within 30 ps of flat | met at both grades | met | `make check-liberty` |
| hand-off SDCs | within 5 ps | failed in the deff3e6 run (above); passed at both grades in the fad2f29 run | met | `make check-handoff-sdc` |
| idle | at most 7.5% | 7.16% | 7.22% | `make measure-idle GRADE=120` |
| sign-off power | no higher than release 1.3 | 88.77 mW (partitions 5.67 mW) | 89.60 mW | whole sign-off |
| grid | 24 mV; 70% share | VDD 12.67, VSS 14.72 mV; wire 60.2%, via 30.0% (TopVia2) | 13.50, 14.41 mV; 60.8%, 30.3% | `make check-grid GRADE=120` |
| antenna margin | 180 | 169.93 top, 168.91 partition; strict deck 0 of 1,303 gates over 180, worst 169.9 (equal build) | 169.95, 169.66; 170.0 | `make check-antenna-margin`, `check-antenna-strict-margin` |
| dangling wiring, pins, spares | none; pin files; near 1% | none; pins held; spares passed | same | `make check-dangling check check-spares` |
| rate, lookup, scan, reset | 20,531 cycles; 8 cycles | passed (rate, lookup, 4 + 21 chains, reset-x) | same | project checks |
| bench, coverage, mutants | no lower | passed in sign-off at both grades | same | whole sign-off |

The grid's VSS drop at 120 MHz is 0.31 mV above release 1.3's, within its
limit.

## Release 1.3

Release 1.3 is commit 57b07a3. It rebuilds every layer with release 1.2's
function and wins back the margins that release 1.1 gave away. Release
1.2's RTL, model, case generator, testbench, bank probe and cases are now
the base sources, and the full-width goals are in the top's own sign-off
configuration. No unit, memory, clock, mode, partition, interface or
outline changed. Release 1.2 is built from its own commit, 87fe6a7, and
release 1.1 from 730de0a.

What changed, each with its run record:

- Pins held. Both levels place every pin from a pin file that
  `scripts/pin_file.py` wrote once from release 1.1's final DEFs, which
  release 1.2 kept, and the floorplan check holds the placed pins to it.
  Without it the pin placer would have moved 375 of the top's 450 pins
  again (`runs/2026-12-23-pins.rst`).
- Top setup margin. Release 1.1's placement had stretched a merge path to
  1,911 um of cell-to-cell distance (734 um in release 1.0) with weak gates
  on long wires, which the repair left because it stopped at +0.05 ns. The
  top's ECO rounds now repair to 0.65 ns on the extracted wires
  (`runs/2026-12-23-top-setup.rst`).
- Flow against sign-off. Release 1.0's 20 worst setup endpoints were SRAM
  read paths, on which both timers agree; release 1.1's were weak gates on
  long coupled wires, which the flow's extraction reads some 3% heavier
  than sign-off's, and a partition output that sign-off times from the
  view (same record).
- Partition hold buffers. The clock stage repaired hold on placement
  estimates in which the SRAM clock wires made one branch of the tree
  0.13 ns late, against 0.03 ns once routed; it now repairs on global
  routes (`runs/2026-12-23-partition-hold.rst`).
- Idle power. The spare flops hung on the free clock tree, which had to
  reach every spare cluster; they now take their clock behind the nearest
  clock gate (`runs/2026-12-24-idle-power.rst`).
- ECO margin diodes now go beside SRAM inputs too, after a trial build left
  an SRAM's BIST address pin on a shared tie net at 184.75 against the
  antenna margin's 180.
- The metal-only method stays, without release 1.2's netlist change: a
  change is a unified diff and an edit file in `eco/`
  (`runs/2026-12-23-metal-method.rst`). The lookup round-trip bench now
  drives every bank through the fold.
- `make check-dangling` finds no dangling wiring at either level; it finds
  release 1.2's 1.35 mm stub on `win1_hash[2]`
  (`runs/2026-12-23-flat-hold-rec-tdata.rst`, which also explains release
  1.2's flat hold at `rec_tdata[4]`).

`make signoff SIGNOFF_ARGS=--record` and then `make handoff` ran once at
57b07a3 in a clean clone with an empty build folder and the locked files
beside it, so that `lock` was judged (`runs/2026-12-24-release-1.3.rst`).
Sign-off ended in **SIGNOFF PASS** for `mwd_partition` (29 checks) and
`ketch_mwd` (30 checks, `lock` among them at both levels), and every project check passed in the same run (`make signoff` exited 0); `make handoff` then wrote both levels' views, each manifest naming release 1.3.
`runs/signoff.csv` is the file that run wrote. The final DEFs of that run
(SHA-256 `484d61dd` top, `36338423` partition) equal those of a build of
the same commit made before it, on which `make check-antenna-strict-margin`
was run. The commits after 57b07a3 change only documents, records, pictures, `runs/signoff.csv` and the generator of `doc/cell_counts.rst` (`scripts/unit_cells.py`, which did not yet know the names of the margin diodes). `signoff/pending` is empty. CI (`.ci/run` in a clean clone with an empty HOME) passed on b5f3a94 in 602 seconds.

| target | limit | release 1.3 | release 1.2 | run |
| --- | --- | --- | --- | --- |
| pins held | every pin's layer, edge, position, shape and order as release 1.2's | met: 450 top and 224 partition pins from the pin files; `PINS` of both final DEFs equal release 1.1's and 1.2's | (release 1.1's map) | `make check check-partition` |
| top setup, func, slow | at least +0.600 ns | met: +0.826 ns (an SRAM read path) | +0.400 ns | whole sign-off |
| flow against sign-off, top | 20 worst setup endpoints within 0.05 ns | met: +0.007 to -0.015 ns, all SRAM read paths | +0.007 to -0.226 ns | `make correlation` |
| partition hold buffers | at most 300 | met: 152 (scan shift 56, SRAM pins 7, functional 89) | 511 (243, 12, 256) | `make check-hold-buffers` |
| idle standard-cell power | at most 7.5% of the sustained run | met: 7.22% (4.44 mW idle against 61.51 mW sustained); the top's own cells 4.24%, each partition 0.72 mW idle | 10.05% | `make measure-idle measure-power-classes` |
| sign-off power, sustained | no higher than 105.19 mW | met: 89.60 mW (below) | 105.19 mW | whole sign-off |
| clock, partition | 8.333 ns, slow and fast, func, shift and capture | met: +1.259 ns setup, +0.109 ns hold | +1.299, +0.109 | whole sign-off |
| clock, top | as above | met: +0.826 ns setup, +0.082 ns hold | +0.400, +0.081 | whole sign-off |
| scan capture, 25 MHz | no negative slack | met: top +10.335 ns, +0.082 ns; partition +17.152, +0.109 | +10.477, +0.087; +17.370, +0.109 | whole sign-off |
| port skew, top | 500 ps window (func) | 0.209 ns | 0.224 ns | whole sign-off |
| clock across the hierarchy | no negative slack, flat | met: func +0.826 ns setup, +0.080 ns hold; capture +10.187 ns, +0.080 ns | +0.342, +0.059; +5.992, +0.059 | `make flat-timing flat-timing-capture` |
| clock balancing targets | as in the specification, slow and fast | met at both corners at both levels | met | `make measure-clock-tree` |
| timing views and hand-off SDCs | views within 30 ps of flat; SDCs within 5 ps | met: top 12.0 ps, partition 2.3 ps, functional and shift views at three corners; 12 SDC runs within 5 ps | met | `make check-liberty check-handoff-sdc` |
| routing, DRC, LVS, antennas | clean | clean at both levels | clean | whole sign-off |
| antenna margin | every ratio at most 180 | met: worst 169.95 (top), 169.66 (partition) | 169.87 | `make check-antenna-margin` |
| antennas across the partition boundary | strict deck, at most 180 | met: 0 of 1,205 gates over 180, worst 170.0 | 169.9 | `make check-antenna-strict-margin`, build of 57b07a3 |
| dangling wiring | none | met: none at either level | 1.35 mm on `win1_hash[2]` | `make check-dangling` |
| spare cells | near 1%; registers within 225 um (partition), 350 um (top) | 169 + 429 cells (0.99%, 1.06%); 199.1 um, 343.0 um | 169 + 429; 199.1, 325.0 um | `make check-spares` |
| static IR drop per rail | 2% (24 mV) at 1.25 times peak | met: VDD 13.50 mV, VSS 14.41 mV, flat, fed only at the ten taps | 13.18, 14.44 mV | `make grid-power check-grid` |
| supply current density | under 70% of the LEF's limits | met: worst wire 60.8% of the 70% share (Metal1), worst via 30.3% (TopVia2) | 61.6%, 30.3% | `make check-grid` |
| full-width cases at two pixels a cycle | no stall cycle; no bank above 1.5 times the mean | met on the RTL (sign-off bench) and the final netlists: 0, 0 and 0 stall cycles in `wide_text`, `wide_stripes`, `wide_dots`; busiest bank 1.069 times the mean | 0, 0, 0; 1.069 times | whole sign-off; `make wide-rtl wide-netlist` |
| pixel rate, scrolled 256x160 frame | at most 20,531 cycles | 20,481 on the RTL and the final netlists | 20,481 | `make check-rate` |
| lookup round trip | at most 8 cycles, every bank through the fold | 6 cycles on the RTL and the final netlists, 16 trips over all eight banks | 6 (banks of W[2:0] only) | `make check-lookup-trip` |
| scan chains, reset | every chain shifts; no unknown control output | 4 and 21 chains, every flop in order; no unknown output | same | `make check-scan-partition check-scan-top check-reset-x` |
| bench, coverage, mutants | no lower than release 1.2 | 12 runs pass; lines 99.9%, branches 99.8%; mutants 28 of 30, 18 of 20 (top) | 99.9%, 99.8%; 28 of 30, 18 of 20 | whole sign-off |
| IR drop in sign-off | within the limits | 0.66% | 0.80% | whole sign-off |

Release 1.2's 105.19 mW counted each partition at 9.652 mW, from a
partition run on release 1.1's workload. Under release 1.2's function and
workload release 1.1's partition layout reads 5.94 mW, so the like-for-like
release 1.2 figure is about 90.3 mW (66.58 mW of the top's own and 4 x
5.94 mW). Release 1.3 reads 89.60 mW, with each partition at 5.73 mW.
Sign-off counts `u_part0`'s activity four times, and under release 1.2's
function `u_part0` is no longer the busiest partition (weaknesses).

Idle and sustained standard-cell power by class of cell, from `make
measure-power-classes` (mW, sustained / idle). Release 1.1's layout, which
release 1.2 kept but for 51 nets, was measured under release 1.1's own
workload (`runs/2026-12-24-idle-power.rst`):

| class | top's own, 1.3 | top's own, 1.1 | each partition idle, 1.3 | each partition idle, 1.1 | whole design, 1.3 | whole design, 1.1 |
| --- | --- | --- | --- | --- | --- | --- |
| clock tree | 10.91 / 1.13 | 10.85 / 1.72 | 0.51 | 0.71 | 27.94 / 3.17 | 30.40 / 4.55 |
| of it, branches to spare flops only | 0.004 / 0.000 | 0.50 / 0.50 | 0.000 | 0.142 | 0.004 / 0.000 | 1.07 / 1.07 |
| registers | 22.62 / 0.40 | 22.87 / 0.40 | 0.21 | 0.21 | 29.89 / 1.24 | 31.21 / 1.24 |
| spare cells | 0.11 / 0.0001 | 0.16 / 0.16 | 0.0004 | 0.065 | 0.15 / 0.002 | 0.42 / 0.42 |
| hold buffers | 0.05 / 0.001 | 0.04 / 0.001 | 0.000 | 0.000 | 0.05 / 0.001 | 0.05 / 0.002 |
| other logic | 2.83 / 0.02 | 2.92 / 0.02 | 0.002 | 0.002 | 3.48 / 0.03 | 3.72 / 0.03 |
| all standard cells | 36.53 / 1.55 | 36.84 / 2.31 | 0.72 | 0.98 | 61.51 / 4.44 (7.22%) | 65.80 / 6.24 (9.49%) |

## Release 1.2

This section and the next describe releases 1.2 and 1.1 as they were
released; their builds come from their own commits, and the make targets
they name are those of their commits. Release 1.2 is commit 87fe6a7. It changes the top's function in metal
only, on release 1.1's layout. The window hash's anchor and bank fields
are folded with bits 11 places lower (*Ketch-MWD specification*, section
"Column and window hashes"), so that windows whose texture lies only in
their bottom rows, below a uniform area, no longer pass or fail the anchor
test all together and no longer crowd one bank. **The changed top is the
hand-off top.** Its ten XORs are built from 20 of the top's spare cells
(`build/ketch_mwd_eco/final/spares_taken.txt`), and its 51 changed nets
are routed on Metal1 to Metal5 in a session that holds every other net as
fixed wiring. No cell was added, removed, moved or resized, TopMetal1,
TopMetal2 and their vias are unchanged, and the partition is release
1.1's.

| anchor and bank | release 1.1 | release 1.2 |
| --- | --- | --- |
| anchor test | W[31:30] == 0 | (W[31:30] XOR W[20:19]) == 0 |
| bank | W[2:0] | W[2:0] XOR W[13:11] |

Release 1.1's inputs are unchanged, and `make` rebuilds its databases
identically: in the release run the final DEFs and netlists of both levels
equalled those of release 1.1's run byte for byte, and their GDS files
differed only in their date fields. The change is a patch in `eco/` (the
window hash and crossbar RTL, the model, the case generator, the bench and
the regenerated cases), which `make eco-source` lays over a copy of
release 1.1's sources in the build folder; every stage of the change reads
that copy. `make eco-top` makes the changed top from release 1.1's final
database (`flow/eco/`), and `signoff/ketch_mwd.eco.toml` signs it off
with the top's locked limits, a `[frozen]` table and its own goals.

`make signoff SIGNOFF_ARGS=--record` and then `make handoff` ran once at
87fe6a7 in a clean clone with an empty build folder and the locked limits
beside it, and both passed (exit 0) with no step run again
(`runs/2026-12-23-release-1.2.rst`). They rebuilt release 1.1 and the
change from the RTL, and sign-off ended in **SIGNOFF PASS** for
`mwd_partition` (29 checks), release 1.1's `ketch_mwd` (30) and the changed
top `ketch_mwd_eco` (31, `frozen` among them), with `lock` judged and
passed at each. Every project check of both tops passed in that run, and
the hand-off has the changed top in `build/handoff/ketch_mwd/` and release
1.1's in `build/handoff/ketch_mwd_1.1/`. `runs/signoff.csv` is the file
that run wrote. The commits after 87fe6a7 change only documents, records,
pictures and the tools' README. `signoff/pending` is empty.

| target | limit | release 1.2, changed top | release 1.1 | run |
| --- | --- | --- | --- | --- |
| frozen layout | base layers, ports, pins, pin order, outline and clock tree as release 1.1's; TopMetal1, TopMetal2 and their vias unchanged | met: 0 cells added, removed, resized or moved, 51 nets rerouted, every item 0 changes | (start) | whole sign-off of the changed top |
| function | equal to the changed RTL | met: 150 outputs, 6,432 register next states and 2,848 macro inputs proved (functional mode) | equal to its own RTL | whole sign-off |
| full-width cases at two pixels a cycle | no stall cycle over the frame-cycles window (beats plus the start cycle) | met on the changed RTL (sign-off bench) and the changed final netlist: 0, 0 and 0 stall cycles in `wide_text`, `wide_stripes`, `wide_dots` | `wide_text` 623 stall cycles on release 1.1's RTL (expected miss) | whole sign-off; `make eco-wide-rtl eco-wide-netlist eco-wide-before` |
| bank load of `wide_text` | no bank above 1.5 times the mean | met: 1.069 times, RTL and final netlist | 2.596 times on release 1.1's RTL (expected miss) | `make eco-wide-*` |
| clock, top | 8.333 ns, slow and fast, func, shift and capture | met: +0.400 ns setup, +0.081 ns hold | +0.400, +0.081 | whole sign-off |
| scan capture, 25 MHz | no negative slack | met: +10.477 ns setup, +0.087 ns hold | +10.477, +0.087 | whole sign-off |
| port skew | 500 ps window (func) | 0.224 ns | 0.224 ns | whole sign-off |
| clock balancing targets | as release 1.1's | met at both corners; port registers 0.199 ns from the mean | 0.199 ns | `make eco-measure` |
| pixel rate, scrolled 256x160 frame | at most 20,531 cycles | 20,481 on the changed RTL and final netlists | 20,481 | whole sign-off; `make eco-check-rate` |
| bench, coverage, mutants | every run passes; no lower than release 1.1 | 12 runs pass; lines 99.9%, branches 99.8%; mutants 28 of 30, 18 of 20 | 99.9%, 99.6%; 28 of 30, 18 of 20 | whole sign-off |
| routing, DRC, LVS, antennas | clean | clean | clean | whole sign-off |
| antenna margin | every ratio at most 180 | met: worst 169.87 (an unchanged net), worst changed net 150.6 | 169.9 | `make eco-check-antenna-margin` |
| antennas across the partition boundary | strict deck, at most 180 | 0 of 1,421 gates over 180, worst 169.9 | 169.9 | `make check-antenna-strict-margin TOP=build/ketch_mwd_eco`, working copy |
| spare cells | taken spares listed; every register within 350 um | 20 taken; left 59 inv, 33 buf, 33 nand, 30 nor, 29 xnor, 30 mux, 30 aoi, 33 oai, 33 flop; 325.0 um | 429 free; 325.0 um | `make eco-check-spares` |
| clock across the hierarchy | no negative slack, flat | met: func +0.342 ns setup, +0.059 ns hold; capture +5.992, +0.059 | +0.342, +0.071; +5.992, +0.071 | `make eco-flat-timing eco-flat-timing-capture` |
| flow against sign-off | final timing as sign-off's | worst setup path 0.082 ns pessimistic in the flow, 20 worst within +0.007 to -0.226 ns | same | `make eco-correlation` |
| timing views and hand-off SDCs | views within 30 ps of flat; SDCs within 5 ps | met, func and shift views at three corners; 6 SDC runs within 5 ps | met | `make eco-check-liberty eco-check-handoff-sdc` |
| static IR drop per rail | 2% (24 mV), the changed top's own activity | met: VDD 13.18 mV, VSS 14.44 mV | 14.11, 14.99 mV | `make eco-grid-power eco-check-grid` |
| supply current density | under 70% of the LEF's limits | met: worst wire 61.6% of the 70% share (Metal1), worst via 30.3% (TopVia2) | 66.7%, 32.1% | `make eco-check-grid` |
| idle standard-cell power | at most 15% of peak | 10.05% | 9.49% | `make eco-measure` |
| lookup round trip | at most 8 cycles | 6 cycles on the final netlists | 6 | `make eco-check-lookup-trip-top` |
| scan chains, reset | every chain shifts; no unknown control output | 21 chains, 21,095 flops in order; no unknown output | same | `make eco-check-scan-top eco-check-reset-x` |
| sign-off power and IR drop | within the limits | 105.19 mW, 0.80% | 105.67 mW, 0.80% | whole sign-off |

The target of the full-width cases is read as cycles equal to beats plus
the one start-of-frame cycle that every frame costs (specification,
section "Throughput"), because the frame-cycles window holds that cycle on
a run with no stall at all; release 1.1's 20,481 cycles for 20,480 beats
is the same reading. The sign-off goals are on the stall figure, cycles
less beats less that cycle.

Release 1.1's top and its figures stay as below. Release 1.1's open
weaknesses stand for release 1.2 as well: the top's setup margin and the
flow's correlation with sign-off, the partition's hold buffers and the idle
rise. Release 1.2 adds these:

- Periodic content still meets in one bank. In the model's study of 320
  periodic patterns, 27 stall with the new fields against 126 with release
  1.1's, but seven stall more than before, the worst being vertical
  stripes of period 10 under a rule every 8 rows, up to 26,151 cycles for
  92,160 beats (specification, section "Known weaknesses"). The figures
  differ from those the change was decided on, because the pattern set was
  rebuilt (`runs/2026-12-23-eco-model.rst`).
- `wide_stripes` and `wide_dots` make no lookups under either release's
  fields, so they guard against a fold of an even distance but do not tell
  the releases apart, and `wide_text` compares no records, since most of
  them drop at the verify queue.
- One changed net, `win1_hash[2]`, keeps about 0.7 mm of TopMetal wiring
  that now ends without a load, because the top metals are frozen
  (0.181 to 0.258 pF). Timing is met on it.
- The routing session keeps the changed nets a track away from clock wires;
  without that, their coupling moved the clock arrivals and missed the
  port-register target by 17 ps (`runs/2026-12-23-eco-timing-antenna.rst`).
  The router's checker reports the keep-outs' overlap with held wires, and
  only violations that name a changed net stop the splice, so the result
  rests on sign-off's routing and DRC checks.
- The sustained workload of release 1.2's bench is new content (the
  generator's twelfth text), so its power and the grid analysis are on
  other pixels than release 1.1's.
- The lookup round-trip bench forces hashes with W[13:11] = 0, so it does
  not see the bank fold.
- The 1.2 bench's `full_rate` run is 424,643 cycles, which lengthens gate
  simulation and the mutation check.
- Flat hold at the record outputs (`rec_tdata[4]`, fast corner) fell from
  +0.071 to +0.059 ns on the changed top, though sign-off's own hold and
  the clock arrivals are unchanged; the cause was not looked into.
- The grid's drop fell (VDD 14.11 to 13.18 mV) because the sustained
  activity comes from the new workload, not from the change.

## Release 1.1

Release 1.1 is commit 730de0a. `make signoff` and then `make handoff` ran
at that commit in a clean clone with an empty build folder and rebuilt both
levels from the RTL to GDS. Sign-off ended in **SIGNOFF PASS** for
`mwd_partition` (28 checks) and for `ketch_mwd` (29 checks), with scan
capture now one of its timed modes at both levels. Every project check but
one passed in that run: `measure` stopped, because the idle power
configurations had not been given the new capture mode and bench, so they
no longer matched sign-off's own configurations outside their power
section. Commit 29983e0 brought them in step; `make measure` and
`make handoff` were then run in the same clone at that commit, on the
unchanged build, and passed (`runs/2026-12-23-release-1.1.rst`, which has
the report lines). The commits after 730de0a change only those two idle
configurations, documents and records. `runs/signoff.csv` is the file that
`signoff run --record` wrote in the release run. In the clone the `lock`
check had no locked limits beside it and gave N/A; in the project's
checkout it passes. `signoff/pending` is empty.

Release 1.0 was commit 9d8a609. What changed between them:

- The hand-off SDCs read with the timer alone: the mean clock arrival is
  written in as the numbers of each corner, one SDC a mode and corner, and
  `make check-handoff-sdc` holds them to the project's own within 5 ps.
- Shift-mode Liberty views of both levels at three corners, checked with
  the functional ones by `make check-liberty`; capture is constrained
  (`constraints/<level>.capture.sdc`), timed flat (`make
  flat-timing-capture`) and by sign-off, and the top's ECO has a capture
  hold round that mends a 6 ps `scan_en` hold miss of release 1.0.
- The partition's SRAMs are clocked 0.89 ns ahead of its registers by a
  balancing step with a derived target; the top's tree is bounded in skew
  and its late root gates are moved up, so the lane registers sit within
  0.11 ns of the mean; every balancing target is judged at slow and fast.
- The control reset of the top and the reset of the partition are built
  trees, as the core reset was.
- Spare cells at both levels for metal-only changes (13 and 33 clusters,
  counted apart).
- Antenna repair with margin after routing and after every ECO round, and
  `make check-antenna-margin`.
- Mutant proofs rebuilt from the mutation check's descriptions (`make
  mutant-proofs`) and a partition bench that catches partition mutant 10.
- The RTL is unchanged. The top's pins moved along their edges (Known
  weaknesses).

| target | limit | release 1.1 | release 1.0 | run |
| --- | --- | --- | --- | --- |
| clock, partition | 8.333 ns (120 MHz), slow and fast corners, 5% OCV, func, shift and capture | met: +1.299 ns setup, +0.109 ns hold | +1.388, +0.099 (func and shift) | whole sign-off |
| clock, top | as above | met: +0.400 ns setup, +0.081 ns hold | +0.650, +0.078 | whole sign-off |
| scan capture, 25 MHz | no negative slack | met: top +10.477 ns setup, +0.087 ns hold; partition +17.370, +0.109 | not timed | whole sign-off |
| clock across the hierarchy | no negative slack, flat | met: func +0.342 ns setup, +0.071 ns hold; capture +5.992, +0.071 | +0.648, +0.071 | `make flat-timing flat-timing-capture`, sign-off's extraction |
| flow against sign-off | final timing as sign-off's | top: 20 worst setup endpoints 0.006 to 0.105 ns pessimistic, one partition port 0.225 (below); partition as before | top within +0.008 | `make correlation` |
| hand-off SDC | slack within 5 ps of the project's SDC | met, 12 runs (two levels, three modes, slow and fast) | SDCs needed the sign-off helper | `make check-handoff-sdc` |
| timing views | every port arc within 30 ps of flat timing | met for the functional and shift views of both levels: top 8.6 ps, partition 2.3 ps | top's functional view, 11.2 ps | `make check-liberty` |
| port skew, top | 500 ps window (func), 1.2 ns (shift) | 0.203 ns func, 0.225 ns shift | 0.467 ns | whole sign-off |
| clock balancing targets | as in the specification, slow and fast | met, every target at both corners | slow only | `make measure-clock-tree` |
| partition SRAMs ahead of its registers | 0.85 to 1.15 ns slow, 0.35 to 0.50 ns fast | 0.89 ns, 0.37 ns | 0.68 ns, 0.28 ns (no target) | `make measure-clock-tree` |
| reset trees | designed trees | top core 7 cells, 1.02 ns skew; top control 3 cells, 0.30 ns; partition 5 cells, 0.15 ns (slow) | control 0 to 7 cells, 3.12 ns; partition 3 to 10, 1.37 ns | `make measure-clock-tree` |
| routing, antennas, DRC, LVS, both levels | clean | clean: 0 router markers, DRC and LVS pass | clean | whole sign-off |
| antenna margin | every ratio at most 180 against 200 | met: worst 168.8 (partition), 169.9 (top) | 198.8, 199.7 | `make check-antenna-margin` |
| antennas across the partition boundary | strict deck, at most 180 | 0 gates over 180 of 1,415 marked at 100, worst 169.9 | 0 markers at 200 | `make check-antenna-strict-margin` |
| spare cells | near 1% of cells, every register within the stated distance | 169 + 429 cells; farthest register 199.1 um of 225 (partition), 325.0 um of 350 (top) | none | `make check-spares` |
| pixel rate, scrolled 256x160 frame | at most 20,531 cycles | 20,481 cycles on the RTL and on the final netlists | 20,481 | `make check-rate` |
| bench and coverage | every run passes, 90% of lines and branches | every run passes; lines 99.9%/100%, branches 99.6%/99.3% (top/partition) | same | whole sign-off |
| mutants, top | 26 of 30 (all), 14 of 20 (control) | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | whole sign-off |
| mutants, partition | 85% (all), 70% (control) | 28 of 30 (27 by its own bench), 19 of 20 | 27 of 30, 19 of 20 | whole sign-off |
| idle gates | line buffer gate and SRAM enables off with no pixel in flight | met | met | `make check-idle-gates` |
| channels between partitions | at most 40 um | 39.60 um | 39.60 um | `make measure` |
| placed cells | about 78,000 in all (plan) | 39,487 top and 4 x 17,227 partition, 108,395 in all once routed, with 1,105 spare cells apart (429 top, 4 x 169 partition): the plan is corrected in the specification | 107,881 | final netlists, `doc/cell_counts.rst` |
| static IR drop per rail | 2% (24 mV) at 1.25 times peak power | met: VDD 14.11 mV, VSS 14.99 mV, flat, fed only at the ten taps | 13.87, 15.06 mV | `make check-grid` |
| supply current density | under 70% of the LEF's DC limits | met: worst wire 66.7% of the 70% share, worst via 32.1% | 66.0%, 31.7% | `make check-grid` |
| idle standard-cell power | at most 15% of peak | 9.49%: 6.24 mW idle against 65.80 mW sustained, each partition with its own activity (the top's own cells 6.26%) | 7.13% | `make measure-idle` |
| lookup round trip | at most 8 cycles | 6 cycles on the final netlists | 6 | `make check-lookup-trip` |
| scan chains | every chain shifts | 4 chains of the partition and 21 of the top, every cell in order; spare flops on no chain | same | `make check-scan-partition check-scan-top` |
| reset from an unknown state | no unknown control output | none | none | `make check-reset-x` |

Cells: the routed partition holds 17,396 cells, 169 of them spare cells
and their ties, and the top 39,916, 429 of them spares; the design's own
cells, spares apart, are in `doc/cell_counts.rst`. Clock distribution at
the top, slow corner (`scripts/clock_tree.tcl`): `clk` reaches its 6,234
registers (33 of them spare flops) at 2.775 ns on average (2.629 to
3.010), `clk_ctl` its 230 at 2.743 ns, the eight SRAMs between 2.634 and
2.682 ns; 1,152 hold buffers, 9 of them between the two clocks (1,348 and
20 in release 1.0). The partition has 511 hold buffers against 268 in
release 1.0, most of the new ones on scan shift paths.

## RTL freeze

The RTL was frozen at commit 81ca59b with the outline **3060 x 2449.44 um**
(1.249:1) for the top and 690 x 1440.18 um for each partition, now goals
on the die area in the locked limits. One RTL change followed, with its
reason from a report: commit 869110d puts the top's event counters, lane
registers and control register writes behind root clock gates, because the
idle run's instance powers showed them clocked with no work to do
(`runs/2026-12-23-idle.rst`). The bench, the mutants and sign-off's RTL
check were run again on it.

## Known weaknesses

- Size: the design holds 98,615 placed cells in release 1.7 (the top
  32,591 and each partition 16,506), 1,105 of them spare cells, against
  the plan's 78,000, the top's own logic being about twice
  its estimate. The specification gives the size as built, unit by unit,
  and why. Sign-off's size check passes, because it counts the synthesized
  logic cells. Function was neither padded nor cut.
- Hold margins stay thin: about +0.1 ns at the top and in the partition,
  at the fast corner. The ECO's hold margin of 0.065 ns, raised from
  0.05 ns to keep release 1.3's figures, took the partition's hold
  buffers from 150 to 247 (limit 300).
- The 120 MHz grade reads a layout repaired for 7.5 ns. Its cells, area
  and power are those of the faster grade's layout, and its setup slack is
  the 7.5 ns slack with up to 0.833 ns added, so its worst path can be one
  that does not scale with the period (the reset inputs' 2.0 ns bound).
- The top's 133.33 MHz setup slack rests on the SRAM reads (+0.152 ns at
  `g_sram[6]` in release 1.7's run), which the lead alone keeps above
  +0.1 ns, and on paths from `mem_arready`, an input that is not
  registered beside its pin. The capture registers of the SRAM
  reads stand up to 340 um from their SRAM's pins, which costs the read
  about 0.1 ns of output load; they were not moved.
- The partition keeps some scan shift hold buffers on links with a few
  hundredths of a nanosecond of real skew, and its output reference
  register is picked from arrivals without wires.
- The flow's extraction reads nets over 200 ohm some 3% heavier than
  sign-off's (median, 10% at the 95th percentile), mostly as coupling, so
  the flow reads register paths on long wires about 0.08 ns slower than
  sign-off. The top's 20 worst endpoints are SRAM read paths, on which the
  two agree, and the ECO's 0.65 ns setup margin covers the rest; in the
  partition the 20 worst read 0.017 to 0.078 ns pessimistic.
- For the partitions' scan outputs in functional mode sign-off reads more
  setup slack than flat timing, because the port budgets count from a
  register inside the block and the timer credits the clock path that it
  shares with the launching register. The hand-off SDCs carry no such
  credit.
- Flat timing at the top's ports depends on which register lies nearest
  the mean clock arrival of all flat registers, partitions included, and
  several lie within femtoseconds of it. Release 1.2's flat hold at
  `rec_tdata[4]` fell from +0.071 to +0.059 ns only because that choice
  changed (`runs/2026-12-23-flat-hold-rec-tdata.rst`).
- Sign-off's power counts `u_part0`'s activity four times. Under release
  1.2's function `u_part0` is the least busy partition in the sustained
  run (4.94 mW of standard cells against up to 6.92 mW for `u_part2` in
  the release run's breakdown by class), so the sustained
  figure is low by a few milliwatts and the idle ratio's partition share
  is taken per instance.
- The partition's free clock tree (31 buffers and 23 clock gates that
  synthesis put on the free clock for 30 registers) is now the largest
  idle item, some 0.38 mW an instance.
- `clk_ctl`'s window against `clk`'s spread is narrow. The tighter tree of
  release 1.4 (0.197 ns of `clk` spread at slow, 0.302 ns in release 1.3)
  left no room for a whole chain buffer, and the first build missed the
  fast corner by 3 ps; a chain buffer upsized to `buf_4` now gives the
  finer step, on an estimate of 0.025 ns at slow and 0.010 ns at fast.
  The hold floor's session, which loads the fast corner alone, takes that
  step where `clk_ctl`'s earliest register is still ahead of `clk`'s
  (release 1.7's run: 1.226 against 1.211 ns at fast after it).
- Capture has no timing view and no test patterns were made; the
  partition's shift view cannot be told from its functional one by the
  view check.
- Mutation survivors: at the top 11 and 18 change only idle power and are
  caught by `make check-idle-gates`, 20 (the control reset's bypass select
  held at 1) by `make check-reset-sync` and 97 (`column_gen` loaded in
  every cycle) by `make check-word-cut`, none by the mutation check's
  bench; 109 is proved equivalent (`make mutant-proofs` on the draw of
  release 1.6's run) (`runs/2026-12-25-framing-partial-word.rst`). Partition 10 is caught by a partition bench
  that sign-off counts as an extra bench, so at a release it still counts
  as a survivor. Partition 24 differs at the top for one read of `STATUS`
  bit 16 at the edge where the core reset asserts, which no bench checks
  (`runs/2026-12-23-mutant-proofs.rst`).
- Periodic content still meets in one bank: in the model's study of 320
  periodic patterns, 27 stall with release 1.2's fields, seven of them more
  than with release 1.1's, the worst being vertical stripes of period 10
  under a rule every 8 rows (specification, section "Known weaknesses").
  At 1920x1080 and 120 Hz on the 133.33 MHz grade, 15 of them miss the
  frame (below); the figures are the model's estimate and none was run on
  the RTL at that size.
- A one-line scroll of 1080 rows at 120 Hz loses part of its verification:
  the verify queue drops records before the frame contexts fill, 6% of
  them at the memory's full rate and a quarter at 0.85 beats a cycle, and
  39% with the sustained workload's tracking settings even at the full
  rate. The scroll run covers one memory latency, a record sink that is
  always ready and four frame buffers, on the RTL only.
- `wide_stripes` and `wide_dots` make no lookups, so they guard against a
  fold of an even distance but cannot tell the fields apart, and
  `wide_text` compares no records, since most of them drop at the verify
  queue.
- The sustained workload is release 1.2's content, so power and the grid
  analysis are on other pixels than release 1.1's, and the `full_rate`
  run's 424,643 cycles lengthen gate simulation and the mutation check.
- The metal-only method's checks (`make eco-checks`) cover spares, the
  lookup round trip, reset and antennas, fewer than release 1.2's set (no
  scan, rate, flat timing, grid, views or hand-off), and its sign-off
  configuration is generated from the current top configuration.
- Repeated code that remains: the two clock balancing scripts share the
  procedures that read arrivals and insert or move clock buffers; the
  partitions' and the top's floorplan and setup scripts repeat some lines;
  a few lines of report writing repeat across the Python checks.
- The hash's known blind spots are listed in *Ketch-MWD specification*,
  section "Known weaknesses". One RTL line avoids a byte-mask form that the
  bench simulator evaluates wrongly (`rtl/top/mwd_pixel_in.v`).

## Documents

- `doc/specification.rst`: how the design works, its rules, clocks, floorplan and sizes
- `doc/interface.rst`: ports, registers and record formats
- `doc/constraints.rst`: timing modes, budgets and their derivation
- `doc/verification.rst`: the bench runs and what each checks
- `doc/power_grid.rst`: the flat analysis of the supply grid
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: notes for the chip team
- `doc/cell_counts.rst`, `doc/pin_map_*.rst`: generated tables of cells by unit and of pins
- `runs/README.rst`: the table of layout runs and a record of each run that decided something
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools, their versions and which runs each step

## Building and testing

The project needs the sign-off command `signoff` (version 1.6), the tools
named in `tools/README.rst`, Verilator, OpenROAD, KLayout, Python 3 with
NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`. Only a `signoff run` that
ends in SIGNOFF PASS at every level signs the design off.

    make ci                  # the test command that CI runs
    make signoff             # both levels to GDS, a whole sign-off run of each at each grade, and the project's checks
    make handoff             # the hand-off views of both levels and both grades in build/handoff/
    make flat-timing GRADE=120   # a check that depends on the period, at one grade (120 or 133, the default)
    make periodic-1080       # the model's periodic patterns at 1920x1080 against the 120 Hz frame at 133.33 MHz
    make scroll-120hz MEM_RATE=1.0   # a one-line scroll of 1080 rows at 120 Hz on the RTL, 40 frames (outside CI, about 25 minutes)
    make wide-rtl wide-netlist   # full-width cases on the RTL and on the final netlists, with the bank balance
    make check-hold-buffers  # hold buffers by class, at most 300 (partition) and 1,528 (top)
    make check-word-cut      # requests of frames cut by framing errors in every lane, on the front end's RTL
    make check-reset-sync    # the reset synchronizer's two edges and test-mode bypass, on the RTL
    make check-dangling      # no routed end of a signal net that reaches nothing, at both levels
    make measure-power-classes   # idle and sustained power by class of cell, per level
    make measure-clock-power     # clock network by part, clock gates, ungated registers and SRAMs, per level
    make eco-source eco-top eco-config eco-checks   # a metal-only change from eco/ (see eco/README.rst)
    make partition-abstract  # the partition routed, its GDS, netlists, SPEF and timing views
    make top-trim            # the top routed and its clock trimmed to the specification's targets
    make top-final           # the top routed, with its GDS, netlists and SPEF
    make check               # floorplan and scan targets on the placed levels
    make flat-timing         # timing across the hierarchy on the final netlists
    make correlation         # the flow's final timing against sign-off's, endpoint by endpoint
    make measure             # idle ratio, clock trees and reset network, utilization and channels
    make grid-power check-grid   # flat supply grid: drop, current density and tap currents
    make check-scan-partition check-scan-top check-lookup-trip check-reset-x check-rate check-idle-gates
    make check-liberty       # the functional and shift views of both levels against flat timing
    make check-antenna-margin    # every antenna ratio of both final levels at most 90% of its limit
    make check-antenna-strict    # the kit's antenna deck, made strict across the partition boundary (about 20 minutes)
    make check-antenna-strict-margin   # the strict deck with lowered limits, no gate above 180 (about 15 minutes)
    make check-spares            # spare clusters: mix, ties, open outputs and the distance from every register
    make check-handoff-sdc       # the hand-off SDCs against the project's, within 5 ps
    make flat-timing-capture     # scan capture, flat across the hierarchy
    make mutant-proofs           # equivalence proofs of mutation survivors (needs a sign-off run's mutants)
    make images              # the layout pictures of both routed levels
    make documents           # the generated tables in doc/ from a build
    python3 model/test_model.py

`make ci` runs the model's self-test, `signoff run --only
lock,design,bench,coverage,mutants` at both levels of the 120 MHz grade,
`--only lock,design` on the 133.33 MHz grade's configurations, the idle
gate check, the word-cut and reset synchronizer benches, the partition flow through placement, the equivalence proof of
that netlist against the RTL, `signoff run --early` on both levels at each
grade, and the floorplan check.

`make handoff` writes, for each level, the GDS, the LEF abstract, the
final netlist with and without physical cells, SPEF for each corner, and
for each grade Liberty of functional and shift mode at slow, typical and
fast and a stand-alone SDC for each mode and corner, then a pin map, the project's reports and a manifest
with the SHA-256 of every file, the commit and the stages that made them.
`doc/integration.rst` says how to use them.
