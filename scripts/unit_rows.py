#!/usr/bin/env python3
# Unit cells by macro row

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import PHYSICAL, TOP_LEVEL, UNITS, ParseError, read_lef, unit_of

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
ROW_COUNT = 7
OUTSIDE = "outside the units"
REGIONS = ["north end"] + [f"row {row}" for row in range(1, ROW_COUNT + 1)] + ["south end"]
LOCATIONS = ("PLACED", "FIXED", "COVER")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
MIN_SHARE = 5.0


class InputError(Exception):
    pass


def def_statements(handle, path, number):
    tokens = []
    start = number + 1
    for number, line in enumerate(handle, number + 1):
        words = line.split()
        if not tokens and words[:1] == ["END"]:
            yield number, words
            return
        if not tokens:
            start = number
        for word in words:
            if word.endswith(";"):
                if word != ";":
                    tokens.append(word[:-1])
                yield start, tokens
                tokens = []
                start = number + 1
            else:
                tokens.append(word)
    raise InputError(f"{path}: the COMPONENTS section is not closed")


def read_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError("no '- name master'")
    location = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 == len(tokens):
            raise ValueError(f"'{tokens[index]}' where '+ keyword' belongs")
        keyword = tokens[index + 1]
        if keyword in LOCATIONS:
            point = tokens[index + 2:index + 7]
            if location is not None:
                raise ValueError("two locations")
            if len(point) != 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS:
                raise ValueError(f"{keyword} not followed by ( x y ) and an orientation")
            location = (int(point[1]), int(point[2]), point[4])
            index += 7
        else:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    return tokens[1].replace("\\", ""), tokens[2], location


def read_def(path):
    design = {"units": None, "die": None, "components": None}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot open {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]

            # Read the units and the die box
            if keyword == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit() or int(words[3]) == 0:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                design["units"] = int(words[3])
            elif keyword == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2 or not line.rstrip().endswith(";"):
                    raise InputError(f"{path}:{number}: only a rectangular DIEAREA on one line is read, not '{line.strip()}'")
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                design["die"] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

            # Read the components and stop there
            elif keyword == "COMPONENTS":
                if len(words) < 2 or not words[1].isdigit():
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                expected = int(words[1])
                components = []
                for start, tokens in def_statements(handle, path, number):
                    if tokens[0] == "END":
                        if tokens[1:2] != ["COMPONENTS"]:
                            raise InputError(f"{path}:{start}: COMPONENTS closed by '{' '.join(tokens)}'")
                        break
                    try:
                        components.append(read_component(tokens))
                    except ValueError as error:
                        raise InputError(f"{path}:{start}: cannot read component '{' '.join(tokens)[:120]}' ({error})")
                if len(components) != expected:
                    raise InputError(f"{path}: COMPONENTS declares {expected} components, {len(components)} read")
                design["components"] = components
                break

    # Require the units, the die and every component, each once
    for key, statement in (("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA"), ("components", "COMPONENTS")):
        if design[key] is None:
            raise InputError(f"{path}: no {statement} statement before the end of COMPONENTS")
    names = set()
    for name, _, _ in design["components"]:
        if name in names:
            raise InputError(f"{path}: component {name} is given twice")
        names.add(name)
    return design


def macro_name(instance):
    parts = re.split(r"[./]", instance)
    return parts[-2].removeprefix("u_") if len(parts) >= 2 else instance


