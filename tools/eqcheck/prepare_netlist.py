#!/usr/bin/env python3
"""Copy a gate netlist for the equivalence check, with outputs and cells taken off"""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"FAIL: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"FAIL: {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Declare each removed output as a plain wire
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2) + port + ";", text)
        if count != 1:
            sys.exit(f"FAIL: no single output declaration of {port}")
    return text


def remove_cells(text, patterns):
    instance = re.compile(r"^\s*(" + "|".join(patterns) + r")\w*\s+[^;]*;\s*$", re.M)
    return instance.subn("", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--remove-cell", action="append", default=[],
                        help="start of the name of a physical cell, such as TAPCELL_")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
        print(f"removed outputs: {' '.join(args.remove_port)}")
    if args.remove_cell:
        text, count = remove_cells(text, [re.escape(p) for p in args.remove_cell])
        print(f"removed {count} physical cells")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
