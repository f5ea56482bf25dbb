"""Stream a routed DEF to GDS with the cells', SRAMs' and blocks' own layouts.

Run as: python3 flow/common/gds.py TOP DEF OUT.gds LEF... -- GDS...
"""

import sys

import klayout.db as db


def main(argv):
    top, def_file, out = argv[1:4]
    split = argv.index("--")
    lefs = argv[4:split]
    gds_files = argv[split + 1:]
    platform = lefs[0].rsplit("/lef/", 1)[0]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.map_file = f"{platform}/sg13g2.map"
    config.read_lef_with_def = False
    config.produce_cell_outlines = False

    layout = db.Layout()
    layout.read(def_file, options)
    if layout.cell(top) is None:
        sys.exit(f"gds.py: {def_file} holds no cell {top}")

    # the cells' own layouts replace the LEF outlines of the same names
    for gds in gds_files:
        layout.read(gds)

    # every cell must have a layout now, apart from the kit's empty SRAM tiles
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
    if empty:
        sys.exit(f"gds.py: cells without layout: {' '.join(sorted(empty)[:10])}")
    layout.write(out)
    print(f"gds.py: wrote {out} with {layout.cells()} cells")


if __name__ == "__main__":
    main(sys.argv)
