# Ketch-MWD

Ketch-MWD is the moved-window detector of a remote-desktop encoder ASIC. It
reads the captured screen as a pixel stream, two pixels a cycle, finds the
rectangles that moved since the previous frame by hashing every 16x16
window and looking up anchor windows of the previous frame, verifies each
rectangle against both frames in memory, and sends the verified moves out as
64-bit records. It is built in IHP SG13G2 at 120 MHz as one top,
`ketch_mwd`, with four identical hardened partitions, `mwd_partition`.

![placed top level](doc/images/ketch_mwd_place.png)

STATUS_TABLE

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
