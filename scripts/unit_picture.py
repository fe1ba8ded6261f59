#!/usr/bin/env python3
# Placement picture by unit

import argparse
import re
import struct
import sys
import zlib

UNITS = [
    ("u_ring", (230, 25, 75)),
    ("u_ctrl", (255, 225, 25)),
    ("u_stream_in", (60, 180, 75)),
    ("u_resample", (90, 140, 255)),
    ("u_focus", (245, 130, 49)),
    ("u_mapupd", (180, 110, 255)),
    ("u_smooth", (66, 212, 244)),
    ("u_blend", (240, 50, 230)),
    ("u_stream_out", (191, 239, 69)),
]
TOP_LEVEL = "top level"
TOP_COLOR = (150, 150, 150)
PHYSICAL = re.compile(r"__(fill|tap|decap|diode)")
BACKGROUND = (16, 16, 16)
DIE_FILL = (34, 34, 34)
MACRO_FILL = (52, 52, 52)
PIN_COLOR = (255, 255, 255)
TEXT_COLOR = (230, 230, 230)

GLYPHS = {
    "a": ".....|.....|.###.|....#|.####|#...#|.####|.....|.....",
    "b": "#....|#....|#.##.|##..#|#...#|#...#|####.|.....|.....",
    "c": ".....|.....|.###.|#....|#....|#...#|.###.|.....|.....",
    "d": "....#|....#|.##.#|#..##|#...#|#...#|.####|.....|.....",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.|.....|.....",
    "f": "..##.|.#..#|.#...|###..|.#...|.#...|.#...|.....|.....",
    "g": ".....|.....|.####|#...#|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|#.##.|##..#|#...#|#...#|#...#|.....|.....",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.|.....|.....",
    "j": "...#.|.....|..##.|...#.|...#.|...#.|...#.|#..#.|.##..",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.|.....|.....",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.|.....|.....",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#...#|#...#|.....|.....",
    "n": ".....|.....|#.##.|##..#|#...#|#...#|#...#|.....|.....",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.|.....|.....",
    "p": ".....|.....|####.|#...#|#...#|#...#|####.|#....|#....",
    "q": ".....|.....|.####|#...#|#...#|#...#|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....|.....|.....",
    "s": ".....|.....|.####|#....|.###.|....#|####.|.....|.....",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.|.....|.....",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#|.....|.....",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..|.....|.....",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.|.....|.....",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#|.....|.....",
    "y": ".....|.....|#...#|#...#|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####|.....|.....",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.|.....|.....",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.|.....|.....",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####|.....|.....",
    "3": "#####|...#.|..#..|...#.|....#|#...#|.###.|.....|.....",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.|.....|.....",
    "5": "#####|#....|####.|....#|....#|#...#|.###.|.....|.....",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.|.....|.....",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...|.....|.....",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.|.....|.....",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..|.....|.....",
    " ": ".....|.....|.....|.....|.....|.....|.....|.....|.....",
    "_": ".....|.....|.....|.....|.....|.....|#####|.....|.....",
    ".": ".....|.....|.....|.....|.....|.##..|.##..|.....|.....",
    ",": ".....|.....|.....|.....|.....|.##..|.##..|..#..|.#...",
    ":": ".....|.##..|.##..|.....|.##..|.##..|.....|.....|.....",
    "-": ".....|.....|.....|.###.|.....|.....|.....|.....|.....",
    "%": "##...|##..#|...#.|..#..|.#...|#..##|...##|.....|.....",
    "/": ".....|....#|...#.|..#..|.#...|#....|.....|.....|.....",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.|.....|.....",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...|.....|.....",
}


class ParseError(Exception):
    pass


