# Ketch-MWD

Ketch-MWD is the moved-window detector of a remote-desktop encoder ASIC. It
reads the captured screen as a pixel stream, two pixels a cycle, finds the
rectangles that moved since the previous frame by hashing every 16x16
window and looking up anchor windows of the previous frame, verifies each
rectangle against both frames in memory, and sends the verified moves out as
64-bit records. It is built in IHP SG13G2 at 120 MHz as one top,
`ketch_mwd`, with four identical hardened partitions, `mwd_partition`.

![routed top](doc/images/ketch_mwd_final.png)

The routed top, 3060 x 2449.44 um: the four partitions along the south
edge, the eight line-buffer SRAMs under the north edge and the top's own
logic between and east of them (cell density). The routed partition is in
`doc/images/mwd_partition_final.png`.

## Status

Both levels are signed off. `make signoff` at commit f089e94, run in a
clean clone with an empty build folder, rebuilt both levels from the RTL to
GDS and ended in **SIGNOFF PASS** for `mwd_partition` (27 checks) and for
`ketch_mwd` (29 checks), with the project's own checks passing after them
(`runs/2026-12-22-release-signoff.rst`, which has the report excerpts). In
that clone the `lock` check had no locked limits beside it and gave N/A; in
the project's checkout it passes. Every figure below comes from that run
unless its row says otherwise, and `signoff/pending` is empty.

What is still open is listed under Known weaknesses: the cell count is
far over the plan's estimate, the hold margins are thin, and some figures
rest on approximations that the records name.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, partition | 8.333 ns (120 MHz), slow and fast corners, 5% OCV, func and shift | met: +1.004 ns setup, +0.065 ns hold | whole sign-off |
| clock, top | as above | met: +0.426 ns setup, +0.053 ns hold | whole sign-off |
| clock across the hierarchy | no negative slack, flat | met: +0.254 ns setup, +0.046 ns hold, both modes and corners | `make flat-timing`, on sign-off's extraction |
| routing, antennas, DRC, LVS, both levels | clean | clean: 0 router markers, DRC and LVS pass | whole sign-off |
| pixel rate, scrolled 256x160 frame | at most 20,531 cycles | 20,481 cycles | bench run `workload` |
| bench and coverage | every run passes, 90% of lines and branches | 12 of 12 runs pass at both levels and on the netlists; coverage passes | whole sign-off |
| mutants, top | 26 of 30 (all), 14 of 20 (control) | 27 of 30, 18 of 20 | whole sign-off |
| mutants, partition | 85% (all), 70% (control) | 26 of 30, 15 of 20 | whole sign-off |
| partition starting utilization | 52% | 52% at 690 x 1440.18 um; 59.8% of the rows once routed | floorplan, `make measure` |
| channels between partitions | at most 40 um | 39.60 um | `make measure` |
| placed cells | about 78,000 in all | 41,434 top and 4 x 17,597 partition, 111,822 in all once routed: over the estimate | final summaries |
| static IR drop per rail | 2% (24 mV) at 1.25 times peak power | met: VDD 14.56 mV (1.21%), VSS 17.40 mV (1.45%), flat, fed only at the ten taps | `make check-grid` |
| supply current density | under 70% of the LEF's DC limits | met: worst wire 69.2% of the 70% share (a Metal1 rail, 48% of the LEF limit), worst via 33.3% of it | `make check-grid` |
| idle standard-cell power | at most 15% of peak | 13.38%: 9.48 mW idle against 70.82 mW sustained (the top's own cells alone 15.86%) | `make measure-idle` |
| lookup round trip | at most 8 cycles | 6 cycles on the final netlists, every partition and lane | `make check-lookup-trip` |
| scan chains | every chain shifts | 4 chains of the partition and 21 of the top, every cell in order | `make check-scan-partition check-scan-top` |
| reset from an unknown state | no unknown control output | none, on the synthesized and the final top | `make check-reset-x` |

## RTL freeze

The RTL is frozen at commit 81ca59b, the last commit that changed `rtl/`.
The runs of the full pass called for no RTL change. The outline that the
52% partition utilization and the floorplan give is **3060 x 2449.44 um**
(1.249:1) for the top, with each partition 690 x 1440.18 um. From here on,
an RTL change needs a reason from a report, a review or a failing test, and
a record in `runs/`.

## Known weaknesses

- Size: the top's own logic is twice the estimate (41,434 routed cells
  against 18,000 planned), and the design holds 111,822 cells against the
  plan's 78,000. Sign-off's size check passes, because it counts the
  synthesized logic cells without buffers and ties. Function was neither
  padded nor cut to reach a size.
- Hold margins are thin at both levels (+0.053 ns at the top, +0.065 ns in
  the partition, fast corner), and the flat analysis reads the top's setup
  0.17 ns worse than the top's own run with the partition's timing views.
- The core reset reaches the top's registers through a chain of some 25
  buffers. Its recovery check set the ECO's setup margin.
- The two top clocks are not balanced against each other (`clk_ctl`
  registers about 1.56 ns ahead of `clk` at the slow corner), and the
  line-buffer SRAM clocks spread over 0.46 ns. Timing between them is met.
- The idle limit is met for the design as a whole (13.38%), but the top's
  own cells alone draw 15.86% of their sustained power when idle, mostly in
  its clock network and registers.
- The idle ratio counts the partition's cells from `u_part0`'s activity
  four times, and the flat grid analysis reads the LEF's via limits as a
  current per cut. Both readings are stated in their records.
- Mutants that survive: 3 of 30 at the top and 4 of 30 in the partition,
  with their reasons in `runs/2026-12-22-mutants.rst`. No CI case is wider
  than 1024 pixels, so the x = 1024 cut is tested only outside CI.
- The layout tool reads the SRAM Liberty's `A_DOUT` load limit as nearly
  zero and flags every data output. Sign-off does not, and the reading of
  that line is not settled.
- The stricter antenna deck for pins across the partition boundary was not
  run. The flow puts a diode beside every partition input instead.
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
- `runs/README.rst`: the table of layout runs and a record of each run that decided something
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools, their versions and which runs each step

## Building and testing

The project needs the sign-off command `signoff` (version 1.6), the tools
named in `tools/README.rst`, Verilator, OpenROAD, KLayout, Python 3 with
NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`. Only a `signoff run` that
ends in SIGNOFF PASS at every level signs the design off.

    make ci                  # the test command that CI runs
    make signoff             # both levels to GDS, a whole sign-off run of each, and the project's checks
    make partition-abstract  # the partition routed, its GDS, netlists, SPEF and timing views
    make top-final           # the top routed, with its GDS, netlists and SPEF
    make check               # floorplan and scan targets on the placed levels
    make flat-timing         # timing across the hierarchy on the final netlists
    make measure             # idle ratio, clock trees, utilization and channels
    make grid-power check-grid   # flat supply grid: drop and current density
    make check-scan-partition check-scan-top check-lookup-trip check-reset-x
    make images              # the layout pictures of both routed levels
    python3 model/test_model.py

`make ci` runs the model's self-test, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition flow
through placement, the equivalence proof of that netlist against the RTL,
`signoff run --early` on both levels and the floorplan check.

The hand-off views are in the build folder after `make signoff`: the GDS,
DEF, netlists and SPEF of each level under `build/<level>/final/`, and the
partition's LEF and Liberty (slow, typical, fast) under
`build/mwd_partition/views/`. The constraints are `constraints/<level>.<mode>.sdc`.
