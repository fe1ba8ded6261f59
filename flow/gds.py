#!/usr/bin/env python3
"""Layout stream merge"""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed DEF with the cells' own layouts in place of their abstracts
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2
    config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Fail on any placed cell that came without a layout
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty()})
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {empty[0]}")

    # Copy the pin shapes to the drawing datatype of each metal.
    # The block's wires at the next level only join pins drawn there.
    copied = 0
    for layer_number in range(67, 73):
        source = layout.find_layer(layer_number, 16)
        if source is None:
            continue
        target = layout.layer(layer_number, 20)
        region = db.Region(top.shapes(source))
        copied += region.count()
        top.shapes(target).insert(region)
    print(f"gds: copied {copied} pin shapes to the drawing layers")
    if copied == 0:
        sys.exit("gds: the top cell has no pin shapes")

    # Keep the top and every cell below it
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.out)
    print(f"gds: wrote {args.out} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