def find_rows(design, size, path):
    dbu = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    # Box each SRAM in database units
    boxes = []
    for name, master, location in design["components"]:
        if master != SRAM:
            continue
        if location is None:
            raise InputError(f"{path}: SRAM {name} is not placed")
        x, y, orient = location
        width, height = (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        if box[0] < die_x0 or box[1] < die_y0 or box[2] > die_x1 or box[3] > die_y1:
            raise InputError(f"{path}: SRAM {name} at ({x / dbu:.3f}, {y / dbu:.3f}) um reaches outside the die")
        boxes.append((name, box))
    if len(boxes) != 2 * ROW_COUNT:
        raise InputError(f"{path}: {len(boxes)} SRAMs ({SRAM}), the floorplan has {2 * ROW_COUNT}")

    # Split them into a west and an east column
    boxes.sort(key=lambda entry: entry[1][0])
    west, east = boxes[:ROW_COUNT], boxes[ROW_COUNT:]
    west_edge = max(box[2] for _, box in west)
    east_edge = min(box[0] for _, box in east)
    if west_edge > east_edge:
        raise InputError(f"{path}: the SRAMs do not stand in two columns of {ROW_COUNT} "
                         f"(west column reaches x {west_edge / dbu:.3f} um, east column starts at {east_edge / dbu:.3f} um)")
    for side, column in (("west", west), ("east", east)):
        if max(box[0] for _, box in column) >= min(box[2] for _, box in column):
            raise InputError(f"{path}: the {side} SRAMs share no x, so they are not a column")
        column.sort(key=lambda entry: -entry[1][3])

    # Pair them into rows, north first
    rows = []
    for row, ((west_name, west_box), (east_name, east_box)) in enumerate(zip(west, east), 1):
        if west_box[1] >= east_box[3] or east_box[1] >= west_box[3]:
            raise InputError(f"{path}: row {row} of the columns does not line up ({west_name} and {east_name} share no y)")
        rows.append({"west": macro_name(west_name), "east": macro_name(east_name),
                     "top": max(west_box[3], east_box[3]), "bottom": min(west_box[1], east_box[1])})
    for row, (upper, lower) in enumerate(zip(rows, rows[1:]), 1):
        if upper["bottom"] < lower["top"]:
            raise InputError(f"{path}: the SRAMs of rows {row} and {row + 1} overlap in y")

    # Split each channel in its middle
    rows[0]["high"] = rows[0]["top"]
    rows[-1]["low"] = rows[-1]["bottom"]
    for upper, lower in zip(rows, rows[1:]):
        middle = (upper["bottom"] + lower["top"]) / 2
        upper["low"] = lower["high"] = middle
    return rows


def region_of(y, rows):
    if y >= rows[0]["high"]:
        return 0
    for index, row in enumerate(rows, 1):
        if y >= row["low"]:
            return index
    return len(rows) + 1


def count_cells(design, rows, path):
    dbu = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    names = [name for name, _ in UNITS] + [OUTSIDE]
    counts = {name: [0] * len(REGIONS) for name in names}
    skipped = 0
    for name, master, location in design["components"]:
        if master == SRAM:
            continue
        if location is not None:
            x, y, _ = location
            if not (die_x0 <= x < die_x1 and die_y0 <= y < die_y1):
                raise InputError(f"{path}: {name} ({master}) at ({x / dbu:.3f}, {y / dbu:.3f}) um lies outside the die")
        if PHYSICAL.search(master):
            skipped += 1
            continue
        if location is None:
            raise InputError(f"{path}: logic cell {name} ({master}) is not placed")
        unit = unit_of(name)
        counts[OUTSIDE if unit == TOP_LEVEL else unit][region_of(location[1], rows)] += 1
    return names, counts, skipped


def most_in(cells):
    return REGIONS[cells.index(max(cells))] if sum(cells) else "-"


def text_table(def_path, design, rows, names, counts, skipped):
    dbu = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    logic = sum(sum(cells) for cells in counts.values())
    lines = [
        "Logic cells by macro row",
        "",
        f"DEF    {def_path}",
        f"Die    {(die_x1 - die_x0) / dbu:.2f} x {(die_y1 - die_y0) / dbu:.2f} um",
        f"Cells  {logic} logic cells counted, {skipped} fill, tap, decap and diode cells and {2 * ROW_COUNT} SRAMs left out",
        "A cell counts in the region that holds the y of its origin. The row bands meet in the middle of each channel.",
        "",
        f"{'region':<11} {'y from (um)':>11} {'y to (um)':>11}   {'west':<10} east",
        f"{'north end':<11} {rows[0]['high'] / dbu:>11.2f} {die_y1 / dbu:>11.2f}",
    ]
    for index, row in enumerate(rows, 1):
        lines.append(f"{'row ' + str(index):<11} {row['low'] / dbu:>11.2f} {row['high'] / dbu:>11.2f}   {row['west']:<10} {row['east']}")
    lines.append(f"{'south end':<11} {die_y0 / dbu:>11.2f} {rows[-1]['low'] / dbu:>11.2f}")

    # Write the counts, then the shares of each unit
    header = f"{'unit':<17}" + "".join(f"{region.replace(' end', ''):>7}" for region in REGIONS)
    total_cells = [sum(counts[name][index] for name in names) for index in range(len(REGIONS))]
    lines += ["", "Cells by region", "", header + f"{'total':>8}  most in"]
    for name in names:
        cells = counts[name]
        lines.append(f"{name:<17}" + "".join(f"{value:>7}" for value in cells) + f"{sum(cells):>8}  {most_in(cells)}")
    lines.append(f"{'all logic cells':<17}" + "".join(f"{value:>7}" for value in total_cells) + f"{logic:>8}")
    lines += ["", "Share of each unit's cells by region (%)", "", header]
    for name in names:
        cells = counts[name]
        total = sum(cells)
        lines.append(f"{name:<17}" + "".join(f"{100 * value / total:>7.1f}" if value else f"{'-':>7}" for value in cells))
    return "\n".join(lines) + "\n"


def wrap_items(items, width):
    lines = [items[0]]
    for item in items[1:]:
        if len(lines[-1]) + len(item) + 2 < width:
            lines[-1] += ", " + item
        else:
            lines[-1] += ","
            lines.append(item)
    return lines


def rst_table(names, counts):
    entries = []
    for name in names:
        cells = counts[name]
        total = sum(cells)
        shares = sorted(((100 * value / total, index) for index, value in enumerate(cells) if total and 100 * value / total >= MIN_SHARE),
                        key=lambda pair: (-pair[0], pair[1]))
        items = [f"{REGIONS[index]} ({share:.0f}%)" for share, index in shares] or ["-"]
        label = name if name == OUTSIDE else f"``{name}``"
        entries.append((label, str(total), most_in(cells), wrap_items(items, 44)))

    # Size the columns and wrap the last one onto continuation lines
    heads = ("Unit", "Cells", "Most in", f"Regions with {MIN_SHARE:.0f}% or more of its cells")
    widths = [max([len(heads[column])] + [len(entry[column]) for entry in entries]) for column in range(3)]
    widths.append(max([len(heads[3])] + [len(line) for entry in entries for line in entry[3]]))
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(f"{value:<{width}}" for value, width in zip(values, widths)).rstrip()

    lines = [rule, line(heads), rule]
    for label, total, region, wrapped in entries:
        lines.append(line((label, total, region, wrapped[0])))
        lines += [line(("", "", "", more)) for more in wrapped[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Count each unit's placed logic cells by SRAM row")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--lef", required=True, help=f"LEF that holds the size of {SRAM}")
    parser.add_argument("--out", required=True, help="text table to write")
    parser.add_argument("--rst", help="RST table to write as well")
    args = parser.parse_args()

    try:
        # Read the SRAM size and the placement
        masters = {}
        try:
            read_lef(args.lef, masters)
        except OSError as error:
            raise InputError(f"cannot open {args.lef}: {error.strerror}")
        except ParseError as error:
            raise InputError(str(error))
        if SRAM not in masters:
            raise InputError(f"{args.lef}: no macro {SRAM}")
        size = masters[SRAM]["size"]
        print(f"unit_rows: {SRAM} is {size[0]:.2f} x {size[1]:.2f} um in {args.lef}", flush=True)
        design = read_def(args.def_path)
        print(f"unit_rows: read {len(design['components'])} components from {args.def_path}", flush=True)

        # Find the rows, then count the cells
        rows = find_rows(design, size, args.def_path)
        for index, row in enumerate(rows, 1):
            print(f"unit_rows: row {index} {row['west']} (west) {row['east']} (east), "
                  f"band from y {row['low'] / design['units']:.2f} to {row['high'] / design['units']:.2f} um")
        names, counts, skipped = count_cells(design, rows, args.def_path)
    except InputError as error:
        print(f"unit_rows: FAIL {error}")
        return 1

    # Write the tables
    table = text_table(args.def_path, design, rows, names, counts, skipped)
    print(table, end="")
    with open(args.out, "w") as out:
        out.write(table)
    print(f"unit_rows: wrote {args.out}")
    if args.rst:
        with open(args.rst, "w") as out:
            out.write(rst_table(names, counts))
        print(f"unit_rows: wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
