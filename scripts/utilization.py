#!/usr/bin/env python3
"""Utilization by stage"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan


def main():
    parser = argparse.ArgumentParser(description="Print the cell area over the placeable core of each layout stage")
    parser.add_argument("defs", nargs="+", help="DEF files of the stages, in flow order")
    parser.add_argument("--max", type=float, help="highest utilization allowed at the last stage, in percent")
    args = parser.parse_args()

    # Read the cell sizes as the floorplan check does
    settings = floorplan.read_settings()
    sram = settings["sram_master"]
    lefs = settings["cell_lefs"].split() + [os.path.join(settings["pdk_dir"], "libs.ref", "sky130_sram_macros", "lef", sram + ".lef")]
    sizes = floorplan.read_sizes(lefs)
    halo = float(settings["macro_halo"])

    # Measure each stage, fill and decap cells left out
    last = None
    for path in args.defs:
        if not os.path.exists(path):
            print(f"utilization: missing {path}")
            return 1
        design = floorplan.read_def(path)
        macros = floorplan.macro_boxes(design, sizes, sram)
        core = floorplan.core_box(design)
        free = floorplan.placeable(core, macros, halo)
        area = floorplan.cell_area(design, sizes, sram)
        unknown = sorted({entry[0] for entry in design["components"].values() if entry[0] not in sizes and entry[0] != sram})
        if unknown:
            print(f"utilization: {path} holds cells of no known size: {' '.join(unknown[:5])}")
            return 1
        last = 100 * area / free
        print(f"utilization: {os.path.basename(path):<16} {area:>12,.0f} um2 of {free:>12,.0f} um2   {last:5.1f}%", flush=True)

    # Hold the last stage to the bound
    if args.max is not None and last > args.max:
        print(f"utilization: FAIL {last:.1f}% at the last stage, over {args.max:.1f}%")
        return 1
    if args.max is not None:
        print(f"utilization: the last stage is within {args.max:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
