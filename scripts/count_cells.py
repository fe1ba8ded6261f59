#!/usr/bin/env python3
"""Cell counts of fse_top"""

import argparse
import re
import sys

UNITS = [
    "u_ring",
    "u_ctrl",
    "u_stream_in",
    "u_resample",
    "u_focus",
    "u_mapupd",
    "u_smooth",
    "u_blend",
    "u_stream_out",
]

CELL_LIBRARY = re.compile(r"^sky130_(fd|ef)_sc_hd__")
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode|fakediode)_")
FLOP = re.compile(r"__(df|edf|sdf|sedf)[a-z]*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")

# The late kit release bans these families at every drive, and the four-input gates at drive 1
BANNED = re.compile(
    r"^sky130_fd_sc_hd__((xor3|xnor3|mux4)_\d+|(nand4|nor4|and4|or4)(b|bb)?_1)$"
)

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg",
    "assign", "supply0", "supply1", "tri", "parameter", "localparam",
}


def verilog_instances(path, top):
    """Yield (name, master) for every instance of the top module of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, flags=re.S)
    bodies = {name: body for name, body in modules}
    if top not in bodies:
        raise ValueError(f"{path} holds no module {top}")
    if len(bodies) > 1:
        raise ValueError(f"{path} is not flat: it holds {len(bodies)} modules")
    statements = bodies[top].split(";")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
    for statement in statements:
        match = instance.match(statement)
        if match and match.group(1) not in VERILOG_KEYWORDS:
            yield match.group(2).lstrip("\\"), match.group(1)


def def_instances(path):
    """Yield (name, master) for every component of a DEF."""
    inside = False
    pending = ""
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return
            if not inside:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            fields = pending.split()
            pending = ""
            if len(fields) >= 3 and fields[0] == "-":
                yield fields[1].replace("\\", ""), fields[2]
    raise ValueError(f"{path} has no COMPONENTS section")


def unit_of(name):
    first = re.split(r"[./]", name, maxsplit=1)[0]
    return first if first in UNITS else "top"


def count(instances):
    rows = {unit: {"cells": 0, "flops": 0, "clock_gates": 0, "banned": 0} for unit in UNITS + ["top"]}
    totals = {"cells": 0, "flops": 0, "clock_gates": 0, "banned": 0, "macros": 0, "physical": 0}
    banned_masters = {}
    for name, master in instances:
        if not CELL_LIBRARY.match(master):
            totals["macros"] += 1
            continue
        if PHYSICAL.search(master):
            totals["physical"] += 1
            continue
        row = rows[unit_of(name)]
        kinds = ["cells"]
        if FLOP.search(master):
            kinds.append("flops")
        if CLOCK_GATE.search(master):
            kinds.append("clock_gates")
        if BANNED.match(master):
            kinds.append("banned")
            banned_masters[master] = banned_masters.get(master, 0) + 1
        for kind in kinds:
            row[kind] += 1
            totals[kind] += 1
    return rows, totals, banned_masters


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist or a placed DEF.")
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--top", default="fse_top")
    parser.add_argument("--freeze", action="store_true", help="fail when banned cells exceed the limit")
    parser.add_argument("--limit", type=float, default=2.0, help="banned share in percent (default 2.0)")
    arguments = parser.parse_args()

    print(f"Reading {arguments.design}", flush=True)
    try:
        if arguments.design.endswith(".def"):
            instances = list(def_instances(arguments.design))
        else:
            instances = list(verilog_instances(arguments.design, arguments.top))
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2
    rows, totals, banned_masters = count(instances)
    if totals["cells"] == 0:
        print("ERROR: no standard cells found", file=sys.stderr)
        return 2

    # Print the table by unit
    print(f"{'unit':<14}{'cells':>9}{'flops':>9}{'gates':>7}{'banned':>8}")
    for unit, row in rows.items():
        print(f"{unit:<14}{row['cells']:>9}{row['flops']:>9}{row['clock_gates']:>7}{row['banned']:>8}")
    print(f"{'total':<14}{totals['cells']:>9}{totals['flops']:>9}{totals['clock_gates']:>7}{totals['banned']:>8}")
    print(f"macros {totals['macros']}, physical-only cells {totals['physical']} (not counted above)")
    for master, number in sorted(banned_masters.items(), key=lambda item: -item[1]):
        print(f"  banned {master} {number}")

    share = 100.0 * totals["banned"] / totals["cells"]
    print(f"banned share {share:.2f}% of {totals['cells']} cells (limit {arguments.limit:.2f}%)")
    if arguments.freeze and share > arguments.limit:
        print(f"FAIL: banned share {share:.2f}% is above {arguments.limit:.2f}%")
        return 1
    if arguments.freeze:
        print("PASS: banned share within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
