#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell and macro layouts."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", help="layer map of the kit's LEF/DEF reader, by default the kit's own")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    layer_map = args.map or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                         "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    missing = [path for path in [args.def_file, layer_map, *args.lef, *args.gds] if not os.path.isfile(path)]
    if missing:
        print(f"def2gds: missing {' '.join(missing)}")
        return 1

    # Load the cell and macro layouts that stand in for the LEF views
    print(f"def2gds: reading {len(args.gds)} layouts")
    macro_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        macro_layouts.append(layout)

    # Read the DEF through the kit's layer map, pins with their labels
    # The map puts each pin's name on the metal's text purpose (datatype 25), where LVS looks for ports.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = layer_map
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = macro_layouts
    config.produce_pins = True
    config.produce_labels = True
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    print(f"def2gds: reading {args.def_file}")
    layout.read(args.def_file, options)

    # Check that every cell of a LEF has its drawn layout
    drawn = {cell.name for macro_layout in macro_layouts for cell in macro_layout.each_cell()}
    lef_cells = set()
    for path in args.lef:
        with open(path) as lef:
            lef_cells.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.each_child_cell()}
    undrawn = sorted((used & lef_cells) - drawn)
    if undrawn:
        print(f"def2gds: {len(undrawn)} cells have no layout: {' '.join(undrawn[:10])}")
        return 1

    # Write without time stamps, so that the same DEF streams to the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"def2gds: wrote {args.out} with top cell {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
