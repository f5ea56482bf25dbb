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

## Release 1.0

Release 1.0 is commit 9d8a609. `make signoff` and then `make handoff` ran
at that commit in a clean clone with an empty build folder, rebuilt both
levels from the RTL to GDS and ended in **SIGNOFF PASS** for
`mwd_partition` (28 checks) and for `ketch_mwd` (29 checks), with every one
of the project's own checks passing after them and every hand-off view
written (`runs/2026-12-23-release-1.0.rst`, which has the report excerpts;
`runs/signoff.csv` is the file that `signoff run --record` wrote). In that
clone the `lock` check had no locked limits beside it and gave N/A; in the
project's checkout it passes. `signoff/pending` is empty. The strict
antenna check on the top's GDS ran in the same clone with the path fix of
commit 839dcf2 and passed with no marker, and `make handoff` was run
again there with commit 3b761cd, which adds the project's reports to the
hand-off folder. The commits after 9d8a609 change only documents, records,
that check's paths and the hand-off's copies. Every figure below comes
from the release run unless its row says otherwise.

What was not run: capture-mode timing and test patterns (scan shift is
checked), gate-level simulation with delays, and shift mode in the
correlation with sign-off. Open points are under Known weaknesses.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, partition | 8.333 ns (120 MHz), slow and fast corners, 5% OCV, func and shift | met: +1.388 ns setup, +0.099 ns hold | whole sign-off |
| clock, top | as above | met: +0.650 ns setup, +0.078 ns hold | whole sign-off |
| clock across the hierarchy | no negative slack, flat; flat within 30 ps of the top with views | met: +0.648 ns setup, +0.071 ns hold; within 2 ps (func) and 7 ps (shift hold) of the top's own figures | `make flat-timing`, on sign-off's extraction |
| flow against sign-off | final timing as sign-off's | top: 20 worst setup endpoints within +0.008 ns, hold within +0.006 ns; partition setup 0.06 to 0.09 ns pessimistic, hold within +0.005 ns | `make correlation` |
| routing, antennas, DRC, LVS, both levels | clean | clean: 0 router markers, DRC and LVS pass | whole sign-off |
| antennas across the partition boundary | strict deck, ratio at most 220 | 0 markers | `make check-antenna-strict` |
| pixel rate, scrolled 256x160 frame | at most 20,531 cycles | 20,481 cycles on the RTL and on the final netlists | bench run `workload`, `make check-rate` |
| bench and coverage | every run passes, 90% of lines and branches | every run passes at both levels and on the netlists; lines 99.9%/100%, branches 99.6%/99.3% (top/partition) | whole sign-off |
| mutants, top | 26 of 30 (all), 14 of 20 (control) | 28 of 30, 18 of 20 | whole sign-off |
| mutants, partition | 85% (all), 70% (control) | 27 of 30, 19 of 20 | whole sign-off |
| idle gates | line buffer gate and SRAM enables off with no pixel in flight | met | `make check-idle-gates` |
| partition starting utilization | 52% | 52% at 690 x 1440.18 um; 59.3% of the rows once routed | floorplan, `make measure` |
| channels between partitions | at most 40 um | 39.60 um | `make measure` |
| placed cells | about 78,000 in all (plan) | 39,405 top and 4 x 17,119 partition, 107,881 in all once routed: the plan is corrected in the specification | final summaries |
| static IR drop per rail | 2% (24 mV) at 1.25 times peak power | met: VDD 13.87 mV (1.16%), VSS 15.06 mV (1.26%), flat, fed only at the ten taps; per-tap currents in `doc/integration.rst` | `make check-grid` |
| supply current density | under 70% of the LEF's DC limits | met: worst wire 66.0% of the 70% share (a Metal1 rail), worst via 31.7% of it (TopVia2), reading the LEF's via limits per cut as the kit's process specification gives them | `make check-grid` |
| idle standard-cell power | at most 15% of peak | 7.13%: 4.63 mW idle against 64.89 mW sustained, each partition with its own activity (the top's own cells 4.12%) | `make measure-idle` |
| lookup round trip | at most 8 cycles | 6 cycles on the final netlists, every partition and lane | `make check-lookup-trip` |
| scan chains | every chain shifts | 4 chains of the partition and 21 of the top, every cell in order | `make check-scan-partition check-scan-top` |
| reset from an unknown state | no unknown control output | none, on the synthesized and the final top | `make check-reset-x` |
| top's timing view | every port arc within 30 ps of flat timing | met: largest difference 11.2 ps (slow, `scan_out[10]`) | `make check-liberty` |

Clock and reset distribution at the top, slow corner, from
`scripts/clock_tree.tcl` on the release build: `clk` reaches its 6,201
registers at 2.688 ns on average (2.570 to 3.150), `clk_ctl` its 230 at
2.759 ns, the eight SRAMs between 2.495 and 2.695 ns; 1,348 hold buffers,
20 of them between the two clocks (2,781 and 1,770 at f089e94). The core
reset reaches every one of its 6,203 pins through exactly five buffers,
with 1.07 ns of skew.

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

- Size: the design holds 107,881 routed cells against the plan's 78,000,
  the top's own logic being about twice its estimate. The specification now
  gives the size as built, unit by unit, and why. Sign-off's size check
  passes, because it counts the synthesized logic cells. Function was
  neither padded nor cut.
- Hold margins stay thin: +0.078 ns at the top and +0.099 ns in the
  partition, at the fast corner.
- The tree builder spends skew on timing on its own account. At the top
  the crossbar's lane registers, now behind their root gate, see `clk` up
  to 0.46 ns after the mean, and sign-off's port skew is 0.467 ns against
  the clock check's 500 ps window for designs with macros. In the partition
  the two SRAMs are clocked 0.68 ns ahead of its registers; only the top's
  clocks are balanced by the flow.
- The clock balancing is tuned at the slow corner; at the fast corner
  `clk_ctl` ends within 1 ps of `clk` in the release build, but the target
  is not checked there. The control reset (230 registers) is left to repair.
- The strict antenna check passes, but the router keeps every net just
  under the kit's ratio of 200, on top nets as well as on nets across the
  partition boundary.
- Mutation survivors: at the top 11 and 18 change only idle power and are
  caught by `make check-idle-gates`, not by the mutation check; partition
  10 has no test; partition 16 and top 97 are equal to the design by
  reasoning only. The equivalence proofs of top 108 and partition 24 and
  107 ran on mutant copies that are not in the repository
  (`runs/2026-12-23-mutants.rst`).
- The layout tool's extraction reads some 6% more capacitance on small
  nets than sign-off's, so the partition's flow timing is 0.06 to 0.09 ns
  pessimistic against sign-off.
- The hand-off views model functional mode only, and the SDCs source the
  sign-off helper for the mean clock arrival (`doc/integration.rst`).
- Repeated code that remains: in `flow/ketch_mwd/clock_balance.tcl` the
  delay chain at `clk_ctl`'s root and the one ahead of a clock pin are
  separate loops of the same shape, and the two diode procedures of the
  top walk the partition pins alike; `scripts/pin_map.py` and
  `scripts/unit_cells.py` share a few lines of report writing.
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
    make signoff             # both levels to GDS, a whole sign-off run of each, and the project's checks
    make handoff             # the hand-off views of both levels in build/handoff/<level>/
    make partition-abstract  # the partition routed, its GDS, netlists, SPEF and timing views
    make top-final           # the top routed, with its GDS, netlists and SPEF
    make check               # floorplan and scan targets on the placed levels
    make flat-timing         # timing across the hierarchy on the final netlists
    make correlation         # the flow's final timing against sign-off's, endpoint by endpoint
    make measure             # idle ratio, clock trees and reset network, utilization and channels
    make grid-power check-grid   # flat supply grid: drop, current density and tap currents
    make check-scan-partition check-scan-top check-lookup-trip check-reset-x check-rate check-idle-gates
    make check-liberty       # the top's timing view against flat timing
    make check-antenna-strict    # the kit's antenna deck, made strict across the partition boundary (about 20 minutes)
    make images              # the layout pictures of both routed levels
    make documents           # the generated tables in doc/ from a build
    python3 model/test_model.py

`make ci` runs the model's self-test, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the idle gate check,
the partition flow through placement, the equivalence proof of that
netlist against the RTL, `signoff run --early` on both levels and the
floorplan check.

`make handoff` writes, for each level, the GDS, the LEF abstract, Liberty
at slow, typical and fast, the final netlist with and without physical
cells, SPEF for each corner, the SDC of each mode, a pin map and a manifest
with the SHA-256 of every file, the commit and the stages that made them.
`doc/integration.rst` says how to use them.
