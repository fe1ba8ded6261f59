#!/usr/bin/env python3
"""Hand-off view check"""
import argparse
import fnmatch
import hashlib
import os
import re
import struct
import sys

from resolve_sdc import NUMBER, ResolveError, resolve

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# Corners from slow to fast, with their temperature and supply
CORNERS = {
    "ss_100C_1v60": (100.0, 1.60),
    "tt_025C_1v80": (25.0, 1.80),
    "ff_n40C_1v95": (-40.0, 1.95),
}
MODES = ("func", "shift")
# Period of clk and bound of the crossings and resets where no grade gives one
DEFAULT_PERIOD = "9.09"
# The functional mode holds scan_en and scan_mode low, which leaves these ports without arcs in its models.
# The shift mode holds scan_mode high alone.
QUIET_PORTS = {"func": ("scan_en", "scan_mode", "scan_out[*]"), "shift": ("scan_mode",)}
# The functional mode drops the hold checks of both resets, so their models carry setup checks alone.
SETUP_ONLY_PORTS = {"func": ("rst_n", "ring_rst_n"), "shift": ()}
# Scan ports that the shift mode times, so that its models must give them arcs
SCAN_PORTS = ("scan_en", "scan_in[*]", "scan_out[*]")
# Options of set_max_delay that take a value, and those that don't
DELAY_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-rise_to", "-fall_from", "-fall_to", "-rise_through",
                 "-fall_through", "-comment"}
DELAY_FLAGS = {"-rise", "-fall", "-ignore_clock_latency", "-reset_path"}
SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
EDGE_TYPES = {"rising_edge", "falling_edge"}
LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}
failures = []


class ParseError(Exception):
    pass


def check(name, passed, detail):
    print(f"handoff: {name:<38} {'ok  ' if passed else 'FAIL'} {detail}")
    if not passed:
        failures.append(name)


def listing(names, limit=6):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            total.update(block)
    return total.hexdigest()


