#!/usr/bin/env python3
"""Clock tree report of the routed layout"""

import argparse
import math
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

SRAM_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"
CORNERS = {
    "slow": ("ss_100C_1v60", "max"),
    "fast": ("ff_n40C_1v95", "min"),
    "typical": ("tt_025C_1v80", "nom"),
}
COLUMNS = ["corner", "clock", "kind", "pin", "cell", "source", "early", "late", "port", "slew"]
SLEW_CORNER = "typical"
QUIET_PORTS = "rst_n ring_rst_n scan_in* scan_out* scan_en scan_mode"
SHOWN = 10

# Exit codes
MISSED = 1
UNMEASURED = 2


class Unmeasured(Exception):
    pass


def corner_files(args, corner):
    kit = Path(os.environ["PDK_ROOT"]) / "sky130A"
    library, rules = CORNERS[corner]
    liberty = kit / "libs.ref/sky130_fd_sc_hd/lib" / f"sky130_fd_sc_hd__{library}.lib"
    rules_file = kit / "libs.tech/openlane" / f"rules.openrcx.sky130A.{rules}.calibre"
    # Take the cells' views and the extraction rules from an updated kit where one is given
    if args.kit_dir:
        liberty = args.kit_dir / f"sky130_fd_sc_hd__{library}.lib"
        rules_file = args.kit_dir / f"rules.openrcx.sky130A.{rules}.calibre"
    files = {
        "CLOCK_REPORT_LIBERTY": liberty,
        "CLOCK_REPORT_SRAM_LIBERTY": args.layout_dir / "views" / f"{SRAM_MASTER}.lib",
        "CLOCK_REPORT_SDC": args.sdc,
    }
    if args.netlist:
        files["CLOCK_REPORT_NETLIST"] = args.netlist
    else:
        files["CLOCK_REPORT_DB"] = args.db or args.layout_dir / "final.odb"
        files["CLOCK_REPORT_RULES"] = rules_file
    if args.extract_def:
        files["OPENRCX_DEF"] = args.extract_def
        files["OPENRCX_TECH_LEF"] = args.kit_dir / "sky130_fd_sc_hd__nom.tlef" if args.kit_dir else \
            kit / "libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"
        files["OPENRCX_CELL_LEF"] = args.layout_dir / "views" / "sky130_fd_sc_hd.lef"
        files["OPENRCX_FILL_LEF"] = kit / "libs.ref/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef"
        files["OPENRCX_SRAM_LEF"] = args.layout_dir / "views" / f"{SRAM_MASTER}.lef"
        files["OPENRCX_SCRIPT"] = Path(__file__).resolve().parent.parent / "flow" / "openrcx.tcl"
    return files


