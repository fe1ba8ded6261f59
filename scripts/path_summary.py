#!/usr/bin/env python3
# Worst paths of a timing report

import argparse
import re
import sys
from pathlib import Path

STAGE = re.compile(r"^\s*(?P<numbers>(?:-?\d+(?:\.\d+)?\s+)+)[\^v]\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)")
EDGE = re.compile(r"^\s+[-\d.]+\s+(-?\d+\.\d+)\s+clock \S+ \((?:rise|fall) edge\)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|hold|wire|split|max_length)\d+/")


class ReportError(Exception):
    pass


def read_paths(path):
    text = path.read_text()
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        start = lines[0].split()[1]
        end = next((line.split()[1] for line in lines if line.startswith("Endpoint: ")), None)
        group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), "")
        slack = next((float(m.group(1)) for m in map(SLACK.match, lines) if m), None)
        if end is None or slack is None:
            raise ReportError(f"{path}: a path from {start} has no endpoint or slack")
        kind = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Type:")), None)
        if kind not in ("max", "min"):
            raise ReportError(f"{path}: a path from {start} has no path type")
        check = "setup" if kind == "max" else "hold"
        for line in lines[1:4]:
            found = re.search(r"\((\w+) check against", line)
            if found:
                check = found.group(1)

        # Split the launch clock, the data path and the capture clock
        arrival_index = next((i for i, line in enumerate(lines) if "data arrival time" in line), None)
        if arrival_index is None:
            raise ReportError(f"{path}: a path from {start} has no arrival time")
        stages = []
        for line in lines[:arrival_index]:
            match = STAGE.match(line)
            if match:
                numbers = [float(word) for word in match.group("numbers").split()]
                if len(numbers) < 2:
                    raise ReportError(f"{path}: unparsed line in a path from {start}: {line.strip()}")
                slew = numbers[-3] if len(numbers) >= 3 else 0.0
                stages.append((match.group("pin"), match.group("cell"), numbers[-2], numbers[-1], slew))
        start_pin = next((i for i, stage in enumerate(stages) if stage[0].startswith(start + "/")), None)
        launch = stages[start_pin][3] if start_pin is not None else 0.0
        data = stages[start_pin + 1:] if start_pin is not None else [s for s in stages if not s[1].startswith("sky130_fd_sc_hd__clk")]
        # Paths under a maximum delay have no clock edge of their own
        edges = [float(m.group(1)) for m in (EDGE.match(line) for line in lines) if m]
        if start_pin is None or not edges:
            edges.insert(0, 0.0)
        edges += [None] * (2 - len(edges))
        launch -= edges[0]
        capture = None
        for line in lines[arrival_index + 1:]:
            match = STAGE.match(line)
            if match and match.group("pin").startswith(end + "/") and edges[1] is not None:
                capture = float(match.group("numbers").split()[-1]) - edges[1]
        arrival = data[-1][3] if data else launch + edges[0]
        worst = max(data[:-1] or data, key=lambda stage: stage[2]) if data else None
        paths.append({
            "start": start,
            "end": end,
            "group": group,
            "check": check,
            "slack": slack,
            "launch": launch,
            "capture": capture,
            "data": arrival - launch - edges[0],
            "cells": len({stage[0].rsplit("/", 1)[0] for stage in data[:-1]}),
            "repair_buffers": len({stage[0].rsplit("/", 1)[0] for stage in data[:-1] if REPAIR_BUFFER.match(stage[0])}),
            "worst_stage": worst,
            "worst_slew": max((stage[4] for stage in data), default=0.0),
        })
    if not paths:
        raise ReportError(f"{path}: no path found")
    return paths


def main():
    parser = argparse.ArgumentParser(description="List the worst paths of timing reports")
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    status = 0
    for report in args.reports:
        try:
            paths = read_paths(report)
        except (OSError, ReportError) as error:
            print(f"path_summary: FAIL {error}")
            status = 1
            continue
        paths.sort(key=lambda path: path["slack"])
        print(f"== {report}: {len(paths)} paths read, the {min(args.count, len(paths))} worst")
        for path in paths[:args.count]:
            skew = "" if path["capture"] is None else f", clock latency {path['launch']:.3f} at the start, {path['capture']:.3f} at the end"
            stage = path["worst_stage"]
            largest = f"{stage[1].replace('sky130_fd_sc_hd__', '')} {stage[0]} {stage[2]:.3f}" if stage else "none"
            print(f"{path['slack']:+.3f} {path['check']} [{path['group']}] {path['start']} -> {path['end']}")
            print(f"       data {path['data']:.3f} ns over {path['cells']} cells ({path['repair_buffers']} repair buffers){skew}, "
                  f"largest stage {largest}, worst slew {path['worst_slew']:.3f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
