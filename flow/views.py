#!/usr/bin/env python3
"""Run-time SRAM views"""
import os
import re
import sys

MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"


def main():
    out_dir = sys.argv[1]
    kit = os.path.join(os.environ["PDK_ROOT"], os.environ.get("PDK", "sky130A"), "libs.ref", "sky130_sram_macros")
    os.makedirs(out_dir, exist_ok=True)

    # Drop the 0.04 ns input slew limit, which no cell of the kit meets
    with open(os.path.join(kit, "lib", MASTER + "_TT_1p8V_25C.lib")) as handle:
        liberty = handle.read()
    limits = len(re.findall(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", liberty, re.M))
    liberty = re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", liberty, flags=re.M)
    with open(os.path.join(out_dir, MASTER + ".lib"), "w") as handle:
        handle.write(liberty)
    print(f"views: removed {limits} input slew limits from the SRAM Liberty")

    # Give every input pin a gate area, so that the router protects it
    with open(os.path.join(kit, "lef", MASTER + ".lef")) as handle:
        lef = handle.read()
    lef = lef.replace("VERSION 5.4 ;", "VERSION 5.7 ;", 1)
    pins = 0

    def add_gate(match):
        nonlocal pins
        pins += 1
        return match.group(0) + "\n      ANTENNAGATEAREA 0.06 ;"

    lef = re.sub(r"^(\s*)PIN \S+\n\s*DIRECTION INPUT ;", add_gate, lef, flags=re.M)
    with open(os.path.join(out_dir, MASTER + ".lef"), "w") as handle:
        handle.write(lef)
    print(f"views: added a gate area to {pins} SRAM input pins")
    if limits == 0 or pins == 0:
        print("views: the kit's SRAM views no longer match this script", file=sys.stderr)
        sys.exit(1)

    # Take the gate area off the antenna diode, which the kit's cell LEF counts as a gate.
    # Counted so, a diode cut a net's ratio about fourfold in the router's check, and
    # sign-off's check, which reads no such area, found nets over the rule.
    cells = os.path.join(os.environ["PDK_ROOT"], os.environ.get("PDK", "sky130A"), "libs.ref", "sky130_fd_sc_hd", "lef")
    with open(os.path.join(cells, "sky130_fd_sc_hd.lef")) as handle:
        lef = handle.read()
    diode = re.compile(r"(MACRO sky130_fd_sc_hd__diode_2\n.*?)^\s*ANTENNAGATEAREA [0-9.]+ ;\n(.*?^END sky130_fd_sc_hd__diode_2\n)", re.M | re.S)
    lef, found = diode.subn(r"\1\2", lef)
    if found != 1:
        print("views: the kit's diode view no longer matches this script", file=sys.stderr)
        sys.exit(1)
    with open(os.path.join(out_dir, "sky130_fd_sc_hd.lef"), "w") as handle:
        handle.write(lef)
    print("views: removed the gate area of the antenna diode from the cell LEF")


if __name__ == "__main__":
    main()
