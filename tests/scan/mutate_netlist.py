#!/usr/bin/env python3
"""Netlist faults for the scan checks"""

import argparse
import re
import sys

INSTANCE_RE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()(.*?)(\);)", re.S | re.M)


def instances(text):
    for match in INSTANCE_RE.finditer(text):
        if match.group(2) in ("module", "input", "output", "wire", "assign"):
            continue
        yield match


def find(text, cell_prefix, name_part):
    """The first instance of a cell family whose name holds name_part"""
    for match in instances(text):
        if match.group(2).startswith(cell_prefix) and name_part in match.group(4):
            return match
    raise SystemExit(f"FAIL: no {cell_prefix} instance named like {name_part}")


def pin_net(match, pin):
    found = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", match.group(6))
    if not found:
        raise SystemExit(f"FAIL: {match.group(4).strip()} has no pin {pin}")
    return found.group(1).strip()


def set_pin(text, match, pin, net):
    pins, count = re.subn(r"(\." + pin + r"\s*\()\s*(\\\S+\s|[^\s()]+)\s*(\))",
                          lambda found: found.group(1) + net + found.group(3), match.group(6), count=1)
    if count != 1:
        raise SystemExit(f"FAIL: {match.group(4).strip()} has no pin {pin}")
    return text[:match.start(6)] + pins + text[match.end(6):]


def tie(text, cell_prefix, name_part, pin, value):
    match = find(text, cell_prefix, name_part)
    print(f"tie {match.group(4).strip()} pin {pin} to 1'b{value}, was {pin_net(match, pin)}")
    return set_pin(text, match, pin, f"1'b{value}")


def bypass(text, name_part):
    """Move the loads of a clock gate's output onto the clock in front of it"""
    gate = find(text, "ICG", name_part)
    gated = pin_net(gate, "GCLK")
    clock = pin_net(gate, "CLK")
    token = re.compile(r"\(\s*" + re.escape(gated) + r"\s*\)")
    moved = 0
    pieces = []
    position = 0
    for match in instances(text):
        if match.start() == gate.start():
            continue
        pins, count = token.subn(f"({clock} )" if clock.startswith("\\") else f"({clock})", match.group(6))
        if count:
            pieces.append(text[position:match.start(6)] + pins)
            position = match.end(6)
            moved += count
    pieces.append(text[position:])
    if moved == 0:
        raise SystemExit(f"FAIL: {gate.group(4).strip()} output {gated} has no loads")
    print(f"bypass {gate.group(4).strip()}: {moved} loads of {gated} moved to {clock}")
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--tie", nargs=4, metavar=("CELL", "NAME", "PIN", "VALUE"), action="append", default=[],
                        help="tie a pin of the first CELL instance whose name holds NAME")
    parser.add_argument("--bypass", metavar="NAME", action="append", default=[],
                        help="clock the loads of the first clock gate whose name holds NAME from its clock")
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()
    for cell_prefix, name_part, pin, value in args.tie:
        text = tie(text, cell_prefix, name_part, pin, value)
    for name_part in args.bypass:
        text = bypass(text, name_part)
    with open(args.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
