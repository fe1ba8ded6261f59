#!/usr/bin/env python3
"""Floorplan and scan check"""
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = [
    "target_utilization", "corridor", "macro_halo", "route_grid", "macro_channel_min",
    "macro_top_offset_range", "macro_orient(west)", "macro_orient(east)", "sram_master",
    "signal_layers", "supply_layers", "scan_clock_chains", "scan_ring_chains", "scan_chain_limit",
    "scan_end_exclude", "cell_lefs", "sram_lef", "pdk_dir",
]
DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
failures = []


def check(name, passed, detail):
    print(f"check: {name:<28} {'ok  ' if passed else 'FAIL'} {detail}")
    if not passed:
        failures.append(name)


def read_settings():
    script = f"source {ROOT}/flow/config.tcl\n"
    for name in SETTINGS:
        script += f"puts [list {name} ${{{name}}}]\n"
    script += "puts [list outline_frozen [expr {[info exists outline_frozen] ? $outline_frozen : 0}]]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check: cannot read the flow settings: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split(" ", 1)
        settings[name] = value.strip("{}")
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        design["rows"].append((float(x) / units, float(y) / units, int(count) * float(step) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, float(x) / units, float(y) / units, orient)
        elif re.search(r"- (\S+) (\S+)", entry):
            name, master = re.search(r"- (\S+) (\S+)", entry).groups()
            design["components"][name] = (master, None, None, None)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"- (\S+) \+ NET", entry)
        if not match or "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        design["pins"][match.group(1).replace("\\", "")] = (
            layer.group(1) if layer else None,
            float(place.group(1)) / units if place else None,
            float(place.group(2)) / units if place else None,
            direction.group(1) if direction else None)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(
            r"(?:ROUTED|NEW|FIXED) (\S+) \d+ (?:\+ SHAPE (?!DRCFILL)\S+ )?\( \S+ \S+ (?:\S+ )?\) \(", section.group(1)))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    design["signal_layers"] = set()
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.match(r"\s*- (\S+)", entry)
            if not match:
                continue
            head = entry.split("+")[0]
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
            design["signal_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+) \(", entry))
    return design


def box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    return (x, y, x + width, y + height)


def macro_boxes(design, sizes, master):
    return {name: box(design, sizes, name) for name, entry in design["components"].items() if entry[0] == master}


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 2.72)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def cell_area(design, sizes, macro, within=None, fill=False):
    total = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if master == macro or master not in sizes or (x is None and within):
            continue
        if not fill and re.search(r"__(fill|decap)", master):
            continue
        width, height = sizes[master]
        if within and not (within[0] <= x + width / 2 < within[2] and within[1] <= y + height / 2 < within[3]):
            continue
        total += width * height
    return total


def placeable(core, macros, halo, within=None):
    area_box = core if within is None else (max(core[0], within[0]), max(core[1], within[1]),
                                            min(core[2], within[2]), min(core[3], within[3]))
    area = (area_box[2] - area_box[0]) * (area_box[3] - area_box[1])
    for macro in macros.values():
        grown = (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)
        area -= overlap(grown, area_box)
    return area


def read_pin_orders(folder):
    orders = {}
    for side in ("west", "east", "north", "south"):
        path = os.path.join(folder, side + ".pins")
        regions = []
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                if line.startswith("region "):
                    regions.append((line.split()[1], []))
                else:
                    regions[-1][1].append(line)
        orders[side] = regions
    return orders


