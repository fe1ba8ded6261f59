#!/usr/bin/env python3
"""Layout checks for CI against the pending list"""

import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def read_summary(path):
    values = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2:
            raise SystemExit(f"check_flow: unparsed line in {path}: {line!r}")
        values[parts[0]] = parts[1]
    return values


def count_router_violations(path):
    if not path.exists():
        raise SystemExit(f"check_flow: missing router report {path}")
    return sum(1 for line in path.read_text().splitlines() if line.startswith("violation type"))


def count_unmatched(log):
    pattern = re.compile(r"\[WARNING STA-\d+\].*(not found|no matches|matches nothing)", re.IGNORECASE)
    return sum(1 for line in log.read_text().splitlines() if pattern.search(line))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--drc", type=Path)
    parser.add_argument("--pending", default=Path("signoff/pending"), type=Path)
    args = parser.parse_args()

    for path in (args.summary, args.log):
        if not path.exists():
            print(f"check_flow: missing {path}")
            return 1
    values = read_summary(args.summary)
    pending = read_pending(args.pending)
    stage = values.get("stage", "")
    routed = stage.startswith("6_")

    # Collect each finding under the pending key that may list it
    findings = []

    def need(key, label):
        if key not in values:
            print(f"check_flow: {args.summary} has no {key}")
            findings.append(("flow_report", f"missing {key}"))
            return None
        return values[key]

    problems = int(need("setup_problems", "unconstrained") or 0)
    if problems:
        findings.append(("flow_constraints", f"{problems} unconstrained endpoints or clocking problems"))
    unmatched = count_unmatched(args.log)
    if unmatched:
        findings.append(("flow_constraints", f"{unmatched} constraints that match nothing"))
    if need("placement_legal", "placement") != "1":
        findings.append(("flow_placement", "placement or macros not legal"))
    open_supply = int(need("unconnected_supply_pins", "supply") or 0)
    if open_supply:
        findings.append(("flow_supply", f"{open_supply} unconnected supply pins"))
    for net in ("VDD", "VSS"):
        if need(f"power_grid_{net}", "grid") != "1":
            findings.append(("flow_supply", f"power grid of {net} fails its check"))
    if not routed:
        findings.append(("flow_route", f"the flow stopped at {stage}, before detailed routing"))
    else:
        unrouted = int(need("unrouted_nets", "routing") or 0)
        if unrouted:
            findings.append(("flow_unrouted", f"{unrouted} signal nets without wires"))
        violations = count_router_violations(args.drc)
        print(f"router violations: {violations}")
        if violations:
            findings.append(("flow_router_drc", f"{violations} router violations"))
    for key, value in values.items():
        if key == "setup_slack" and float(value) < 0:
            findings.append(("flow_setup_slack", f"{key} {value} ns"))
        if key == "hold_slack" and float(value) < 0:
            findings.append(("flow_hold_slack", f"{key} {value} ns"))

    # Judge each finding against the pending list
    for key, value in sorted(values.items()):
        print(f"  {key} = {value}")
    failed = 0
    for key, text in findings:
        if key in pending:
            print(f"LISTED  {key}: {text} (pending: {pending[key]})")
        else:
            print(f"FAIL    {key}: {text}")
            failed += 1
    print(f"check_flow: {len(findings)} findings, {failed} not listed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
