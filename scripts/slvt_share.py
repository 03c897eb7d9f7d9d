#!/usr/bin/env python3
"""SLVT share of a level's standard cells."""

import argparse
import re
import sys

LIMIT_PERCENT = 28.0

# ASAP7 cell names end in the threshold flavour: R, L, SL or SRAM
CELL = re.compile(r"^\s*\\?([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S")


def count_flavours(path):
    counts = {}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                flavour = match.group(2)
                counts[flavour] = counts.get(flavour, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest share in percent")
    arguments = parser.parse_args()

    print(f"Counting cells in {arguments.netlist}")
    counts = count_flavours(arguments.netlist)
    total = sum(counts.values())
    if total == 0:
        print("FAIL: no standard cell found")
        return 1

    share = 100.0 * counts.get("SL", 0) / total
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        print(f"  {name:5} {counts.get(flavour, 0):8d}")
    print(f"  total {total:8d}")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict}: SLVT share {share:.1f}% against at most {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
