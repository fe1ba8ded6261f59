#!/usr/bin/env python3
# Workload power by part of the design

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import UNITS, unit_of

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"]
KIT_PREFIX = "sky130_fd_sc_hd__"
SRAM = re.compile(r"^sky130_sram_")
PHYSICAL = re.compile(r"^(fill|tap|decap|diode)")
CLOCK_GATE = re.compile(r"^s?dlclkp_")
REGISTER = re.compile(r"^(s?e?dfx|s?e?df[rsb]|sdf|edf|sedf|dlx|dlrt|dlrb)")
TOLERANCE = 0.005

# Origins of the cells outside the units, by the names that the flow gives them
ORIGINS = [
    ("timing repair buffers", re.compile(r"^(rebuffer|split)\d")),
    ("rebuilt logic", re.compile(r"^remap\d")),
    ("slew and load repair buffers", re.compile(r"^(load_slew|max_cap|wire)\d")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("antenna buffers", re.compile(r"^antenna_buffer")),
    ("reset trees", re.compile(r"_reset_sync_tree")),
    ("scan enable tree and outputs", re.compile(r"^scan_(enable|out)")),
]


class BreakdownError(Exception):
    pass


def read_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise BreakdownError(f"{path}: cannot read the report ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path}: no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{path}: no figure {', '.join(missing)}; was the power check run?")
    return {name: float(figures[name]) for name in FIGURES}


def read_clock_drivers(path):
    drivers = set()
    clock_nets = 0
    statement = []
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"{path}: {error}")
    with handle:
        for line in handle:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if "+ USE CLOCK" not in text:
                continue
            clock_nets += 1
            head = text.split("+", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if pin in ("X", "Y", "GCLK"):
                    drivers.add(instance.replace("\\", ""))
    if inside:
        raise BreakdownError(f"{path}: the NETS section is not closed")
    if clock_nets == 0:
        raise BreakdownError(f"{path}: no net with USE CLOCK")
    return drivers


def category(instance, cell, clock_drivers):
    if SRAM.match(cell):
        return "SRAMs, Liberty power"
    if not cell.startswith(KIT_PREFIX):
        raise BreakdownError(f"{instance}: cell {cell} is neither the kit's nor an SRAM")
    kind = cell[len(KIT_PREFIX):]
    if PHYSICAL.match(kind):
        return "fill, tap, decap and diode cells"
    if CLOCK_GATE.match(kind):
        return "clock gates"
    if instance in clock_drivers:
        return "clock tree buffers"
    if REGISTER.match(kind):
        return "registers"
    unit = unit_of(instance)
    if unit in dict(UNITS):
        return f"logic of {unit}"
    for name, pattern in ORIGINS:
        if pattern.search(instance):
            return name
    return "top-level logic"


def read_instances(path, clock_drivers):
    sums = {}
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"{path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise BreakdownError(f"{path}: header {header}, expected {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
            instance, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power that is not a number: {line.strip()}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise BreakdownError(f"{path}:{number}: a power that is not finite")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise BreakdownError(f"{path}:{number}: parts do not add up to the total")
            part = sums.setdefault(category(instance, cell, clock_drivers), [0, 0.0, 0.0, 0.0])
            part[0] += 1
            part[1] += internal * 1e3
            part[2] += switching * 1e3
            part[3] += leakage * 1e3
    if not sums:
        raise BreakdownError(f"{path}: no instances")
    return sums


def breakdown(name, run_dir, allowance_mw):
    figures = read_figures(os.path.join(run_dir, "report.json"))
    clock_drivers = read_clock_drivers(os.path.join(run_dir, "layout", "final.def"))
    sums = read_instances(os.path.join(run_dir, "power", "instances.tsv"), clock_drivers)

    # Take the fixed SRAM allowance as what the macro figure holds beyond the SRAMs' own Liberty power
    srams = sums.get("SRAMs, Liberty power")
    if srams is None:
        raise BreakdownError(f"{name}: no SRAM in the instance table")
    fixed = figures["macro_power_mw"] - sum(srams[1:])
    expected = srams[0] * allowance_mw
    if abs(fixed - expected) > TOLERANCE * max(expected, 1.0):
        raise BreakdownError(f"{name}: the macro figure holds {fixed:.3f} mW beyond the SRAMs' Liberty power, "
                             f"expected {srams[0]} x {allowance_mw} mW")
    sums["SRAMs, fixed allowance"] = [srams[0], 0.0, 0.0, fixed]

    # Hold the table to sign-off's own totals
    total = sum(sum(part[1:]) for part in sums.values())
    if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        raise BreakdownError(f"{name}: the instances add up to {total:.3f} mW, sign-off gives {figures['power_mw']:.3f} mW")
    for index, figure in ((1, "internal_power_mw"), (2, "switching_power_mw")):
        part_sum = sum(part[index] for part in sums.values())
        if abs(part_sum - figures[figure]) > TOLERANCE * figures[figure]:
            raise BreakdownError(f"{name}: {figure} adds up to {part_sum:.3f} mW, sign-off gives {figures[figure]:.3f} mW")
    print(f"power_breakdown: {name}: {sum(part[0] for part in sums.values()) - srams[0]} instances, "
          f"{total:.2f} mW against sign-off's {figures['power_mw']:.2f} mW")
    return figures, sums


ORDER = ["SRAMs, fixed allowance", "SRAMs, Liberty power", "clock tree buffers", "clock gates", "registers"] + \
    [f"logic of {unit}" for unit, _ in UNITS] + [name for name, _ in ORIGINS] + \
    ["top-level logic", "fill, tap, decap and diode cells"]


def rows(figures, sums):
    energy = figures["workload_ns"] / 1e3
    for name in ORDER:
        if name in sums:
            count, internal, switching, leakage = sums[name]
            total = internal + switching + leakage
            yield name, count, internal, switching, leakage, total, total * energy


def text_table(name, figures, sums):
    lines = [f"{name}: {figures['power_mw']:.2f} mW, {figures['workload_energy_nj']:.0f} nJ over "
             f"{figures['workload_ns']:.0f} ns of workload",
             f"  sign-off groups: clock {figures['clock_power_mw']:.2f}, sequential {figures['sequential_power_mw']:.2f}, "
             f"combinational {figures['combinational_power_mw']:.2f}, macro {figures['macro_power_mw']:.2f} mW",
             f"  {'part':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s} {'nJ':>8s}"]
    for part, count, internal, switching, leakage, total, energy in rows(figures, sums):
        lines.append(f"  {part:34s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {total:9.3f} {energy:8.0f}")
    return "\n".join(lines)


def rst_table(builds):
    names = [name for name, _, _ in builds]
    header = ["part"] + [f"{name} mW" for name in names] + [f"{name} nJ" for name in names]
    body = []
    values = {name: {row[0]: row for row in rows(figures, sums)} for name, figures, sums in builds}
    for part in ORDER:
        if not any(part in values[name] for name in names):
            continue
        cells = [part]
        cells += [f"{values[name][part][5]:.2f}" if part in values[name] else "" for name in names]
        cells += [f"{values[name][part][6]:.0f}" if part in values[name] else "" for name in names]
        body.append(cells)
    body.append(["total"] + [f"{figures['power_mw']:.2f}" for _, figures, _ in builds] +
                [f"{figures['workload_energy_nj']:.0f}" for _, figures, _ in builds])
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        if row[0] == "total":
            lines.append(rule)
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Break sign-off's workload power down by part of the design.")
    parser.add_argument("runs", nargs="+", metavar="NAME=DIR", help="a build's name and the folder of its sign-off power run")
    parser.add_argument("--macro-allowance-mw", type=float, required=True, help="fixed power that the limits add to each SRAM")
    parser.add_argument("--out", required=True, help="text report")
    parser.add_argument("--rst", help="comparison table for the documents")
    args = parser.parse_args()

    try:
        builds = []
        for run in args.runs:
            name, separator, run_dir = run.partition("=")
            if not separator or not name or not run_dir:
                raise BreakdownError(f"'{run}' is not NAME=DIR")
            print(f"power_breakdown: reading {name} from {run_dir}")
            figures, sums = breakdown(name, run_dir, args.macro_allowance_mw)
            builds.append((name, figures, sums))
    except BreakdownError as error:
        print(f"power_breakdown: FAIL {error}")
        return 1

    report = "\n\n".join(text_table(name, figures, sums) for name, figures, sums in builds) + "\n"
    with open(args.out, "w") as handle:
        handle.write(report)
    print(report, end="")
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(rst_table(builds) + "\n")
        print(f"power_breakdown: wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
