#!/usr/bin/env python3
"""Clock gate test inputs"""

import argparse
import re
import sys
import time

from scan_sim import BUFFER, INVERTER, SCAN_CLOCK_GATE, UNIT_GATE, Netlist

PLAIN_CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__dlclkp_\d+$")
TIE = re.compile(r"__conb_\d+$")
UNITS = ("resample", "focus", "mapupd", "smooth", "blend")
FAULTS_SHOWN = 20
LABELS = {
    "tied": "tied test input",
    "open": "open test input",
    "wrong": "wrong test input",
    "inverted": "inverted test input",
    "no test input": "no test input",
    "unit gates": "unit gates",
}


class GateNetlist(Netlist):
    """A netlist that keeps constant bits as nets named like 1'b0."""

    def expression(self, items):
        if len(items) == 1 and items[0][0] == "number":
            return constant_bits(items[0][1])
        return super().expression(items)

    def instance(self, items):
        words = [value for _, value in items]
        if len(items) < 4 or items[0][0] not in ("name", "escaped") or words[-1] != ")" or \
                (items[1][0] not in ("name", "escaped") and words[1] != "#"):
            raise ValueError(f"cannot read the statement {' '.join(words[:8])}")
        super().instance(items)


def constant_bits(literal):
    """Return the bits of a Verilog number, most significant first, as 1'b0, 1'b1 or 1'bx."""
    if "'" not in literal:
        value = int(literal)
        return [f"1'b{bit}" for bit in format(value, "032b")]
    size, _, rest = literal.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "d":
        bits = format(int(digits), "b") if digits.isdigit() else "x"
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += "x" * step
            else:
                bits += format(int(digit, 16), f"0{step}b")
    width = int(size) if size else max(len(bits), 32)
    bits = bits[-width:].rjust(width, "x" if bits[0] == "x" else "0")
    return [f"1'b{bit}" for bit in bits]


def trace_test_input(netlist, gate):
    """Follow a gate's SCE back to an input port.

    Return (port, buffers, inverters) on a traced path, or (None, kind, detail) where kind is
    tied, open or wrong.
    """
    _, connections = netlist.instances[gate]
    net = connections.get("SCE")
    if net is None:
        return None, "open", "SCE is not connected"
    buffers = []
    inverters = []
    for _ in range(256):
        net = netlist.find(net)
        if net.startswith("1'b"):
            return None, "tied", f"SCE is the constant {net}"
        ports = [port for port in netlist.port_of.get(net, [])
                 if netlist.ports.get(port.split("[")[0]) == "input"]
        if ports:
            return ports[0], buffers, inverters
        if net not in netlist.driver:
            return None, "open", f"net {net} has no driver"
        name, pin = netlist.driver[net]
        master = netlist.instances[name][0]
        if TIE.search(master):
            return None, "tied", f"net {net} is tied by {name} ({master}, pin {pin})"
        if BUFFER.search(master):
            buffers.append(name)
        elif INVERTER.search(master):
            inverters.append(name)
        else:
            return None, "wrong", f"net {net} is driven by {name} ({master}, pin {pin}), not a buffer"
        net = netlist.instances[name][1].get("A")
        if net is None:
            return None, "open", f"the input of {name} is not connected"
    return None, "wrong", "SCE passes more than 256 buffers"


def main():
    parser = argparse.ArgumentParser(description="Trace the test input of every scan clock gate to its port")
    parser.add_argument("netlist", help="flat layout netlist")
    parser.add_argument("--top", default="fse_top")
    options = parser.parse_args()

    # Read the netlist
    print(f"clock-gates: reading {options.netlist}", flush=True)
    began = time.time()
    try:
        netlist = GateNetlist(options.netlist, options.top)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"clock-gates: FAIL, cannot read the netlist: {error}")
        return 1
    print(f"clock-gates: {len(netlist.instances)} instances read in {time.time() - began:.1f} s", flush=True)
    for port in ("scan_en", "scan_mode"):
        if netlist.ports.get(port) != "input":
            print(f"clock-gates: FAIL, the netlist has no input port {port}")
            return 1

    # Sort the gates
    unit_gates = []
    inferred_gates = []
    plain_gates = []
    for name, (master, _) in netlist.instances.items():
        if SCAN_CLOCK_GATE.search(master):
            (unit_gates if UNIT_GATE.match(name) else inferred_gates).append(name)
        elif PLAIN_CLOCK_GATE.search(master):
            plain_gates.append(name)
    print(f"clock-gates: {len(unit_gates) + len(inferred_gates)} scan clock gates, {len(unit_gates)} unit gates, "
          f"{len(inferred_gates)} inferred gates, {len(plain_gates)} gates without a test input", flush=True)
    if not unit_gates and not inferred_gates:
        print("clock-gates: FAIL, the netlist holds no sdlclkp")
        return 1

    faults = []
    found_units = sorted(UNIT_GATE.match(name).group(1) for name in unit_gates)
    if found_units != sorted(UNITS):
        faults.append(("unit gates", "u_gate_*.u_cell", f"found for {', '.join(found_units) or 'no unit'}, "
                                                        f"expected for {', '.join(UNITS)}"))
    for name in plain_gates:
        faults.append(("no test input", name, f"{netlist.instances[name][0]} is a clock gate without SCE"))

    # Trace each gate to its port
    for group, gates, expected in (("unit", unit_gates, "scan_mode"), ("inferred", inferred_gates, "scan_en")):
        buffers = set()
        inverters = set()
        depths = []
        for name in sorted(gates):
            port, found, detail = trace_test_input(netlist, name)
            if port is None:
                faults.append((found, name, detail))
                continue
            if port == expected:
                buffers.update(found)
                inverters.update(detail)
                depths.append(len(found) + len(detail))
            # Pairs of inverters keep the polarity, as the repairs build them on the scan_en tree
            if len(detail) % 2:
                faults.append(("inverted", name, f"SCE reaches {port} inverted, through {', '.join(detail)}"))
            elif port != expected:
                faults.append(("wrong", name, f"SCE reaches {port}, not {expected}"))

        # Report the tree
        if depths:
            print(f"clock-gates: {len(depths)} of {len(gates)} {group} gates reach {expected} through a tree of "
                  f"{len(buffers)} {'buffer' if len(buffers) == 1 else 'buffers'} and {len(inverters)} "
                  f"{'inverter' if len(inverters) == 1 else 'inverters'}, {min(depths)} to {max(depths)} cells deep",
                  flush=True)
        elif gates:
            print(f"clock-gates: none of {len(gates)} {group} gates reaches {expected}", flush=True)
        else:
            print(f"clock-gates: no {group} gates", flush=True)

    if faults:
        for kind, name, detail in faults[:FAULTS_SHOWN]:
            print(f"clock-gates: {name}: {LABELS[kind]}, {detail}")
        if len(faults) > FAULTS_SHOWN:
            print(f"clock-gates: {len(faults) - FAULTS_SHOWN} more faults not shown")
        kinds = {}
        for kind, _, _ in faults:
            kinds[kind] = kinds.get(kind, 0) + 1
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        print(f"clock-gates: FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'} ({summary})")
        return 1
    print(f"clock-gates: PASS, {len(unit_gates)} unit gates on scan_mode and {len(inferred_gates)} inferred gates "
          f"on scan_en")
    return 0


if __name__ == "__main__":
    sys.exit(main())