# Netlist ports
def read_netlist_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^\s*module\s+\\?{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise ParseError(f"no module {top}")
    ports = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                              module.group(1), re.M)
    for direction, left, right, names in declarations:
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if left:
                low, high = sorted((int(left), int(right)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ParseError(f"module {top} declares no ports")
    return ports


# Die and supply pins
def read_def(path):
    units = None
    die = None
    supplies = {}
    in_pins = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                entry += line
                if line.rstrip().endswith(";"):
                    name = re.search(r"^\s*-\s+(\S+)", entry)
                    use = re.search(r"\+\s*USE\s+(POWER|GROUND)", entry)
                    if name and use:
                        supplies[name.group(1)] = use.group(1)
                    entry = ""
    if units is None or die is None:
        raise ParseError("no UNITS or DIEAREA")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, supplies


def read_lef(path):
    with open(path) as handle:
        words = re.sub(r"#[^\n]*", " ", handle.read()).replace(";", " ; ").split()
    macros = {}
    macro = None
    pin = None
    for index, word in enumerate(words):
        following = words[index + 1] if index + 1 < len(words) else None
        if macro is None:
            if word == "MACRO" and following:
                macro = {"name": following, "size": None, "pins": {}}
                macros[following] = macro
        elif pin is not None:
            if word == "END" and following == pin["name"]:
                pin = None
            elif word == "DIRECTION":
                pin["direction"] = following
            elif word == "USE":
                pin["use"] = following
        elif word == "PIN" and following:
            pin = {"name": following, "direction": None, "use": "SIGNAL"}
            macro["pins"][following] = pin
        elif word == "SIZE":
            if index + 3 >= len(words) or words[index + 2] != "BY":
                raise ParseError(f"unreadable SIZE in {macro['name']}")
            macro["size"] = (float(words[index + 1]), float(words[index + 3]))
        elif word == "END" and following == macro["name"]:
            macro = None
    if macro is not None or pin is not None:
        raise ParseError("file ends inside a MACRO or a PIN")
    return macros


def read_gds_names(path, top):
    with open(path, "rb") as handle:
        data = handle.read()
    if len(data) < 6 or struct.unpack_from(">HH", data, 0) != (6, 0x0002):
        raise ParseError("no HEADER record, so not a GDSII stream")
    name = top.encode()
    if len(name) % 2:
        name += b"\0"
    record = struct.pack(">HH", 4 + len(name), 0x0606) + name
    # Look for ENDLIB ahead of the zero bytes that pad a stream to whole blocks
    end = data.rfind(struct.pack(">HH", 4, 0x0400))
    ended = end >= 0 and not data[end + 4:].strip(b"\0")
    return data.find(record) >= 0, ended


# Timing models
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"\\]+', re.S)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"line {line}: unexpected {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, position))
        position = match.end()
    return tokens


def parse_liberty(text):
    tokens = tokenize(text)

    def fail(index, message):
        position = tokens[index][1] if index < len(tokens) else len(text)
        raise ParseError(f"line {text.count(chr(10), 0, position) + 1}: {message}")

    def word(index):
        if index >= len(tokens):
            fail(index, "file ends early")
        return tokens[index][0]

    def body(index):
        group = {"attrs": {}, "groups": []}
        while word(index) != "}":
            name = word(index)
            if name in "{}():;,":
                fail(index, f"unexpected {name!r}")
            index += 1
            if word(index) == ":":
                index += 1
                values = []
                while word(index) != ";":
                    values.append(word(index).strip('"'))
                    index += 1
                group["attrs"].setdefault(name, []).append(" ".join(values))
                index += 1
            elif word(index) == "(":
                index += 1
                args = []
                while word(index) != ")":
                    if word(index) != ",":
                        args.append(word(index).strip('"'))
                    index += 1
                index += 1
                if index < len(tokens) and word(index) == "{":
                    child, index = body(index + 1)
                    child.update(type=name, args=args)
                    group["groups"].append(child)
                    index += 1
                else:
                    group["attrs"].setdefault(name, []).append(args)
                    if index < len(tokens) and word(index) == ";":
                        index += 1
            else:
                fail(index, f"{name} is followed by {word(index)!r}")
        return group, index

    # Read the file as the body of an outer group, closed by one added brace
    if not tokens:
        raise ParseError("empty file")
    tokens.append(("}", len(text)))
    outer, index = body(0)
    if index != len(tokens) - 1:
        fail(index, "text after the library group")
    libraries = [child for child in outer["groups"] if child["type"] == "library"]
    if len(libraries) != 1 or outer["attrs"]:
        raise ParseError(f"{len(libraries)} library groups and {len(outer['attrs'])} attributes outside them")
    return libraries[0]


def first(group, name, default=None):
    values = group["attrs"].get(name)
    return values[0] if values else default


def liberty_pins(cell):
    pins = {}

    def add(pin, inherited_direction, inherited_timing):
        timing = inherited_timing + [child for child in pin["groups"] if child["type"] == "timing"]
        for name in pin["args"]:
            pins[name] = {
                "direction": first(pin, "direction", inherited_direction),
                "clock": first(pin, "clock", "false") == "true",
                "timing": timing,
            }

    for group in cell["groups"]:
        if group["type"] == "pin":
            add(group, None, [])
        elif group["type"] in ("bus", "bundle"):
            direction = first(group, "direction")
            timing = [child for child in group["groups"] if child["type"] == "timing"]
            members = [child for child in group["groups"] if child["type"] == "pin"]
            if not members:
                raise ParseError(f"bus {group['args'][0]} lists no bit pins")
            for member in members:
                add(member, direction, timing)
    return pins


def arcs(pin):
    found = []
    for timing in pin["timing"]:
        kind = first(timing, "timing_type", "combinational")
        related = first(timing, "related_pin", "").split()
        delays = []
        for table in timing["groups"]:
            if table["type"] in ("cell_rise", "cell_fall"):
                for row in table["attrs"].get("values", []):
                    for text in row:
                        delays += [float(value) for value in text.split(",") if value.strip()]
        found.append((kind, related, delays))
    return found


def model_name(top, mode, corner):
    return f"{top}_{corner}" if mode == "func" else f"{top}_{mode}_{corner}"


def check_liberty(path, corner, mode, top, ports, clocks):
    with open(path) as handle:
        library = parse_liberty(handle.read())
    label = f"{corner} liberty" if mode == "func" else f"{corner} {mode} liberty"
    expected = model_name(top, mode, corner)
    check(f"{label} library", library["args"] == [expected],
          f"library {', '.join(library['args']) or 'unnamed'} for {expected}")
    temperature, voltage = CORNERS[corner]
    nominal = (float(first(library, "nom_temperature", "nan")), float(first(library, "nom_voltage", "nan")))
    check(f"{label} conditions", nominal == (temperature, voltage),
          f"{nominal[0]:g} C and {nominal[1]:g} V for {temperature:g} C and {voltage:g} V")
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    names = [name for cell in cells for name in cell["args"]]
    check(f"{label} cell", names == [top], f"cells {', '.join(names) or 'none'}")
    if top not in names:
        return None
    pins = liberty_pins(next(cell for cell in cells if top in cell["args"]))

    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    check(f"{label} pins", not missing and not extra,
          f"{len(pins)} pins for {len(ports)} ports" + (f", missing {listing(missing)}" if missing else "")
          + (f", extra {listing(extra)}" if extra else ""))
    wrong = {name: pins[name]["direction"] for name in set(pins) & set(ports)
             if pins[name]["direction"] != ports[name]}
    check(f"{label} directions", not wrong, "every pin as in the netlist" if not wrong else
          f"wrong on {listing(f'{name} ({direction})' for name, direction in wrong.items())}")
    marked = {name for name, pin in pins.items() if pin["clock"]}
    check(f"{label} clocks", marked == set(clocks) and all(pins[name]["direction"] == "input" for name in marked),
          f"clock pins {listing(marked) or 'none'} for the constraints' {listing(clocks) or 'none'}")

    unchecked = []
    quiet_with_arcs = []
    counts = {"setup": 0, "hold": 0, "output": 0}
    earliest = {}
    timed = set()
    for name in sorted(set(pins) & set(ports)):
        if name in clocks:
            continue
        found = [(kind, related, delays) for kind, related, delays in arcs(pins[name]) if set(related) & set(clocks)]
        kinds = {kind for kind, _, _ in found}
        if matches(name, QUIET_PORTS[mode]):
            if found:
                quiet_with_arcs.append(name)
            continue
        if ports[name] == "input":
            has_setup = bool(kinds & SETUP_TYPES)
            has_hold = bool(kinds & HOLD_TYPES) or matches(name, SETUP_ONLY_PORTS[mode])
            counts["setup"] += has_setup
            counts["hold"] += bool(kinds & HOLD_TYPES)
            if not (has_setup and has_hold):
                unchecked.append(f"{name} ({'no setup' if not has_setup else 'no hold'})")
            else:
                timed.add(name)
        else:
            delays = [value for kind, _, values in found if kind in EDGE_TYPES for value in values]
            counts["output"] += bool(delays)
            if delays:
                earliest[name] = min(delays)
                timed.add(name)
            else:
                unchecked.append(f"{name} (no clock-to-output arc)")
    check(f"{label} arcs", not unchecked,
          f"inputs with setup {counts['setup']}, with hold {counts['hold']}, outputs with clock-to-output arcs "
          f"{counts['output']}" + (f", lacking on {listing(unchecked)}" if unchecked else ""))
    if quiet_with_arcs:
        print(f"handoff: {label}: ports held quiet by the mode that still have arcs: {listing(quiet_with_arcs)}")
    if mode == "shift":
        scan = {name for name in set(pins) & set(ports) if matches(name, SCAN_PORTS)}
        check(f"{label} scan arcs", bool(scan) and scan <= timed,
              (f"{len(scan & timed)} of {len(scan)} scan ports timed"
               + (f", lacking on {listing(scan - timed)}" if scan - timed else "")) if scan else "no scan port")
    return earliest


# Parasitics
def check_spef(path, corner, top, ports):
    design = None
    names = {}
    found = {}
    section = None
    nets = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if words[0] == "*DESIGN":
                design = line.split(None, 1)[1].strip().strip('"')
            elif words[0] == "*D_NET":
                nets = True
                break
            elif words[0].startswith("*") and not words[0][1:2].isdigit():
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                name = names.get(words[0], words[0]).replace("\\", "")
                found[name] = SPEF_DIRECTIONS.get(words[1], words[1])
    label = f"{corner} spef"
    check(f"{label} design", design == top, f"*DESIGN {design}")
    wrong = [name for name in set(found) & set(ports) if found[name] != ports[name]]
    missing = set(ports) - set(found)
    extra = set(found) - set(ports)
    check(f"{label} ports", nets and not (missing or extra or wrong),
          f"{len(found)} ports" + ("" if nets else ", no *D_NET")
          + (f", missing {listing(missing)}" if missing else "") + (f", extra {listing(extra)}" if extra else "")
          + (f", wrong direction on {listing(wrong)}" if wrong else ""))


# Constraint copies
def sdc_commands(text, command):
    """Split each line that runs the command into Tcl words, after joining continued lines"""
    found = []
    for line in text.replace("\\\n", " ").splitlines():
        if not re.match(rf"\s*{command}\b", line):
            continue
        words = []
        word = ""
        depth = 0
        quoted = False
        for char in line.strip():
            if char.isspace() and not depth and not quoted:
                if word:
                    words.append(word)
                word = ""
                continue
            if char in "[{":
                depth += 1
            elif char in "]}":
                depth -= 1
            elif char == '"' and not depth:
                quoted = not quoted
            word += char
        if depth or quoted:
            raise ParseError(f"unbalanced brackets or quotes in: {line.strip()}")
        found.append(words + [word] if word else words)
    return found


def same_number(word, period):
    return NUMBER.fullmatch(word) is not None and abs(float(word) - float(period)) < 1e-9


def check_sdc_period(path, mode, period):
    with open(path) as handle:
        text = handle.read()
    name = os.path.basename(path)
    if mode == "func":
        periods = []
        for words in sdc_commands(text, "create_clock"):
            clock = words[words.index("-name") + 1] if "-name" in words[:-1] else None
            if clock == "clk" or (clock is None and re.search(r"\[get_ports\s+\{?clk\}?\]", " ".join(words))):
                periods.append(words[words.index("-period") + 1] if "-period" in words[:-1] else "no -period")
        check(f"{name} clk period", len(periods) == 1 and same_number(periods[0], period),
              f"clk created with period {', '.join(periods) or 'none'} for {period} ns")
    delays = []
    for words in sdc_commands(text, "set_max_delay"):
        values = []
        index = 1
        while index < len(words):
            if words[index] in DELAY_OPTIONS:
                index += 2
                continue
            if words[index] not in DELAY_FLAGS:
                values.append(words[index])
            index += 1
        delays.append(values[0] if len(values) == 1 else " ".join(values) or "no value")
    wrong = [delay for delay in delays if not same_number(delay, period)]
    check(f"{name} max delays", bool(delays) and not wrong,
          f"{len(delays) - len(wrong)} of {len(delays)} set_max_delay at {period} ns"
          + (f", others at {listing(set(wrong))}" if wrong else ""))
    lookups = [number for number, line in enumerate(text.splitlines(), 1)
               if "FSE_CLK_PERIOD" in line and not line.lstrip().startswith("#")]
    check(f"{name} lookups", not lookups, "no FSE_CLK_PERIOD lookup left" if not lookups else
          f"FSE_CLK_PERIOD read on lines {', '.join(str(number) for number in lookups)}")


def guarded(name, action):
    try:
        return action()
    except (OSError, ParseError, ResolveError, ValueError, IndexError, KeyError) as error:
        check(name, False, f"can't be read: {error}")
        return None


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a routed layout")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--layout-dir", required=True, help="folder of final.def, final.v and final.gds")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"), help="folder of the mode SDCs")
    parser.add_argument("--top", default="fse_top")
    parser.add_argument("--period", help=f"period of clk and bound of the crossings and resets in ns, "
                        f"{DEFAULT_PERIOD} if not given")
    args = parser.parse_args()
    top = args.top
    period = args.period if args.period is not None else DEFAULT_PERIOD
    if not NUMBER.fullmatch(period) or float(period) <= 0:
        parser.error(f"--period {period} is not a positive number of ns")
    print(f"handoff: views in {args.handoff}, layout in {args.layout_dir}, constraints in {args.constraints}, "
          f"period {period} ns")

    # Check that every view is present
    expected = [f"{top}.lef", f"{top}.gds", f"{top}.v"] + [f"fse_{mode}.sdc" for mode in MODES]
    for corner in CORNERS:
        expected += [f"{model_name(top, mode, corner)}.lib" for mode in MODES] + [f"{top}_{corner}.spef"]
    present = set()
    for name in expected:
        path = os.path.join(args.handoff, name)
        size = os.path.getsize(path) if os.path.isfile(path) else None
        check(f"file {name}", bool(size), "missing" if size is None else f"{size} bytes")
        if size:
            present.add(name)
    extra = set(os.listdir(args.handoff)) - set(expected) - {"logs"} if os.path.isdir(args.handoff) else set()
    if extra:
        print(f"handoff: other files in the folder: {listing(extra)}")

    # Compare the copies with their sources
    copies = {f"{top}.gds": os.path.join(args.layout_dir, "final.gds"),
              f"{top}.v": os.path.join(args.layout_dir, "final.v")}
    for name, source in copies.items():
        if name in present:
            same = guarded(f"copy {name}", lambda: digest(os.path.join(args.handoff, name)) == digest(source))
            if same is not None:
                check(f"copy {name}", same, f"{'equals' if same else 'differs from'} {source}")

    # Compare the constraint copies with their sources, resolved at the period as scripts/resolve_sdc.py writes them
    def resolved_copy(name, source):
        with open(source) as handle:
            text = resolve(handle.read(), args.period)[0]
        with open(os.path.join(args.handoff, name)) as handle:
            return handle.read() == text

    for mode in MODES:
        name = f"fse_{mode}.sdc"
        source = os.path.join(args.constraints, name)
        if name in present:
            same = guarded(f"copy {name}", lambda: resolved_copy(name, source))
            if same is not None:
                check(f"copy {name}", same, f"{'equals' if same else 'differs from'} {source} resolved at "
                      f"{args.period if args.period is not None else 'its default'}")
            guarded(f"{name} period", lambda: check_sdc_period(os.path.join(args.handoff, name), mode, period))

    # Read the ports, the die and the clocks
    ports = None
    if f"{top}.v" in present:
        ports = guarded("netlist ports", lambda: read_netlist_ports(os.path.join(args.handoff, f"{top}.v"), top))
        if ports is not None:
            directions = [ports[name] for name in ports]
            check("netlist ports", True, f"{len(ports)} ports, {directions.count('input')} in, "
                  f"{directions.count('output')} out, {directions.count('inout')} inout")
    layout = guarded("layout die", lambda: read_def(os.path.join(args.layout_dir, "final.def")))
    clocks = {}
    for mode in MODES:
        if f"fse_{mode}.sdc" in present:
            with open(os.path.join(args.handoff, f"fse_{mode}.sdc")) as handle:
                text = handle.read()
            found = sorted(set(re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?([^\]\}\s]+)", text, re.M)))
            check("constraint clocks" if mode == "func" else f"{mode} constraint clocks", bool(found),
                  f"clocks on {', '.join(found) or 'no port'}")
            clocks[mode] = found

    # Check the abstract
    if f"{top}.lef" in present:
        macros = guarded("lef", lambda: read_lef(os.path.join(args.handoff, f"{top}.lef")))
        if macros is not None:
            check("lef macro", list(macros) == [top], f"macros {', '.join(macros) or 'none'}")
            macro = macros.get(top)
            if macro and layout:
                width, height, supplies = layout
                size = macro["size"]
                fits = size is not None and abs(size[0] - width) < 5e-4 and abs(size[1] - height) < 5e-4
                check("lef size", fits, (f"{size[0]:g} by {size[1]:g} um" if size else "no SIZE")
                      + f" for a die of {width:g} by {height:g} um")
                supply_pins = {name: pin["use"] for name, pin in macro["pins"].items()
                               if pin["use"] in ("POWER", "GROUND")}
                check("lef supply pins", supply_pins == supplies,
                      f"{listing(f'{n} {u}' for n, u in supply_pins.items()) or 'none'} for the layout's "
                      f"{listing(f'{n} {u}' for n, u in supplies.items()) or 'none'}")
            if macro and ports is not None:
                signals = {name: LEF_DIRECTIONS.get(pin["direction"], pin["direction"])
                           for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
                missing = set(ports) - set(signals)
                extra = set(signals) - set(ports)
                wrong = [name for name in set(signals) & set(ports) if signals[name] != ports[name]]
                check("lef pins", not (missing or extra),
                      f"{len(signals)} signal pins for {len(ports)} ports"
                      + (f", missing {listing(missing)}" if missing else "")
                      + (f", extra {listing(extra)}" if extra else ""))
                check("lef directions", not wrong, "every pin as in the netlist" if not wrong else
                      f"wrong on {listing(f'{name} ({signals[name]})' for name in wrong)}")

    # Check the layout stream
    if f"{top}.gds" in present:
        found = guarded("gds", lambda: read_gds_names(os.path.join(args.handoff, f"{top}.gds"), top))
        if found is not None:
            check("gds", all(found), f"structure {top} {'found' if found[0] else 'missing'}, "
                  f"ENDLIB {'found' if found[1] else 'missing'}")

    # Check the timing models and the parasitics
    earliest = {mode: {} for mode in MODES}
    for corner in CORNERS:
        for mode in MODES:
            name = f"{model_name(top, mode, corner)}.lib"
            if name in present and ports is not None and mode in clocks:
                result = guarded(f"{corner} liberty" if mode == "func" else f"{corner} {mode} liberty",
                                 lambda: check_liberty(os.path.join(args.handoff, name), corner, mode, top, ports,
                                                       clocks[mode]))
                if result is not None:
                    earliest[mode][corner] = result
        name = f"{top}_{corner}.spef"
        if name in present and ports is not None:
            guarded(f"{corner} spef", lambda: check_spef(os.path.join(args.handoff, name), corner, top, ports))

    # Check that every clock-to-output delay falls from the slow corner to the fast one
    order = list(CORNERS)
    for mode in MODES:
        if len(earliest[mode]) == len(CORNERS):
            common = set.intersection(*(set(earliest[mode][corner]) for corner in order))
            unordered = [name for name in common if not all(earliest[mode][slow][name] > earliest[mode][fast][name]
                                                            for slow, fast in zip(order, order[1:]))]
            check("corner order" if mode == "func" else f"{mode} corner order", bool(common) and not unordered,
                  f"earliest clock-to-output falls from {' to '.join(order)} on {len(common) - len(unordered)} of "
                  f"{len(common)} outputs" + (f", not on {listing(unordered)}" if unordered else ""))

    unread = [f"the {mode} constraints" for mode in MODES if mode not in clocks]
    if ports is None or unread or layout is None:
        check("inputs", False,
              f"the netlist, {', '.join(unread) or 'the constraints'} or the layout could not be read")
    if failures:
        print(f"handoff: FAILED {len(failures)}: {', '.join(failures)}")
        sys.exit(1)
    print("handoff: every view present and consistent")


if __name__ == "__main__":
    main()
