#!/usr/bin/env python3
"""Enable sets and their savings"""

import argparse
import bisect
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LIBERTY = "build/eco/kit/sky130_fd_sc_hd__tt_025C_1v80.lib"
PDK_LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"

GATE_CELL = "sky130_fd_sc_hd__sdlclkp_4"
UNIT_GATE = re.compile(r"^u_gate_\w+\.u_cell$")
SET_NAME = re.compile(r"^(u_[A-Za-z0-9_]+)\.clockgate\$_\d+$")
CLOCK_GATE_CELL = re.compile(r"__s?dlclkp_\d+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
LAST_INDEX = re.compile(r"^(.*)\[(\d+)\]$")

INSTANCE_HEAD = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")
INSTANCE_END = re.compile(r"^\s*\)\s*;\s*$")
DECLARATION = re.compile(r"^\s*(module|endmodule|input|output|inout|wire|reg|supply[01]|assign)\b|^\s*$|^\s*//|^\s*/\*")


class CheckError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def instance_name(text):
    return text[1:] if text.startswith("\\") else text


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read the {what} {path}: {error.strerror}")


# Netlist

def read_netlist(path):
    """Return {instance: (cell, {pin: net})} of a flat gate-level netlist."""
    instances = {}
    assigns = []
    current = None
    for number, line in enumerate(read_text(path, "netlist").splitlines(), 1):
        if current is not None:
            pin = PIN.match(line)
            if pin:
                current[2][pin.group(1)] = net_name(pin.group(2))
                continue
            if INSTANCE_END.match(line):
                instances[current[1]] = (current[0], current[2])
                current = None
                continue
            raise CheckError(f"{path} line {number} cannot be read: {line.strip()[:80]!r}")
        head = INSTANCE_HEAD.match(line)
        if head and head.group(1) not in ("module", "endmodule"):
            current = (head.group(1), instance_name(head.group(2)), {})
            continue
        if line.lstrip().startswith("assign"):
            assigns.append(line.strip())
            continue
        if DECLARATION.match(line) or line.rstrip().endswith((",", ";")):
            continue
        raise CheckError(f"{path} line {number} cannot be read: {line.strip()[:80]!r}")
    if current is not None:
        raise CheckError(f"{path} ends inside the instance {current[1]}")
    if not instances:
        raise CheckError(f"{path} holds no instance")
    return instances, assigns


def register_name(flop):
    """Name of a flop's bit as the synthesis takes it: unit module kept, the rest flattened."""
    bit = REGISTER_SUFFIX.sub("", flop)
    unit, dot, rest = bit.partition(".")
    return f"{unit}/{rest}" if dot else bit


def find_sets(instances, assigns):
    gates = {name: pins for name, (cell, pins) in instances.items() if cell == GATE_CELL and not UNIT_GATE.match(name)}
    if not gates:
        raise CheckError(f"no {GATE_CELL} gate in the netlist")

    # Collect the readers of each gated clock
    gated_nets = {}
    for name, pins in gates.items():
        if not SET_NAME.match(name):
            raise CheckError(f"the gate {name} is not named u_<unit>.clockgate$_<n>")
        for pin in ("CLK", "GATE", "GCLK"):
            if not pins.get(pin):
                raise CheckError(f"the gate {name} has no {pin} net")
        gated_nets[pins["GCLK"]] = name
    readers = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net in gated_nets and name != gated_nets[net]:
                readers[gated_nets[net]].append((name, cell, pin))
    for line in assigns:
        for net, gate in gated_nets.items():
            if re.search(r"(^|[\s=])\\?" + re.escape(net) + r"(\s|;|$)", line):
                raise CheckError(f"the gated clock of {gate} passes an assign: {line[:80]}")

    # Keep flops only behind each gate
    sets = {}
    for name, pins in gates.items():
        flops = []
        for reader, cell, pin in readers[name]:
            if pin not in ("CLK", "CLK_N") or CLOCK_GATE_CELL.search(cell):
                raise CheckError(f"the gate {name} drives {cell} {reader} pin {pin}, not a flop's clock")
            flops.append(reader)
        if not flops:
            raise CheckError(f"the gate {name} drives no flop")
        sets[name] = {
            "unit": SET_NAME.match(name).group(1),
            "clock_net": pins["CLK"],
            "enable_net": pins["GATE"],
            "bits": sorted(register_name(flop) for flop in flops),
        }
    return sets


def clock_roots(instances):
    """Map each unit gate's output net to the gate and the clock port that feeds it."""
    roots = {}
    for name, (cell, pins) in instances.items():
        if UNIT_GATE.match(name) and CLOCK_GATE_CELL.search(cell):
            roots[pins.get("GCLK")] = (name, pins.get("CLK"))
    return roots


# Counts

def read_counts(path):
    clocks = {}
    gates = {}
    for number, line in enumerate(read_text(path, "counts file").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "clock" and len(fields) == 4:
                entry = {"edges": int(fields[2]), "time_ns": float(fields[3])}
                table, key = clocks, fields[1]
            elif fields[0] == "gate" and len(fields) == 7:
                entry = dict(zip(("clocks", "loads", "opens", "unknown"), map(int, fields[3:7])))
                entry["cell"] = fields[2]
                table, key = gates, fields[1]
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path} line {number} cannot be read: {line.strip()[:80]!r}")
        if key in table:
            raise CheckError(f"{path} line {number} repeats {key}")
        table[key] = entry
    if "clk" not in clocks:
        raise CheckError(f"{path} holds no count of clk")
    if clocks["clk"]["edges"] <= 0:
        raise CheckError(f"{path} counts {clocks['clk']['edges']} clk edges")
    return clocks, gates


def check_counts(sets, roots, clocks, gates, path):
    for name, entry in sets.items():
        if name not in gates:
            raise CheckError(f"{path} has no counts of the gate {name}")
        count = gates[name]
        unit_gate, root = roots.get(entry["clock_net"], (None, entry["clock_net"]))
        if root not in clocks:
            raise CheckError(f"{path} has no count of {root}, the clock of {name}")
        limit = clocks[root]["edges"]
        if unit_gate in gates:
            root, limit = unit_gate, gates[unit_gate]["opens"]
        values = (count["clocks"], count["loads"], count["opens"], count["unknown"])
        if min(values) < 0 or count["clocks"] > limit or count["loads"] + count["unknown"] > count["clocks"]:
            raise CheckError(f"{path}: the counts of {name} are out of range "
                             f"(clock {count['clocks']}, load {count['loads']}, unknown {count['unknown']}, "
                             f"{limit} edges of {root})")
        if count["opens"] != count["loads"]:
            raise CheckError(f"{path}: {name} opened on {count['opens']} edges but its enable was high on "
                             f"{count['loads']}")


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind, arg=None):
        return [group for group in self.groups if group.kind == kind and (arg is None or arg in group.args)]