class Canvas:
    def __init__(self, width, height, color):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(color) * (width * height))

    def fill(self, x0, y0, x1, y1, color):
        x0, x1 = max(0, int(x0)), min(self.width, int(x1))
        y0, y1 = max(0, int(y0)), min(self.height, int(y1))
        if x1 <= x0 or y1 <= y0:
            return
        span = bytes(color) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(span)] = span

    def outline(self, x0, y0, x1, y1, color, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, color)
        self.fill(x0, y1 - thickness, x1, y1, color)
        self.fill(x0, y0, x0 + thickness, y1, color)
        self.fill(x1 - thickness, y0, x1, y1, color)

    def text(self, x, y, string, color, scale=2):
        for char in string.lower():
            rows = GLYPHS.get(char, GLYPHS[" "]).split("|")
            for row_index, row in enumerate(rows):
                for column, bit in enumerate(row):
                    if bit == "#":
                        px = x + column * scale
                        py = y + row_index * scale
                        self.fill(px, py, px + scale, py + scale, color)
            x += 6 * scale

    def save(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def text_width(string, scale=2):
    return len(string) * 6 * scale


def read_lef(path, masters):
    macro = None
    pin = None
    in_port = in_obs = in_properties = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if in_properties:
                in_properties = not (keyword == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
                continue
            if macro is None:
                if keyword == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif keyword == "MACRO":
                    macro = {"name": words[1], "class": "", "size": None, "origin": (0.0, 0.0), "pins": []}
                continue
            try:
                if pin is not None:
                    if keyword == "USE" and words[1] in ("POWER", "GROUND"):
                        pin["power"] = True
                    elif keyword == "PORT":
                        in_port = True
                    elif keyword == "END" and len(words) == 1 or words[:2] == ["END", ";"]:
                        in_port = False
                    elif keyword == "END" and words[1] == pin["name"]:
                        if not pin["power"]:
                            macro["pins"].append(pin)
                        pin = None
                    elif keyword == "RECT" and in_port:
                        pin["rects"].append(tuple(float(word) for word in words[1:5]))
                elif in_obs:
                    in_obs = keyword != "END"
                elif keyword == "CLASS":
                    macro["class"] = words[1]
                elif keyword == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif keyword == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif keyword == "PIN":
                    pin = {"name": words[1], "power": False, "rects": []}
                elif keyword == "OBS":
                    in_obs = True
                elif keyword == "END" and words[1] == macro["name"]:
                    if macro["size"] is None:
                        raise ParseError(f"{path}:{number}: macro {macro['name']} has no SIZE")
                    masters[macro["name"]] = macro
                    macro = None
            except (IndexError, ValueError) as error:
                raise ParseError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    if macro is not None:
        raise ParseError(f"{path}: macro {macro['name']} is not closed")


def def_statements(lines, path, first_number):
    tokens = []
    for number, line in enumerate(lines, first_number):
        for word in line.split():
            if word == ";":
                yield number, tokens
                tokens = []
            else:
                tokens.append(word)
        if tokens and tokens[0] == "END":
            yield number, tokens
            return
    raise ParseError(f"{path}: section from line {first_number} is not closed")


def point_after(tokens, index, path, number):
    if tokens[index + 1] != "(" or tokens[index + 4] != ")":
        raise ParseError(f"{path}:{number}: expected ( x y ) after {tokens[index]}")
    return int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]


def read_def(path):
    design = {"units": None, "die": None, "components": [], "pins": []}
    done = set()
    with open(path) as def_file:
        number = 0
        for line in def_file:
            number += 1
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(values) != 4:
                        raise ParseError(f"{path}:{number}: only a rectangular DIEAREA is read")
                    design["die"] = values
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    expected = int(words[1])
                    found = 0
                    for number, tokens in def_statements(def_file, path, number + 1):
                        if tokens[0] == "END":
                            break
                        if tokens[0] != "-":
                            raise ParseError(f"{path}:{number}: expected '-' to start a {section} statement")
                        found += 1
                        try:
                            if section == "COMPONENTS":
                                design["components"].append(read_component(tokens, path, number))
                            else:
                                design["pins"].extend(read_pin(tokens, path, number))
                        except (IndexError, ValueError):
                            raise ParseError(f"{path}:{number}: cannot read {section} statement '{' '.join(tokens[:12])}'")
                    if tokens[1:2] != [section]:
                        raise ParseError(f"{path}:{number}: {section} closed by '{' '.join(tokens)}'")
                    if found != expected:
                        raise ParseError(f"{path}: {section} declares {expected} statements, read {found}")
                    done.add(section)
                    if done == {"COMPONENTS", "PINS"}:
                        break
            except (IndexError, ValueError) as error:
                raise ParseError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    for key, name in (("units", "UNITS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise ParseError(f"{path}: no {name} statement")
    if "COMPONENTS" not in done:
        raise ParseError(f"{path}: no COMPONENTS section")
    return design


def read_component(tokens, path, number):
    component = {"name": tokens[1].replace("\\", ""), "master": tokens[2], "place": None}
    for index, token in enumerate(tokens):
        if token == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
            component["place"] = point_after(tokens, index + 1, path, number)
    return component


def read_pin(tokens, path, number):
    if "USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND"):
        return []
    return [point_after(tokens, index, path, number)[:2]
            for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]


def footprint(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def place_point(x, y, size, orient):
    width, height = size
    rotated = {
        "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
    }
    base = orient[-1]
    px, py = rotated[base]
    if orient.startswith("F"):
        px = footprint(size, base)[0] - px
    return px, py


def unit_of(name):
    parts = re.split(r"[./]", name, maxsplit=1)
    return parts[0] if len(parts) == 2 and parts[0] in dict(UNITS) else TOP_LEVEL


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF with its cells coloured by unit.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell or macro sizes, repeatable")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--scale", type=float, default=0.5, help="pixels a micron")
    parser.add_argument("--near", type=float, default=50.0, help="distance from a macro, in microns, for the neighbour count")
    args = parser.parse_args()

    try:
        masters = {}
        for path in args.lef:
            read_lef(path, masters)
            print(f"unit_picture: read {path}, {len(masters)} masters so far")
        design = read_def(args.def_path)
    except (OSError, ParseError) as error:
        print(f"unit_picture: FAIL {error}")
        return 1

    dbu = design["units"]
    die_x0, die_y0, die_x1, die_y1 = (value / dbu for value in design["die"])
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    print(f"unit_picture: read {args.def_path}, die {die_width:.2f} x {die_height:.2f} um, "
          f"{len(design['components'])} components, {len(design['pins'])} signal pin shapes")

    # Sort the components into macros, logic cells and physical cells
    missing = sorted({item["master"] for item in design["components"] if item["master"] not in masters})
    if missing:
        print(f"unit_picture: FAIL {len(missing)} masters are in no LEF: {' '.join(missing[:10])}")
        return 1
    unplaced = [item["name"] for item in design["components"] if item["place"] is None]
    if unplaced:
        print(f"unit_picture: FAIL {len(unplaced)} components are not placed, first {unplaced[0]}")
        return 1
    macros, cells = [], []
    physical = 0
    for item in design["components"]:
        master = masters[item["master"]]
        x, y, orient = item["place"]
        width, height = footprint(master["size"], orient)
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if master["class"] == "BLOCK":
            macros.append((item, master, box))
        elif PHYSICAL.search(item["master"]):
            physical += 1
        else:
            cells.append((unit_of(item["name"]), box))
    if not cells:
        print("unit_picture: FAIL no logic cells in the DEF")
        return 1

    # Count the cells of each unit
    names = [name for name, _ in UNITS] + [TOP_LEVEL]
    colors = dict(UNITS)
    colors[TOP_LEVEL] = TOP_COLOR
    counts = {name: 0 for name in names}
    for unit, _ in cells:
        counts[unit] += 1
    print(f"unit_picture: {len(cells)} logic cells drawn, {physical} fill, tap, decap and diode cells skipped, {len(macros)} macros")
    for name in names:
        print(f"unit_picture:   {name:<13} {counts[name]:>6} cells  {100.0 * counts[name] / len(cells):5.1f}%")
    stems = {}
    for item in design["components"]:
        if unit_of(item["name"]) == TOP_LEVEL and masters[item["master"]]["class"] != "BLOCK" \
                and not PHYSICAL.search(item["master"]):
            stem = re.sub(r"\d+", "", re.split(r"[./]", item["name"])[0]).strip("_") or "_n_"
            stems[stem] = stems.get(stem, 0) + 1
    largest = sorted(stems.items(), key=lambda pair: -pair[1])[:6]
    print("unit_picture:   top level by name: " + ", ".join(f"{stem} {count}" for stem, count in largest))

    # Count the units beside each macro
    macro_labels = []
    for item, master, box in sorted(macros, key=lambda entry: (-entry[2][1], entry[2][0])):
        parts = re.split(r"[./]", item["name"])
        short = parts[-2].removeprefix("u_") if len(parts) >= 2 else item["name"]
        owner = unit_of(item["name"])
        near = {}
        for unit, (x0, y0, x1, y1) in cells:
            if x1 > box[0] - args.near and x0 < box[2] + args.near and y1 > box[1] - args.near and y0 < box[3] + args.near:
                near[unit] = near.get(unit, 0) + 1
        total = sum(near.values()) or 1
        ranked = sorted(near.items(), key=lambda pair: -pair[1])[:3]
        print(f"unit_picture: within {args.near:g} um of {short} ({owner}): "
              + ", ".join(f"{unit} {100.0 * count / total:.0f}%" for unit, count in ranked))
        macro_labels.append((short, owner, item, master, box))

    # Lay out the die, north up, with the legend beside it
    scale = args.scale
    border = 20
    legend_width = 330
    die_pixels_x = int(round(die_width * scale))
    die_pixels_y = int(round(die_height * scale))
    canvas = Canvas(die_pixels_x + 3 * border + legend_width, max(die_pixels_y + 2 * border, 760), BACKGROUND)

    def to_pixels(x, y):
        return border + (x - die_x0) * scale, border + (die_y1 - y) * scale

    canvas.fill(border, border, border + die_pixels_x, border + die_pixels_y, DIE_FILL)

    # Draw the macros under the cells
    for short, owner, item, master, box in macro_labels:
        left, top = to_pixels(box[0], box[3])
        right, bottom = to_pixels(box[2], box[1])
        canvas.fill(left, top, right, bottom, MACRO_FILL)

    # Draw the cells, the largest units first so that the small ones stay visible
    order = [TOP_LEVEL] + sorted((name for name, _ in UNITS), key=lambda name: -counts[name])
    by_unit = {name: [] for name in names}
    for unit, box in cells:
        by_unit[unit].append(box)
    for name in order:
        color = colors[name]
        for x0, y0, x1, y1 in by_unit[name]:
            left, top = to_pixels(x0, y1)
            right, bottom = to_pixels(x1, y0)
            canvas.fill(left, top, max(right, left + 2), max(bottom, top + 2), color)

    # Outline the macros in their unit colour, mark their pins and label them
    for short, owner, item, master, box in macro_labels:
        left, top = to_pixels(box[0], box[3])
        right, bottom = to_pixels(box[2], box[1])
        canvas.outline(left, top, right, bottom, colors[owner], 3)
        x, y, orient = item["place"]
        for pin in master["pins"]:
            for rx0, ry0, rx1, ry1 in pin["rects"]:
                cx = (rx0 + rx1) / 2 + master["origin"][0]
                cy = (ry0 + ry1) / 2 + master["origin"][1]
                px, py = place_point(cx, cy, master["size"], orient)
                mx, my = to_pixels(x / dbu + px, y / dbu + py)
                canvas.fill(mx - 1, my - 1, mx + 1, my + 1, PIN_COLOR)
        cx, cy = (left + right) / 2, (top + bottom) / 2
        canvas.text(int(cx - text_width(short) / 2), int(cy - 14), short, TEXT_COLOR)
        canvas.text(int(cx - text_width(owner, 1) / 2), int(cy + 6), owner, colors[owner], 1)

    # Mark the signal pins on the die edge
    for px, py in design["pins"]:
        mx, my = to_pixels(px / dbu, py / dbu)
        canvas.fill(mx - 2, my - 2, mx + 2, my + 2, PIN_COLOR)
    canvas.outline(border - 1, border - 1, border + die_pixels_x + 1, border + die_pixels_y + 1, (200, 200, 200))

    # Write the legend
    x = die_pixels_x + 2 * border
    y = border
    canvas.text(x, y, "placement by unit", TEXT_COLOR)
    y += 24
    canvas.text(x, y, args.def_path[-50:], TEXT_COLOR, 1)
    y += 14
    canvas.text(x, y, f"die {die_width:.2f} x {die_height:.2f} um, north up", TEXT_COLOR, 1)
    y += 14
    canvas.text(x, y, f"shares of {len(cells)} logic cells, {len(macros)} macros", TEXT_COLOR, 1)
    y += 14
    canvas.text(x, y, "fill, tap, decap and diode cells not drawn", TEXT_COLOR, 1)
    y += 26
    for name in names:
        canvas.fill(x, y, x + 18, y + 14, colors[name])
        canvas.text(x + 26, y, name, TEXT_COLOR)
        share = f"{counts[name]} {100.0 * counts[name] / len(cells):.1f}%"
        canvas.text(x + legend_width - text_width(share, 1) - 4, y + 4, share, TEXT_COLOR, 1)
        y += 24
    y += 10
    canvas.outline(x, y, x + 18, y + 14, TEXT_COLOR, 3)
    canvas.text(x + 26, y, "macro, unit colour", TEXT_COLOR)
    y += 24
    canvas.fill(x + 7, y + 5, x + 11, y + 9, PIN_COLOR)
    canvas.text(x + 26, y, "pin", TEXT_COLOR)

    canvas.save(args.out)
    print(f"unit_picture: wrote {args.out}, {canvas.width} x {canvas.height} px at {scale:g} px a micron")
    return 0


if __name__ == "__main__":
    sys.exit(main())
