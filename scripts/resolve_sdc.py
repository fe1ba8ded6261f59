#!/usr/bin/env python3
"""Mode SDCs with the period resolved"""
import argparse
import os
import re
import sys

VARIABLE = "FSE_CLK_PERIOD"
BLOCK = re.compile(r"^set[ \t]+(\w+)[ \t]+(\S+)[ \t]*\n"
                   r"if[ \t]*\{\[info[ \t]+exists[ \t]+::env\(" + VARIABLE + r"\)\]\}[ \t]*\{[ \t]*\n"
                   r"[ \t]*set[ \t]+\1[ \t]+\$::env\(" + VARIABLE + r"\)[ \t]*\n"
                   r"\}[ \t]*\n", re.M)
NUMBER = re.compile(r"\d+(?:\.\d+)?|\.\d+")


class ResolveError(Exception):
    pass


def check_number(text, what):
    if not NUMBER.fullmatch(text) or float(text) <= 0:
        raise ResolveError(f"{what} is {text!r}, not a positive number of ns")
    return text


def resolve(text, period=None):
    """Return the text with the block resolved, its variable's name, the period written and the uses replaced"""
    blocks = list(BLOCK.finditer(text))
    if len(blocks) != 1:
        raise ResolveError(f"{len(blocks)} blocks that take a period from {VARIABLE}, where one is expected")
    block = blocks[0]
    name, default = block.group(1), block.group(2)
    value = check_number(period, VARIABLE) if period is not None else check_number(default, f"the default of {name}")
    rest = text[block.end():]
    use = re.compile(r"\$(?:\{" + name + r"\}|" + name + r"\b)")
    rest, uses = use.subn(value, rest)
    lookups = [line for line in rest.splitlines() if VARIABLE in line and not line.lstrip().startswith("#")]
    if lookups:
        raise ResolveError(f"{VARIABLE} is read again after the block: {lookups[0].strip()}")
    resolved = f"# The hand-off's copy: this build's value in place of the lookup\nset {name} {value}\n"
    return text[:block.start()] + resolved + rest, name, value, uses


def main():
    parser = argparse.ArgumentParser(description=f"Copy mode SDCs with the period from {VARIABLE} resolved")
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("sdc", nargs="+", help="mode SDCs to copy")
    args = parser.parse_args()
    period = os.environ.get(VARIABLE)
    source = f"{VARIABLE}" if period is not None else "the default"
    for path in args.sdc:
        target = os.path.join(args.out, os.path.basename(path))
        try:
            with open(path) as handle:
                text, name, value, uses = resolve(handle.read(), period)
            with open(target, "w") as handle:
                handle.write(text)
        except (OSError, ResolveError) as error:
            print(f"resolve_sdc: {path}: {error}")
            sys.exit(1)
        places = "place" if uses == 1 else "places"
        print(f"resolve_sdc: {path} to {target}: {name} is {value} ns from {source}, written in {uses} {places}")


if __name__ == "__main__":
    main()