LIB_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_group(text):
    """Parse one Liberty group, header and body, into a Group."""
    tokens = [match.group() for match in LIB_TOKEN.finditer(text)
              if not match.group().isspace() and not match.group().startswith(("/*", "\\"))]
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def read_args():
        args = []
        take()
        while tokens[position] != ")":
            token = take()
            if token != ",":
                args.append(token.strip('"'))
        take()
        return args

    def read_body(group):
        take()
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take()
                value = take()
                while tokens[position] not in (";", "}"):
                    value += take()
                if tokens[position] == ";":
                    take()
                group.attributes[name] = value.strip('"')
            elif tokens[position] == "(":
                args = read_args()
                if tokens[position] == "{":
                    group.groups.append(read_body(Group(name, args)))
                else:
                    if tokens[position] == ";":
                        take()
                    group.complex[name].append(args)
            else:
                raise CheckError(f"cannot read the Liberty near {name!r}")
        take()
        return group

    try:
        kind = take()
        return read_body(Group(kind, read_args()))
    except IndexError:
        raise CheckError("the Liberty ends inside a group")


def cell_group(library_text, cell, path):
    match = re.search(r'cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', library_text)
    if not match:
        raise CheckError(f"{path} has no cell {cell}")
    depth = 0
    for offset in range(match.end() - 1, len(library_text)):
        character = library_text[offset]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return parse_group(library_text[match.start():offset + 1])
    raise CheckError(f"{path}: the cell {cell} is not closed")


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def table(group):
    index_1 = numbers(group.complex["index_1"][0])
    index_2 = numbers(group.complex["index_2"][0]) if group.complex.get("index_2") else None
    rows = [numbers([row]) for row in group.complex["values"][0]]
    return index_1, index_2, rows


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    place = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[place - 1], axis[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (point - low) / (high - low)


def lookup(group, slew, load=None):
    index_1, index_2, rows = table(group)
    if index_2 is None:
        return interpolate(index_1, rows[0] if len(rows) == 1 else [row[0] for row in rows], slew)
    column = [interpolate(index_2, row, load) for row in rows]
    return interpolate(index_1, column, slew)


def pin_group(cell, pin, path):
    found = cell.find("pin", pin)
    if not found:
        raise CheckError(f"{path}: {cell.args[0]} has no pin {pin}")
    return found[0]


def pin_energy(cell, pin, slew, path, load=None):
    """Internal energy of a rise and a fall, in pJ, from the pin's first internal_power group."""
    powers = pin_group(cell, pin, path).find("internal_power")
    if not powers:
        raise CheckError(f"{path}: {cell.args[0]} pin {pin} has no internal power")
    energy = 0.0
    for kind in ("rise_power", "fall_power"):
        tables = powers[0].find(kind)
        if not tables:
            raise CheckError(f"{path}: {cell.args[0]} pin {pin} has no {kind}")
        energy += lookup(tables[0], slew, load)
    return energy


def pin_capacitance(cell, pin, path):
    value = pin_group(cell, pin, path).attributes.get("capacitance")
    if value is None:
        raise CheckError(f"{path}: {cell.args[0]} pin {pin} has no capacitance")
    return float(value)


def read_energies(path, slew, flop_cell):
    text = read_text(path, "Liberty")
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not voltage:
        raise CheckError(f"{path} gives no nom_voltage")
    volts = float(voltage.group(1))
    flop = cell_group(text, flop_cell, path)
    gate = cell_group(text, GATE_CELL, path)
    flop_pin = pin_capacitance(flop, "CLK", path)
    gate_pin = pin_capacitance(gate, "CLK", path)

    # Energies in fJ a cycle of the clock
    return {
        "volts": volts,
        "flop_pin_pf": flop_pin,
        "flop_internal": 1000 * pin_energy(flop, "CLK", slew, path),
        "flop_wire": 1000 * flop_pin * volts ** 2,
        "gate_internal": 1000 * pin_energy(gate, "CLK", slew, path),
        "gate_wire": 1000 * gate_pin * volts ** 2,
        "gate_open": lambda bits: 1000 * pin_energy(gate, "GCLK", slew, path, bits * flop_pin),
    }


# Reckoning

def register_list(bits):
    """Base names with their bit indices, such as u_blend/aln_count[10,11]."""
    groups = defaultdict(list)
    for bit in bits:
        match = LAST_INDEX.match(bit)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[bit].append(None)
    parts = []
    for base in sorted(groups):
        indices = sorted(index for index in groups[base] if index is not None)
        parts.append(f"{base}[{','.join(map(str, indices))}]" if indices else base)
    return " ".join(parts)


def except_names(sets):
    """Names for the synthesis's -except: a whole register where none of its bits stays behind a paying gate."""
    def base(bit):
        match = LAST_INDEX.match(bit)
        return match.group(1) if match else bit

    paying = {base(bit) for entry in sets.values() if entry["net_uw"] > 0 for bit in entry["bits"]}
    names = []
    for entry in sets.values():
        if entry["net_uw"] > 0:
            continue
        for bit in entry["bits"]:
            names.append(bit if base(bit) in paying else base(bit))
    return sorted(set(names))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--liberty", help="typical Liberty (default: the updated kit's, else the PDK's)")
    parser.add_argument("--period-ns", type=float, default=8.33)
    parser.add_argument("--clock-slew-ns", type=float, default=0.1224740)
    parser.add_argument("--flop-cell", default="sky130_fd_sc_hd__sdfxtp_1")
    parser.add_argument("--goal-mw", type=float, default=7.7)
    parser.add_argument("--table", required=True, help="TSV of the sets")
    parser.add_argument("--except-file", required=True, help="Tcl list of registers to leave ungated")
    parser.add_argument("--ungated", nargs="*", default=[],
                        help="registers left ungated whatever they save, such as output port registers")
    args = parser.parse_args()

    try:
        run(args)
    except CheckError as error:
        print(f"enable sets: FAIL, {error}")
        sys.exit(1)


def run(args):
    liberty = args.liberty
    if not liberty:
        kit = os.path.join(ROOT, KIT_LIBERTY)
        liberty = kit if os.path.exists(kit) else os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), PDK_LIBERTY)

    # Read the gates, their flops and their counts
    print(f"enable sets: reading {args.netlist}")
    instances, assigns = read_netlist(args.netlist)
    sets = find_sets(instances, assigns)
    print(f"enable sets: {len(sets)} gates, {sum(len(entry['bits']) for entry in sets.values())} bits")
    clocks, gates = read_counts(args.counts)
    check_counts(sets, clock_roots(instances), clocks, gates, args.counts)
    cycles = clocks["clk"]["edges"]
    print(f"enable sets: {cycles} clk cycles, {clocks['clk']['time_ns']:.0f} ns of the workload")

    # Price a clock edge from the Liberty
    energy = read_energies(liberty, args.clock_slew_ns, args.flop_cell)
    flop_edge = energy["flop_internal"] + energy["flop_wire"]
    gate_edge = energy["gate_internal"] + energy["gate_wire"]
    frequency = 1.0 / args.period_ns
    print(f"enable sets: {liberty}, clock slew {args.clock_slew_ns:.3f} ns, {energy['volts']:.2f} V")
    print(f"enable sets: {args.flop_cell} clock pin {energy['flop_internal']:.1f} fJ internal + "
          f"{energy['flop_wire']:.1f} fJ pin charge a cycle; {GATE_CELL} clock pin "
          f"{energy['gate_internal']:.1f} + {energy['gate_wire']:.1f} fJ a cycle, output "
          f"{energy['gate_open'](1):.1f} to {energy['gate_open'](10):.1f} fJ an opening (1 to 10 flops)")

    # Reckon each set in uW: fJ times GHz
    for name, entry in sets.items():
        count = gates[name]
        bits = len(entry["bits"])
        entry["clock_rate"] = count["clocks"] / cycles
        entry["load_rate"] = count["loads"] / cycles
        entry["gross_uw"] = bits * flop_edge * frequency * (entry["clock_rate"] - entry["load_rate"])
        entry["gate_uw"] = (gate_edge * frequency * entry["clock_rate"]
                            + energy["gate_open"](bits) * frequency * entry["load_rate"])
        entry["net_uw"] = entry["gross_uw"] - entry["gate_uw"]

    # Write the table
    order = sorted(sets, key=lambda name: (sets[name]["unit"], int(name.rsplit("_", 1)[1])))
    with open(args.table, "w") as handle:
        handle.write("set\tunit\tbits\tregisters\tclock_edges\tload_edges\tclock_rate\tload_rate\t"
                     "gross_mW\tgate_mW\tnet_mW\tverdict\n")
        for name in order:
            entry = sets[name]
            count = gates[name]
            handle.write(f"{name}\t{entry['unit']}\t{len(entry['bits'])}\t{register_list(entry['bits'])}\t"
                         f"{count['clocks']}\t{count['loads']}\t{entry['clock_rate']:.4f}\t{entry['load_rate']:.4f}\t"
                         f"{entry['gross_uw'] / 1000:.5f}\t{entry['gate_uw'] / 1000:.5f}\t"
                         f"{entry['net_uw'] / 1000:.5f}\t{'gate' if entry['net_uw'] > 0 else 'except'}\n")
    print(f"enable sets: table in {args.table}")

    # Sum by unit
    units = defaultdict(list)
    for name in order:
        units[sets[name]["unit"]].append(sets[name])
    print()
    print(f"{'unit':<14}{'sets':>5}{'bits':>6}{'clock':>8}{'load':>8}{'gross mW':>10}{'gate mW':>9}"
          f"{'net mW':>9}{'not paying':>12}")
    totals = defaultdict(float)
    for unit in sorted(units):
        entries = units[unit]
        bits = sum(len(entry["bits"]) for entry in entries)
        clock = sum(entry["clock_rate"] * len(entry["bits"]) for entry in entries) / bits
        load = sum(entry["load_rate"] * len(entry["bits"]) for entry in entries) / bits
        gross = sum(entry["gross_uw"] for entry in entries) / 1000
        cost = sum(entry["gate_uw"] for entry in entries) / 1000
        losing = sum(1 for entry in entries if entry["net_uw"] <= 0)
        print(f"{unit:<14}{len(entries):>5}{bits:>6}{clock:>8.3f}{load:>8.3f}{gross:>10.3f}{cost:>9.3f}"
              f"{gross - cost:>9.3f}{losing:>12}")
        for key, value in (("sets", len(entries)), ("bits", bits), ("clock", clock * bits), ("load", load * bits),
                           ("gross", gross), ("cost", cost), ("losing", losing)):
            totals[key] += value
    print(f"{'all':<14}{totals['sets']:>5.0f}{totals['bits']:>6.0f}{totals['clock'] / totals['bits']:>8.3f}"
          f"{totals['load'] / totals['bits']:>8.3f}{totals['gross']:>10.3f}{totals['cost']:>9.3f}"
          f"{totals['gross'] - totals['cost']:>9.3f}{totals['losing']:>12.0f}")
    print("rates are bit-weighted shares of the workload's clk cycles; the multiplexers are left out")

    # Set the sum against the goal
    net = totals["gross"] - totals["cost"]
    paying = sum(entry["net_uw"] for entry in sets.values() if entry["net_uw"] > 0) / 1000
    losing = [name for name in order if sets[name]["net_uw"] <= 0]
    print()
    print(f"enable sets: net saving {net:.2f} mW with every gate, against {args.goal_mw:.1f} mW to be recovered "
          f"({100 * net / args.goal_mw:.0f}%)")
    print(f"enable sets: {paying:.2f} mW with the sets that do not pay ({len(losing)}) left ungated "
          f"({100 * paying / args.goal_mw:.0f}%)")

    # List the registers of the sets that do not pay
    names = except_names(sets)
    with open(args.except_file, "w") as handle:
        handle.write("# Registers whose enable set does not pay as a clock gate on the workload\n")
        handle.write("set gating_except {\n")
        for name in names:
            handle.write(f"  {{{name}}}\n")
        if args.ungated:
            handle.write("  # Output port registers, whose clock a gate would delay past the port skew bound\n")
        for name in args.ungated:
            if name not in names:
                handle.write(f"  {{{name}}}\n")
        handle.write("}\n")
    print(f"enable sets: {len(names)} names of {sum(len(sets[name]['bits']) for name in losing)} bits "
          f"in {args.except_file}")
    for name in losing:
        entry = sets[name]
        print(f"  {name}: {len(entry['bits'])} bits, clock {entry['clock_rate']:.3f}, load "
              f"{entry['load_rate']:.3f}, net {entry['net_uw'] / 1000:+.4f} mW, {register_list(entry['bits'])}")
    print("enable sets: PASS")


if __name__ == "__main__":
    main()
