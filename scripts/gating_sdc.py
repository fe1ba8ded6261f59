#!/usr/bin/env python3
# Synthesis constraints of the gated grade

import argparse
import re
import sys

# The reset and crossing exceptions, each matched exactly once
DROPPED = [
    r"^set_max_delay \$clk_period -ignore_clock_latency -from \[get_ports \{rst_n ring_rst_n\}\]$",
    r"^set_false_path -hold -from \[get_ports \{rst_n ring_rst_n\}\]$",
    r"^set_max_delay \$clk_period -ignore_clock_latency -from \[all_registers -clock clk\] -to \[get_clocks ring_clk\]$",
    r"^set_max_delay \$clk_period -ignore_clock_latency -from \[all_registers -clock ring_clk\] -to \[get_clocks clk\]$",
    r"^set_false_path -hold -from \[get_clocks clk\] -to \[get_clocks ring_clk\]$",
    r"^set_false_path -hold -from \[get_clocks ring_clk\] -to \[get_clocks clk\]$",
]

ADDED = """
# Synthesis of the gated grade
# The synthesis keeps the multiplexer of every enable that lies on an exception's path, and it reads the
# reset and crossing bounds as covering every register of both clocks. This copy leaves them out and keeps
# the clocks apart as asynchronous, so that enables can become clock gates. Layout and sign-off read the
# constraints in full, which time the resets and crossings with their bounds.
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks ring_clk]
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        with open(args.source) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"gating-sdc: FAIL, cannot read {args.source} ({error})")

    patterns = [re.compile(pattern) for pattern in DROPPED]
    found = [0] * len(patterns)
    kept = []
    for line in lines:
        hits = [index for index, pattern in enumerate(patterns) if pattern.match(line.strip())]
        for index in hits:
            found[index] += 1
        if not hits:
            kept.append(line)
    for index, count in enumerate(found):
        if count != 1:
            sys.exit(f"gating-sdc: FAIL, {count} lines match '{DROPPED[index]}', one expected")

    with open(args.output, "w") as handle:
        handle.write("\n".join(kept) + "\n" + ADDED)
    print(f"gating-sdc: {len(DROPPED)} reset and crossing exceptions left out of {args.output}")


if __name__ == "__main__":
    main()
