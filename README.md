# Ketch-MWD

Ketch-MWD is the moved-window detector of a remote-desktop encoder ASIC. It
reads the captured screen as a pixel stream, two pixels a cycle, finds the
rectangles that moved since the previous frame by hashing every 16x16
window and looking up anchor windows of the previous frame, verifies each
rectangle against both frames in memory, and sends the verified moves out as
64-bit records. It is built in IHP SG13G2 at 120 MHz as one top,
`ketch_mwd`, with four identical hardened partitions, `mwd_partition`.

![placed top level](doc/images/ketch_mwd_place.png)

## Status

Figures are from commit 79f8706 unless the row says otherwise; the runs
are listed in `runs/README.rst`. Neither level is routed yet, so nothing is
signed off: no `signoff run` of either level has ended in SIGNOFF PASS.

| target | limit | measured | run |
| --- | --- | --- | --- |
| clock, both levels | 8.333 ns (120 MHz), slow corner, 5% OCV, 0.25 ns setup uncertainty | placed: WNS 0.000 at both levels, func and shift; hold -0.41 ns at the top and -0.50 ns in the partition before the clock tree | placement runs of RTL 2594f26 and b7faebf, `runs/README.rst` |
| pixel rate, scrolled 256x160 frame | at most 20,531 cycles | 20,481 cycles (RTL) | `signoff run --only bench`, run `workload` |
| bench and coverage | every run passes | 12 of 12 runs pass at both levels (RTL) | `make function` |
| mutants | 26 of 30 (all), 14 of 20 (control) | 21 of 30, 12 of 20: open | `signoff run --only mutants` |
| partition starting utilization | 52% | 52% at 690 x 1440 um | partition placement, RECORDS 15 |
| channels between partitions | at most 40 um | 40 um (floorplan) | top placement |
| placed cells | about 78,000 in all | partition 15,200, top 36,827, about 97,600 in all: open | placement runs with RECORDS 15 |
| static IR drop per rail | 2% at 1.25 times peak power | not measured: open | needs the routed levels |
| supply current density | under 70% of the LEF's DC limits | not measured: open | needs the routed levels |
| idle standard-cell power | at most 15% of peak | not measured: open | needs the final netlist |
| lookup round trip | at most 8 cycles | 6 cycles on the RTL; final netlist not measured | partition unit bench |
| routing, DRC, LVS, antennas | clean | not routed: open | |

Open items, each with its reason, are listed in `signoff/pending`.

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
    make top-place           # the top through placement, with the partition's views
    make check               # floorplan and scan targets on the placed levels
    python3 model/test_model.py
    signoff run signoff/ketch_mwd.toml --only design,bench --out build/signoff/bench

`make ci` runs the model's self-test, `signoff run --only
lock,design,bench,mutants` at both levels, the partition flow through
placement, the equivalence proof of that netlist against the RTL, `signoff
run --early` on both levels and the floorplan check.
