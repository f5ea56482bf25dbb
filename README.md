# Ketch-MWD

Ketch-MWD is the moved-window detector of a remote-desktop encoder ASIC. It
reads the captured screen as a pixel stream, two pixels a cycle, finds the
rectangles that moved since the previous frame by hashing every 16x16
window and looking up anchor windows of the previous frame, verifies each
rectangle against both frames in memory, and sends the verified moves out as
64-bit records. It is built in IHP SG13G2 at 120 MHz as one top,
`ketch_mwd`, with four identical hardened partitions, `mwd_partition`.

![routed partition](doc/images/mwd_partition_final.png)

## Status

The partition is routed to GDS; the top is placed but not routed. Nothing
is signed off: no `signoff run` of either level has ended in SIGNOFF PASS.
The partition's figures come from commit d4629c7 (RTL 81ca59b), recorded in
`runs/2026-12-22-partition-route.rst`; the top's from the placement runs in
`runs/README.rst`. The RTL is not frozen yet, because the top has not been
through a full pass.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, partition | 8.333 ns (120 MHz), slow and fast corners, 5% OCV | met: sign-off slack +0.861 ns setup, +0.032 ns hold, every mode and corner | partition route, `--only slack` |
| clock, top | as above | placed only: WNS 0.000, hold -0.41 ns before the clock tree: open | top placement, RTL b7faebf |
| routing, antennas, DRC, LVS, partition | clean | passed in sign-off | partition route, whole run |
| routing and layout checks, top | clean | not routed: open | |
| pixel rate, scrolled 256x160 frame | at most 20,531 cycles | 20,481 cycles (RTL) | `signoff run --only bench`, run `workload` |
| bench and coverage | every run passes | 12 of 12 runs pass at both levels (RTL) | `make function` |
| mutants | 26 of 30 (all), 14 of 20 (control) | 21 of 30, 12 of 20: open | `signoff run --only mutants` |
| partition starting utilization | 52% | 52% at 690 x 1440 um (59.5% of the rows once routed) | partition placement and route |
| channels between partitions | at most 40 um | 40 um (floorplan) | top placement |
| placed cells | about 78,000 in all | partition 17,467 routed, top 36,827 placed, about 106,700 in all: open | partition route, top placement |
| static IR drop per rail | 2% at 1.25 times peak power | not measured: open | needs the routed top |
| supply current density | under 70% of the LEF's DC limits | not measured: open | needs the routed top |
| idle standard-cell power | at most 15% of peak | not measured: open | needs the final netlists |
| lookup round trip | at most 8 cycles | 6 cycles: 5 on the partition's routed netlist, 1 for the top's lane register (RTL) | `make check-lookup-trip` |

Every open item has a row with its reason in `signoff/pending`. The
partition's port buffers are missing (29 ports fail sign-off's port buffer
check), and the layout tool's own final hold report (-0.475 ns) disagrees
with sign-off's (+0.032 ns) for a reason not yet found.

## Documents

- `doc/specification.rst`: how the design works, its rules, clocks, floorplan and sizes
- `doc/interface.rst`: ports, registers and record formats
- `doc/constraints.rst`: timing modes, budgets and their derivation
- `doc/verification.rst`: the bench runs and what each checks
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
    make partition-place     # the partition through placement
    make partition-abstract  # the partition routed, its GDS and timing views for the top
    make top-place           # the top through placement, with the partition's views
    make check               # floorplan and scan targets on the placed levels
    make check-lookup-trip check-reset-x   # lookup round trip and reset from an unknown state
    python3 model/test_model.py
    signoff run signoff/ketch_mwd.toml --only design,bench --out build/signoff/bench

`make ci` runs the model's self-test, `signoff run --only
lock,design,bench,mutants` at both levels, the partition flow through
placement, the equivalence proof of that netlist against the RTL, `signoff
run --early` on both levels and the floorplan check.