def extract_openrcx(args, corner, files):
    """Extract the routed DEF with OpenROAD's extractor, the one that sign-off runs, into the corner's SPEF"""
    spef = args.out / f"{corner}_openrcx.spef"
    log = args.out / f"{corner}_openrcx.log"
    spef.unlink(missing_ok=True)
    env = dict(os.environ)
    env["OPENRCX_LEFS"] = " ".join(str(files[key]) for key in
                                   ("OPENRCX_TECH_LEF", "OPENRCX_CELL_LEF", "OPENRCX_FILL_LEF", "OPENRCX_SRAM_LEF"))
    env["OPENRCX_DEF"] = str(files["OPENRCX_DEF"])
    env["OPENRCX_RULES"] = str(files["CLOCK_REPORT_RULES"])
    env["OPENRCX_SPEF"] = str(spef)
    command = ["openroad", "-exit", "-no_splash", "-threads", "1", "-log", str(log), str(files["OPENRCX_SCRIPT"])]
    print(f"clock_report: {corner}: OpenROAD extraction of {files['OPENRCX_DEF']} started, log {log}", flush=True)
    try:
        result = subprocess.run(command, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    except OSError as error:
        raise Unmeasured(f"OpenROAD did not start: {error}")
    if result.returncode != 0:
        raise Unmeasured(f"OpenROAD's extraction exited with {result.returncode}, see {log}")
    if not spef.exists() or spef.stat().st_size == 0:
        raise Unmeasured(f"OpenROAD's extraction wrote no {spef}, see {log}")
    return spef


def run_session(args, corner, files):
    tsv = args.out / f"{corner}.tsv"
    log = args.out / f"{corner}.log"
    tsv.unlink(missing_ok=True)

    env = {key: value for key, value in os.environ.items() if not key.startswith("CLOCK_REPORT_")}
    env.update({key: str(path) for key, path in files.items()})
    env["CLOCK_REPORT_CORNER"] = corner
    env["CLOCK_REPORT_TSV"] = str(tsv)
    env["CLOCK_REPORT_SPEF"] = str(args.out / f"{corner}.spef")
    if args.extract_def:
        env["CLOCK_REPORT_SPEF_IN"] = str(extract_openrcx(args, corner, files))
    env["CLOCK_REPORT_SRAM_MASTER"] = SRAM_MASTER
    env["CLOCK_REPORT_QUIET_PORTS"] = args.quiet_ports
    if args.netlist:
        env["CLOCK_REPORT_TOP"] = args.top

    # Fill the log path into the tool command, or keep the session's output as the log
    words = shlex.split(args.tool)
    own_log = any("{log}" in word for word in words)
    command = [word.replace("{log}", str(log)) for word in words]
    print(f"clock_report: {corner}: timing session started, log {log}", flush=True)
    started = time.monotonic()
    try:
        result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise Unmeasured(f"the tool did not start: {error}")
    if not own_log:
        log.write_text(result.stdout)
    print(f"clock_report: {corner}: session ended after {time.monotonic() - started:.0f} s", flush=True)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise Unmeasured(f"the tool exited with {result.returncode}:\n{tail}")
    if not tsv.exists():
        raise Unmeasured(f"the tool wrote no {tsv}")
    return tsv


def read_arrivals(tsv, corner):
    rows = []
    lines = tsv.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Unmeasured(f"{tsv} does not begin with the expected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Unmeasured(f"unparsed line {number} of {tsv}: {line!r}")
        row = dict(zip(COLUMNS, fields))
        if row["corner"] != corner or row["kind"] not in ("register", "macro") or row["port"] not in ("-", "in", "out", "both"):
            raise Unmeasured(f"unparsed line {number} of {tsv}: {line!r}")
        for key in ("early", "late", "slew"):
            if row[key] == "-":
                row[key] = None
                continue
            try:
                row[key] = float(row[key])
            except ValueError:
                raise Unmeasured(f"unparsed line {number} of {tsv}: {line!r}")
            if not math.isfinite(row[key]) or (key == "slew" and row[key] < 0):
                raise Unmeasured(f"unparsed line {number} of {tsv}: {line!r}")
        rows.append(row)
    return rows


def report_over(failures, label, kind, rows, mean, bound):
    rows = sorted(rows, key=lambda row: -abs(row["late"] - mean))
    for row in rows[:SHOWN]:
        failures.append((MISSED, f"{label}: {kind} {row['pin']} arrives at {row['late']:.3f} ns, "
                                 f"{row['late'] - mean:+.4f} ns from the registers' mean, over the {bound:.3f} ns bound",
                         kind, label))
    if len(rows) > SHOWN:
        failures.append((MISSED, f"{label}: {len(rows) - SHOWN} more {kind}s over the {bound:.3f} ns bound", kind, label))


def read_pending(path):
    """Rows of the pending list by key"""
    rows = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def pin_kind(row):
    return "SRAM pin" if row["kind"] == "macro" else "register pin"


def judge_slews(args, corner, label, pins, failures):
    worst = max(pins, key=lambda row: row["slew"])
    notes = []
    over = []
    if args.max_pin_slew is not None:
        over = sorted((row for row in pins if row["slew"] > args.max_pin_slew), key=lambda row: -row["slew"])
        judged = "" if corner == SLEW_CORNER else f", judged at {SLEW_CORNER} only"
        notes.append(f"{len(over)} of {len(pins)} over the {args.max_pin_slew:.3f} ns bound{judged}")
    if args.pin_slew_aim is not None:
        aimed = sum(row["slew"] > args.pin_slew_aim for row in pins)
        notes.append(f"{aimed} over the {args.pin_slew_aim:.3f} ns aim")
    shown = f"   ({', '.join(notes)})" if notes else ""
    print(f"  {'largest pin slew':<22} {worst['slew']:>12.3f}   {worst['pin']}{shown}")
    if corner != SLEW_CORNER:
        return

    # List the worst pins over the bound
    for row in over[:SHOWN]:
        failures.append((MISSED, f"{label}: {pin_kind(row)} {row['pin']} has a slew of {row['slew']:.3f} ns, "
                                 f"over the {args.max_pin_slew:.3f} ns bound"))
    if len(over) > SHOWN:
        failures.append((MISSED, f"{label}: {len(over) - SHOWN} more clock pins over the {args.max_pin_slew:.3f} ns slew bound"))


def judge_clock(args, corner, clock, rows, failures, offsets):
    registers = [row for row in rows if row["kind"] == "register" and row["clock"] == clock]
    macros = [row for row in rows if row["kind"] == "macro" and row["clock"] == clock]
    label = f"{corner} {clock}"

    # Check that every sink has an arrival
    if not registers:
        failures.append((UNMEASURED, f"{label}: no register sinks found"))
        return
    missing = [row["pin"] for row in registers if row["late"] is None]
    if missing:
        failures.append((UNMEASURED, f"{label}: {len(missing)} register clock pins without an arrival, first {missing[0]}"))
        return

    # Summarize the register arrivals
    times = [row["late"] for row in registers]
    mean = sum(times) / len(times)
    skew = max(times) - min(times)
    print(f"{label}")
    print(f"  {'registers':<22} {len(times):>6}   min {min(times):.3f}   mean {mean:.3f}   max {max(times):.3f}   skew {skew:.3f}")
    if args.max_skew is not None and skew > args.max_skew:
        failures.append((MISSED, f"{label}: register skew {skew:.3f} ns is over the {args.max_skew:.3f} ns bound",
                         "register skew", label))

    # Take the slews of the clock's own pins, once for each pin
    pins = {row["pin"]: row for row in registers + macros}
    if all(row["slew"] is not None for row in pins.values()):
        judge_slews(args, corner, label, list(pins.values()), failures)

    # Compare the SRAM clock pins and the port registers with the registers' mean
    ports = [row for row in registers if row["port"] != "-"]
    for kind, group in (("SRAM pin", macros), ("port register", ports)):
        for row in group:
            offsets.append([corner, clock, kind, row["pin"], f"{row['late']:.4f}", f"{row['late'] - mean:+.4f}"])
    if macros:
        ordered = sorted(macros, key=lambda row: row["late"])
        for name, row in (("earliest SRAM pin", ordered[0]), ("latest SRAM pin", ordered[-1])):
            print(f"  {name:<22} {row['late']:>12.3f}   offset {row['late'] - mean:+.3f}   {row['pin']}")
        over = [row for row in ordered if abs(row["late"] - mean) > args.max_macro_offset]
        report_over(failures, label, "SRAM pin", over, mean, args.max_macro_offset)
    else:
        print(f"  {'SRAM pins':<22} {'none':>6}")
    # Show the port registers without a bound, because sign-off holds them to its port window
    if not ports:
        print(f"  {'port registers':<22} {'none':>6}")
        return
    worst = max(ports, key=lambda row: abs(row["late"] - mean))
    offset = worst["late"] - mean
    print(f"  {'worst port register':<22} {worst['late']:>12.3f}   offset {offset:+.3f}   {worst['pin']} ({len(ports)} port registers)")


def judge_corner(args, corner, rows, failures, offsets):
    # Check the SRAM pins that no clock reaches
    macros = [row for row in rows if row["kind"] == "macro"]
    if not macros:
        failures.append((UNMEASURED, f"{corner}: no {SRAM_MASTER} clock pins found"))
    for row in macros:
        if row["clock"] == "-" or row["late"] is None:
            failures.append((UNMEASURED, f"{corner}: SRAM pin {row['pin']} has no clock arrival"))

    # Check that every clock pin has a slew
    unslewed = sorted({row["pin"] for row in rows if row["slew"] is None})
    if unslewed:
        failures.append((UNMEASURED, f"{corner}: {len(unslewed)} clock pins without a slew, first {unslewed[0]}"))

    # Show that the arrivals carry no derate, where early and late would differ
    spread = max((row["late"] - row["early"] for row in rows if row["late"] is not None), default=0.0)
    print(f"{corner}: arrivals in ns from the clock edge, without the constraints' derates "
          f"(early and late differ by at most {spread:.3f} ns), SRAM pins loaded as its typical view gives")

    for clock in args.clocks:
        judge_clock(args, corner, clock, rows, failures, offsets)
    others = sorted({row["clock"] for row in rows} - set(args.clocks) - {"-"})
    if others:
        print(f"{corner}: clocks not reported: {' '.join(others)}")

    # Close the corner with its largest pin slew
    slewed = [row for row in rows if row["slew"] is not None]
    if slewed and not unslewed:
        worst = max(slewed, key=lambda row: row["slew"])
        print(f"{corner}: largest clock pin slew {worst['slew']:.3f} ns, {pin_kind(worst)} {worst['pin']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True, help="command of one timing session; {log} is replaced by the log path")
    parser.add_argument("--out", type=Path, default=Path("build/clock_report"))
    parser.add_argument("--layout-dir", type=Path, default=Path(os.environ.get("LAYOUT_DIR") or "build/layout"))
    parser.add_argument("--db", type=Path, help="routed database, default final.odb of the layout folder")
    parser.add_argument("--kit-dir", type=Path, help="folder of an updated kit's Liberty and extraction rules, default the installed kit")
    parser.add_argument("--netlist", type=Path, help="netlist timed without parasitics instead of a database")
    parser.add_argument("--extract-def", type=Path, metavar="DEF",
                        help="routed DEF of the database, extracted by OpenROAD, sign-off's extractor, instead of the timing tool")
    parser.add_argument("--listed", nargs=2, metavar=("KEY", "CORNER"),
                        help="pending row that lists the clk SRAM pin offsets over the bound at CORNER as an open miss")
    parser.add_argument("--listed-skew", nargs=2, action="append", default=[], metavar=("KEY", "CORNER"),
                        help="pending row that lists the clk register skew over the bound at CORNER as an open miss")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--top")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/fse_func.sdc"))
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--quiet-ports", default=QUIET_PORTS, help="ports that mark no port register")
    parser.add_argument("--max-macro-offset", type=float, default=0.5)
    parser.add_argument("--max-skew", type=float)
    parser.add_argument("--max-pin-slew", type=float, metavar="NS", help=f"clock pin slew bound, judged at {SLEW_CORNER}")
    parser.add_argument("--pin-slew-aim", type=float, metavar="NS", help="clock pin slew aim, reported and never judged")
    args = parser.parse_args()
    if args.netlist and not args.top:
        parser.error("--netlist needs --top")
    if args.netlist and args.extract_def:
        parser.error("--extract-def needs a routed database, not --netlist")
    if args.max_pin_slew is not None and SLEW_CORNER not in args.corners:
        parser.error(f"--max-pin-slew is judged at {SLEW_CORNER}, which --corners leaves out")
    if "PDK_ROOT" not in os.environ:
        print("clock_report: PDK_ROOT is not set")
        return UNMEASURED

    # Check every input before the first session
    missing = []
    for corner in args.corners:
        missing += [path for path in corner_files(args, corner).values() if not Path(path).exists()]
    if missing:
        for path in dict.fromkeys(missing):
            print(f"clock_report: missing {path}")
        return UNMEASURED
    args.out.mkdir(parents=True, exist_ok=True)
    if args.kit_dir:
        print(f"clock_report: cells and extraction rules of {args.kit_dir}", flush=True)

    # Read the pending rows that list SRAM pin offsets or the register skew as open misses, where they are named
    listings = {}
    for kind, named in (("SRAM pin", [args.listed] if args.listed else []), ("register skew", args.listed_skew)):
        for key, corner in named:
            if corner not in CORNERS:
                parser.error(f"a listing names no corner of {', '.join(CORNERS)}: {corner}")
            if not args.pending.exists():
                print(f"clock_report: missing {args.pending}")
                return UNMEASURED
            reason = read_pending(args.pending).get(key)
            if reason is None:
                print(f"clock_report: {key} is not a row of {args.pending}")
                return UNMEASURED
            listings[(kind, f"{corner} clk")] = (key, reason)

    # Time one corner per session, since corners in one session mix their clock latencies
    failures = []
    offsets = [["corner", "clock", "kind", "pin", "arrival", "offset"]]
    for corner in args.corners:
        try:
            tsv = run_session(args, corner, corner_files(args, corner))
            rows = read_arrivals(tsv, corner)
        except Unmeasured as error:
            failures.append((UNMEASURED, f"{corner}: {error}"))
            continue
        judge_corner(args, corner, rows, failures, offsets)

    # Write the offset of every SRAM pin and port register from its clock's register mean
    offsets_file = args.out / "offsets.tsv"
    offsets_file.write_text("".join("\t".join(row) + "\n" for row in offsets))
    print(f"clock_report: offsets written to {offsets_file}, arrivals of every sink to {args.out}/CORNER.tsv")

    # Show the misses that a pending row lists as open at its corner; every other failure fails
    unlisted = []
    for failure in failures:
        code, text = failure[:2]
        if tuple(failure[2:]) in listings:
            key, reason = listings[tuple(failure[2:])]
            print(f"LISTED {text} (pending {key}: {reason})")
        else:
            unlisted.append((code, text))
    for code, text in unlisted:
        print(f"FAIL {text}")
    if unlisted:
        print(f"clock_report: {len(unlisted)} failures")
        return max(code for code, text in unlisted)
    if len(unlisted) < len(failures):
        print(f"clock_report: every bound met at {', '.join(args.corners)} but the listed misses")
        return 0
    print(f"clock_report: every bound met at {', '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