def main():
    parser = argparse.ArgumentParser(description="Hold a layout to the floorplan and scan targets")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap and the taps")
    parser.add_argument("--placed", required=True, help="DEF after placement and scan stitching")
    parser.add_argument("--pins", default=os.path.join(ROOT, "flow", "pins"), help="folder of pin order files")
    args = parser.parse_args()

    settings = read_settings()
    sram = settings["sram_master"]
    lefs = settings["cell_lefs"].split() + [os.path.join(settings["pdk_dir"], "libs.ref", "sky130_sram_macros", "lef", sram + ".lef")]
    sizes = read_sizes(lefs)
    halo = float(settings["macro_halo"])
    print(f"check: floorplan {args.floorplan}, placed {args.placed}")

    # Starting utilization after the scan swap, taps included
    start = read_def(args.floorplan)
    macros = macro_boxes(start, sizes, sram)
    core = core_box(start)
    free = placeable(core, macros, halo)
    utilization = cell_area(start, sizes, sram) / free if free > 0 else 1.0
    # A build on a frozen outline may start below the target, since its core was sized for another netlist
    target = float(settings["target_utilization"])
    if settings["outline_frozen"] == "1":
        check("starting utilization", utilization <= target + 0.03,
              f"{100 * utilization:.1f}% of {free / 1e6:.3f} mm2, frozen outline, at most {100 * target + 3:.0f}%")
    else:
        check("starting utilization", abs(utilization - target) <= 0.03,
              f"{100 * utilization:.1f}% of {free / 1e6:.3f} mm2, target {100 * target:.0f}% +-3 points")
    scan_free = [name for name, entry in start["components"].items()
                 if re.search(r"__(df|edf)[a-z]+_\d", entry[0])]
    check("scan swap", len(scan_free) == 0, f"{len(scan_free)} flops without scan")

    placed = read_def(args.placed)
    macros = macro_boxes(placed, sizes, sram)
    core = core_box(placed)
    die = placed["die"]
    check("macro count", len(macros) == 14, f"{len(macros)} of {sram}")

    # Macro columns, orientation and grid offsets
    middle = (die[0] + die[2]) / 2
    west = sorted((b for n, b in macros.items() if b[2] < middle), key=lambda b: -b[3])
    east = sorted((b for n, b in macros.items() if b[0] > middle), key=lambda b: -b[3])
    check("macro columns", len(west) == 7 and len(east) == 7, f"{len(west)} west, {len(east)} east")
    if len(west) != 7 or len(east) != 7:
        print(f"check: FAILED {len(failures)}: {', '.join(failures)}; the rest needs two columns of seven macros")
        sys.exit(1)
    for name, (master, x, y, orient) in sorted(placed["components"].items()):
        if master != sram:
            continue
        side = "west" if x < middle else "east"
        wanted = DEF_ORIENT[settings[f"macro_orient({side})"]]
        check(f"orientation {name.split('.')[1] if '.' in name else name}", orient == wanted,
              f"{orient} in the {side} column, wanted {wanted}")
    grid = float(settings["route_grid"])
    low, high = (float(v) for v in settings["macro_top_offset_range"].split())
    offsets = sorted({round(b[3] % grid, 3) for b in macros.values()})
    check("macro top offsets", all(low <= o <= high for o in offsets),
          f"top edges {offsets} um above a {grid} um line, allowed {low} to {high}")
    channels = sorted({round(upper[1] - lower[3], 3) for column in (west, east) for upper, lower in zip(column, column[1:])})
    check("macro channels", len(channels) > 0 and min(channels) >= float(settings["macro_channel_min"]),
          f"channels {channels} um")
    flush = all(abs(b[0] - core[0]) < 0.01 for b in west) and all(abs(b[2] - core[2]) < 0.01 for b in east)
    check("macros flush with core", flush, f"core x {core[0]:.2f} to {core[2]:.2f} um")
    corridor = min(core[0] - die[0], die[2] - core[2])
    check("port 1 corridors", corridor >= float(settings["corridor"]) - 0.01,
          f"{corridor:.2f} um outside each column, at least {settings['corridor']}")

    # Keep-outs: no cell in a macro halo or in a corridor
    intruders = []
    halos = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macros.values()]
    for name, (master, x, y, orient) in placed["components"].items():
        if master == sram or x is None or master not in sizes:
            continue
        cell = (x, y, x + sizes[master][0], y + sizes[master][1])
        if cell[0] < core[0] - 0.001 or cell[2] > core[2] + 0.001 or any(overlap(cell, h) > 0 for h in halos):
            intruders.append(name)
    check("keep-outs", len(intruders) == 0, f"{len(intruders)} cells in halos or corridors {intruders[:3]}")

    # Placed utilization and the density of rows 3 to 5
    free = placeable(core, macros, halo)
    average = cell_area(placed, sizes, sram) / free
    band = (core[0], west[4][1], core[2], west[2][3])
    band_density = cell_area(placed, sizes, sram, band) / placeable(core, macros, halo, band)
    print(f"check: placed utilization {100 * average:.1f}%")
    check("rows 3 to 5 density", band_density <= average + 0.05,
          f"{100 * band_density:.1f}% against {100 * average:.1f}% on average, at most 5 points above")

    # Pin sides, regions and order
    orders = read_pin_orders(args.pins)
    spans = {"end_north": (west[0][3], die[3]), "end_south": (die[1], west[-1][1])}
    for index in range(1, len(west)):
        spans[f"channel_{index}"] = (west[index][3], west[index - 1][1])
    centre = (core[0] + core[2]) / 2
    spans["centre"] = (centre - 100, centre + 100)
    listed = set()
    for side, regions in orders.items():
        wrong = []
        sequence = []
        for region, names in regions:
            low_edge, high_edge = spans[region]
            for name in names:
                listed.add(name)
                pin = placed["pins"].get(name)
                if pin is None or pin[1] is None:
                    wrong.append(f"{name} unplaced")
                    continue
                layer, x, y, direction = pin
                on_side = {"west": abs(x - die[0]) < 1, "east": abs(x - die[2]) < 1,
                           "north": abs(y - die[3]) < 1, "south": abs(y - die[1]) < 1}[side]
                along = y if side in ("west", "east") else x
                if not on_side or not low_edge <= along <= high_edge:
                    wrong.append(f"{name} at ({x:.1f}, {y:.1f})")
                if side == "west" and direction == "OUTPUT" and not name.endswith("_tready"):
                    wrong.append(f"{name} is an output on the west edge")
                if side == "east" and direction == "INPUT" and not name.endswith("_tready"):
                    wrong.append(f"{name} is an input on the east edge")
                sequence.append(along)
        descending = side in ("west", "east")
        ordered = all((a > b) if descending else (a < b) for a, b in zip(sequence, sequence[1:]))
        check(f"pins {side}", not wrong and ordered,
              f"{len(sequence)} pins{'' if ordered else ', out of order'} {wrong[:3]}")
    unlisted = sorted(set(placed["pins"]) - listed)
    check("pins listed", not unlisted, f"{len(unlisted)} ports in no order file {unlisted[:3]}")

    # Routing layers of the settings and of the layout.
    # Via stacks leave small landing patches (DRCFILL) on met2 and met3, which are not straps.
    check("signal layers setting", settings["signal_layers"] == "met1-met4", settings["signal_layers"])
    check("supply layers setting", settings["supply_layers"].split() == ["met4", "met5"], settings["supply_layers"])
    signal_allowed = {"li1", "met1", "met2", "met3", "met4"}
    pin_layers = {p[0] for p in placed["pins"].values()}
    check("signal layers layout", (pin_layers | placed["signal_layers"]) <= signal_allowed,
          f"pins and wires on {sorted(pin_layers | placed['signal_layers'])}")
    check("supply layers layout", placed["special_layers"] <= {"met1", "met4", "met5"} and
          {"met4", "met5"} <= placed["special_layers"], f"supply wires on {sorted(placed['special_layers'])}")

    # Scan chains, traced from each scan_in through SCD and Q, to scan_out through buffers and
    # the AND gate with scan_mode that the interface asks for
    loads = {}
    drivers = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                loads.setdefault(net, []).append((inst, pin.replace("\\", "")))
                continue
            master = placed["components"].get(inst, ("",))[0]
            if pin in ("Q", "X", "Y", "GCLK", "Q_N", "HI", "LO"):
                drivers[net] = (inst, master)
            else:
                loads.setdefault(net, []).append((inst, pin))
    pin_net = {}
    net_of = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_net[pin.replace("\\", "")] = net
            else:
                net_of[(inst, pin)] = net

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            for port, port_net in pin_net.items():
                if port_net == net and port in ("clk", "ring_clk"):
                    return port
            driver = drivers.get(net)
            if driver is None:
                return None
            name, master = driver
            net = net_of.get((name, "CLK" if "dlclkp" in master else "A"))
        return None

    def from_port(net, port):
        for _ in range(16):
            if net is None:
                return False
            if pin_net.get(port) == net:
                return True
            driver = drivers.get(net)
            if driver is None or not re.search(r"__(clk)?buf_", driver[1]):
                return False
            net = net_of.get((driver[0], "A"))
        return False

    def through_buffers(net):
        found = []
        queue = [net]
        for _ in range(8):
            next_queue = []
            for current in queue:
                for inst, pin in loads.get(current, []):
                    master = placed["components"][inst][0] if inst != "PIN" else ""
                    if pin == "A" and re.search(r"__(clk)?buf_", master):
                        next_queue.append(net_of.get((inst, "X")))
                    elif pin in ("A", "B") and re.search(r"__and2_", master) and \
                            from_port(net_of.get((inst, "B" if pin == "A" else "A")), "scan_mode"):
                        next_queue.append(net_of.get((inst, "X")))
                    else:
                        found.append((inst, pin))
            queue = next_queue
        return found

    chains = int(settings["scan_clock_chains"]) + int(settings["scan_ring_chains"])
    limit = int(settings["scan_chain_limit"])
    exclude = settings["scan_end_exclude"].split()
    lengths = []
    total = 0
    for bit in range(chains):
        net = pin_net.get(f"scan_in[{bit}]")
        members = []
        seen = set()
        while net is not None:
            flops = [inst for inst, pin in through_buffers(net) if pin == "SCD"]
            if len(flops) != 1 or flops[0] in seen:
                break
            members.append(flops[0])
            seen.add(flops[0])
            net = net_of.get((flops[0], "Q"))
        domains = {clock_root(inst) for inst in members}
        last = members[-1] if members else None
        ends_at_port = False
        if last is not None:
            reached = [pin for inst, pin in through_buffers(net_of.get((last, "Q"))) if inst == "PIN"]
            ends_at_port = f"scan_out[{bit}]" in reached
        end_ok = last is not None and not any(re.fullmatch(p.replace("*", ".*"), last.replace("\\", "")) for p in exclude)
        if last is not None:
            source = drivers.get(net_of.get((last, "D")))
            if source and "conb" in source[1]:
                end_ok = False
            if source and re.search(r"__s?(df|edf)", source[1]) and clock_root(source[0]) not in domains:
                end_ok = False
        lengths.append(len(members))
        total += len(members)
        check(f"scan chain {bit}", 0 < len(members) < limit and len(domains) == 1 and None not in domains
              and ends_at_port and end_ok,
              f"{len(members)} flops on {sorted(d or '?' for d in domains)}, "
              f"{'reaches' if ends_at_port else 'misses'} scan_out[{bit}], ends on {last}")
    scan_flops = sum(1 for entry in placed["components"].values() if re.search(r"__s(df|edf)", entry[0]))
    check("scan coverage", total == scan_flops, f"{total} of {scan_flops} scan flops in {chains} chains")

    if failures:
        print(f"check: FAILED {len(failures)}: {', '.join(failures)}")
        sys.exit(1)
    print("check: all floorplan and scan targets met")


if __name__ == "__main__":
    main()
