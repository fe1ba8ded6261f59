#!/usr/bin/env python3
"""Updated kit from the installed one"""
import argparse
import os
import re
import sys

CORNERS = ["ss_100C_1v60", "ff_n40C_1v95", "tt_025C_1v80"]
RULES = ["max", "min", "nom"]

# Banned cells of the late release
BANNED = re.compile(r"^sky130_fd_sc_hd__((xor3|xnor3|mux4)_\d+|(nand4|nor4|and4|or4)(b|bb)?_1)$")

# Wire capacitance factors by layer
FACTORS = {"met1": 1.10, "met2": 1.10, "met3": 1.10, "met4": 1.06, "met5": 1.06}

# Metal numbers of the extraction rules, li1 being 1
RULE_LAYERS = {2: "met1", 3: "met2", 4: "met3", 5: "met4", 6: "met5"}


def fail(message):
    print(f"derive_kit: {message}", file=sys.stderr)
    sys.exit(1)


def cell_blocks(text):
    """Yield (name, start, end) of each top-level cell group of a Liberty file"""
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text, re.M):
        depth = 0
        position = match.end() - 1
        while True:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if closing < 0:
                fail(f"unclosed cell {match.group(1)}")
            if 0 <= opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
                if depth == 0:
                    break
        line_start = text.rfind("\n", 0, match.start()) + 1
        yield match.group(1), line_start, position


def derive_liberty(source, target):
    with open(source) as handle:
        text = handle.read()
    kept = []
    removed = []
    last = 0
    for name, start, end in cell_blocks(text):
        if BANNED.match(name):
            kept.append(text[last:start])
            removed.append(name)
            last = end
            if text[last:last + 1] == "\n":
                last += 1
    kept.append(text[last:])
    if not removed:
        fail(f"no banned cell found in {source}")
    with open(target, "w") as handle:
        handle.write("".join(kept))
    return removed


def derive_tech_lef(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    layer = None
    changed = {}
    for number, line in enumerate(lines):
        start = re.match(r"^LAYER (\S+)", line)
        if start:
            layer = start.group(1)
        elif re.match(r"^END (\S+)", line):
            layer = None
        if layer in FACTORS:
            value = re.match(r"^(\s*(EDGECAPACITANCE|CAPACITANCE CPERSQDIST)\s+)([0-9.Ee+-]+)(\s*;.*)$", line)
            if value:
                scaled = float(value.group(3)) * FACTORS[layer]
                lines[number] = f"{value.group(1)}{scaled:.6E}{value.group(4)}\n"
                changed[layer] = changed.get(layer, 0) + 1
    if sorted(changed) != sorted(FACTORS) or set(changed.values()) != {2}:
        fail(f"{source}: expected two capacitance values on each of {', '.join(FACTORS)}, found {changed}")
    with open(target, "w") as handle:
        handle.writelines(lines)


def derive_rules(source, target):
    """Scale the coupling and fringe columns of every capacitance table on the updated layers"""
    with open(source) as handle:
        lines = handle.readlines()
    metal = None
    kind = None
    in_table = False
    scaled_rows = {}
    for number, line in enumerate(lines):
        header = re.match(r"^Metal (\d+) (\S+)", line)
        if header:
            metal = int(header.group(1))
            kind = header.group(2)
            continue
        if line.startswith("DIST count"):
            in_table = True
            continue
        if line.startswith("END DIST"):
            in_table = False
            continue
        if not in_table or metal not in RULE_LAYERS or kind == "RESOVER":
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"{source}:{number + 1}: unparsed table row: {line.strip()}")
        factor = FACTORS[RULE_LAYERS[metal]]
        distance, coupling, fringe, resistance = fields
        lines[number] = f"{distance} {float(coupling) * factor:.6g} {float(fringe) * factor:.6g} {resistance}\n"
        scaled_rows[metal] = scaled_rows.get(metal, 0) + 1
    if sorted(scaled_rows) != sorted(RULE_LAYERS):
        fail(f"{source}: capacitance tables found for metals {sorted(scaled_rows)}, expected {sorted(RULE_LAYERS)}")
    with open(target, "w") as handle:
        handle.writelines(lines)
    return scaled_rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    args = parser.parse_args()
    kit = os.path.join(os.environ["PDK_ROOT"], os.environ.get("PDK", "sky130A"))
    cells = os.path.join(kit, "libs.ref", "sky130_fd_sc_hd")
    os.makedirs(args.out_dir, exist_ok=True)

    # Remove the banned cells from each corner's Liberty
    for corner in CORNERS:
        name = f"sky130_fd_sc_hd__{corner}.lib"
        removed = derive_liberty(os.path.join(cells, "lib", name), os.path.join(args.out_dir, name))
        print(f"derive_kit: {name}: removed {len(removed)} banned cells")
    with open(os.path.join(args.out_dir, "banned.txt"), "w") as handle:
        handle.write("\n".join(removed) + "\n")

    # Raise the wire capacitance in the technology LEF
    lef = "sky130_fd_sc_hd__nom.tlef"
    derive_tech_lef(os.path.join(cells, "techlef", lef), os.path.join(args.out_dir, lef))
    print(f"derive_kit: {lef}: capacitance raised on {', '.join(f'{layer} x{factor}' for layer, factor in FACTORS.items())}")

    # Raise it in each corner's extraction rules
    for rule in RULES:
        name = f"rules.openrcx.sky130A.{rule}.calibre"
        rows = derive_rules(os.path.join(kit, "libs.tech", "openlane", name), os.path.join(args.out_dir, name))
        print(f"derive_kit: {name}: scaled {sum(rows.values())} table rows on metals {sorted(rows)}")


if __name__ == "__main__":
    main()
