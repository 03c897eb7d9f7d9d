#!/usr/bin/env python3
"""Cell count of a level's netlist"""

import argparse
import re
import sys

# Planned size of each level, from the specification
PLANNED = {"link_port": 15000, "local_port": 10000, "router": 7500}

# Cells that the size rule leaves out
BUFFERS = re.compile(r"^(BUFx|HB\d|CKBUF)")
TIES = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HARDENED = {"link_port", "local_port"}

KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "assign", "supply0", "supply1",
            "parameter", "localparam", "defparam", "specify", "endspecify"}
IDENTIFIER = r"(?:[A-Za-z_][\w$]*|\\\S+)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\(", re.S)


def read_instances(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(" + IDENTIFIER + r")", text)
    if len(modules) != 1:
        sys.exit(f"FAIL: {path} holds {len(modules)} modules, and a flat netlist with one is expected")
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    cells = []
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            cells.append(match.group(1))
    return modules[0], cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--level", help="level whose planned size applies; by default the netlist's module")
    args = parser.parse_args()

    print(f"Counting cells in {args.netlist}")
    top, cells = read_instances(args.netlist)
    level = args.level or top
    if level not in PLANNED:
        sys.exit(f"FAIL: no planned size for level {level}")

    # Sort the instances by kind
    counts = {"buffers": 0, "ties": 0, "physical": 0, "hardened": 0, "logic": 0}
    for cell in cells:
        if BUFFERS.match(cell):
            counts["buffers"] += 1
        elif TIES.match(cell):
            counts["ties"] += 1
        elif PHYSICAL.match(cell):
            counts["physical"] += 1
        elif cell in HARDENED:
            counts["hardened"] += 1
        else:
            counts["logic"] += 1
    for kind, count in counts.items():
        print(f"  {kind:<10} {count:7d}")
    print(f"  {'total':<10} {len(cells):7d}")
    if counts["logic"] == 0:
        sys.exit(f"FAIL: no logic cells found in {args.netlist}")

    # Report the count against the planned size
    planned = PLANNED[level]
    print(f"{level}: {len(cells)} cells, {counts['logic']} of them logic, "
          f"{len(cells) / planned:.2f} of the planned {planned}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
