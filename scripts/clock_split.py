#!/usr/bin/env python3
"""Split a clock's register arrivals by the clock gates on each register's clock path.

Reads the routed netlist and one corner's table of the clock report (scripts/clock_report.py), walks each
register's clock path from its clock pin up to the clock port through the tree's buffers, inverters and clock
gates, and puts the register in one of four classes: behind an inferred gate (synthesis named it clockgate$...)
or not, and below one of the RTL's unit gates or not. For each class it prints the registers' count and their
arrival's mean, earliest and latest, as offsets from the mean of all the clock's registers, so that the spread
of the tree can be told from the delay that the gates add.

Exits 2 on a missing file, a table line it cannot read, a register that the netlist lacks, or a clock path
that it cannot follow to a port.
"""

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

COLUMNS = ["corner", "clock", "kind", "pin", "cell", "source", "early", "late", "port", "slew"]
OUTPUT_PINS = ("X", "Y", "GCLK", "Q", "Q_N")
# A clock cell's input that carries the clock
CLOCK_INPUTS = ("A", "CLK")
INFERRED = re.compile(r"clockgate\$")
GATE_CELL = re.compile(r"__s?dlclkp_")
INSTANCE = re.compile(r"^\s*(sky130_\w+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
LONGEST_PATH = 100


class Unreadable(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return each net's driver (instance, cell, clock input net) and each instance's clock pin net"""
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"cannot read the netlist {path}: {error}")
    drivers = {}
    clock_nets = {}
    count = 0
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        count += 1
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        name = plain(name)
        clock_input = next((pins[pin] for pin in CLOCK_INPUTS if pin in pins), None)
        for pin in OUTPUT_PINS:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (name, cell, clock_input)
        if "CLK" in pins:
            clock_nets[name] = pins["CLK"]
    if not count:
        raise Unreadable(f"no instances in the netlist {path}")
    return drivers, clock_nets


def read_table(path, clock):
    """Return (register name, late arrival) of the clock's registers in a clock report table"""
    try:
        handle = path.open(newline="")
    except OSError as error:
        raise Unreadable(f"cannot read the clock report table {path}: {error}")
    rows = []
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise Unreadable(f"{path}: the header is not {' '.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise Unreadable(f"{path} line {number}: {len(row)} fields, not {len(COLUMNS)}")
            entry = dict(zip(COLUMNS, row))
            if entry["clock"] != clock or entry["kind"] != "register":
                continue
            try:
                late = float(entry["late"])
            except ValueError:
                raise Unreadable(f"{path} line {number}: arrival '{entry['late']}' is no number")
            if "/" not in entry["pin"]:
                raise Unreadable(f"{path} line {number}: pin '{entry['pin']}' has no instance")
            rows.append((entry["pin"].rsplit("/", 1)[0], late))
    if not rows:
        raise Unreadable(f"{path}: no register of clock {clock}")
    return rows


def gates_on_path(register, drivers, clock_nets):
    """Return the names of the clock gates on a register's clock path, nearest first"""
    if register not in clock_nets:
        raise Unreadable(f"register {register} of the table is not in the netlist")
    net = clock_nets[register]
    gates = []
    for _ in range(LONGEST_PATH):
        if net not in drivers:
            return gates
        name, cell, clock_input = drivers[net]
        if GATE_CELL.search(cell):
            gates.append(name)
        if clock_input is None:
            raise Unreadable(f"the clock path of {register} stops at {name} ({cell}), which has no clock input")
        net = clock_input
    raise Unreadable(f"the clock path of {register} is longer than {LONGEST_PATH} cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True, help="one corner's table of the clock report")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()
    try:
        drivers, clock_nets = read_netlist(args.netlist)
        rows = read_table(args.table, args.clock)
        classes = {}
        for register, late in rows:
            gates = gates_on_path(register, drivers, clock_nets)
            inferred = any(INFERRED.search(gate) for gate in gates)
            unit = any(not INFERRED.search(gate) for gate in gates)
            key = ("behind an inferred gate" if inferred else "no inferred gate",
                   "below a unit gate" if unit else "no unit gate")
            classes.setdefault(key, []).append(late)
    except Unreadable as error:
        print(f"clock-split: FAIL, {error}")
        return 2
    mean = statistics.mean(late for _, late in rows)
    every = [late for _, late in rows]
    print(f"clock-split: {args.clock} in {args.table}, {len(rows)} registers, mean {mean:.3f} ns, "
          f"spread {max(every) - min(every):.3f} ns")
    print(f"{'class':<48} {'registers':>9} {'mean':>7} {'earliest':>9} {'latest':>7} {'spread':>7}")
    for key in sorted(classes):
        values = classes[key]
        print(f"{', '.join(key):<48} {len(values):>9} {statistics.mean(values) - mean:>+7.3f} "
              f"{min(values) - mean:>+9.3f} {max(values) - mean:>+7.3f} {max(values) - min(values):>7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
