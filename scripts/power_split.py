#!/usr/bin/env python3
"""Power of a sign-off run by component"""

import argparse
import json
import re
import sys
from pathlib import Path

# Static IR estimate of each memory (specification, Threshold flavours, power and IR drop)
ESTIMATE_MW = {"fakeregfile_128x64": 1.5, "fakeregfile_64x64": 1.0, "fakeram7_256x34": 0.8}

GROUPS = ["clock", "sequential", "combinational", "macro", "leakage"]
HOLD = re.compile(r"^(hold\d+|early_delay_\d+)$")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clkmacro_|clkearly_|clock_budget_)")
PARTITIONS = {"link_port", "local_port"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power")
    if power is None or power.get("status") != "pass":
        fail(f"{path}: the power check did not pass")
    figures = {name: entry["value"] for name, entry in power["figures"].items()}
    for figure in ["power_mw"] + [f"{group}_power_mw" for group in GROUPS]:
        if figure not in figures:
            fail(f"{path}: no figure {figure}")
    drops = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match or not value:
            fail(f"{path}: ir item not understood: {item}")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        fail(f"{path}: no ir figures")
    return report.get("name", folder.name), figures, drops


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"no instance power {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: unexpected header {header}")
        total = header.index("total_w")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            rows.append((fields[0], fields[1], 1000.0 * float(fields[total])))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="sign-off output folders, each with report.json and power/")
    parser.add_argument("--estimate", action="append", default=[], metavar="MACRO=MW",
                        help="a memory's estimate in mW, in place of the specification's")
    arguments = parser.parse_args()

    estimates = dict(ESTIMATE_MW)
    for entry in arguments.estimate:
        name, _, value = entry.partition("=")
        estimates[name] = float(value)

    status = 0
    for folder in map(Path, arguments.folders):
        name, figures, drops = read_figures(folder)
        rows = read_instances(folder)
        total = figures["power_mw"]
        print(f"{name}: {total:.1f} mW from {folder}")

        # Split by sign-off's groups, whose sum is the total; leakage lies within them
        for group in GROUPS:
            value = figures[f"{group}_power_mw"]
            print(f"  {group:14} {value:8.2f} mW {100.0 * value / total:5.1f}%")
        parts = sum(figures[f"{group}_power_mw"] for group in GROUPS if group != "leakage")
        if abs(parts - total) > 0.01 * total:
            fail(f"{folder}: the groups add up to {parts:.2f} mW, not {total:.2f} mW")

        # Hold-delay cells and the clock tree's own cells, by instance name
        hold = [power for instance, cell, power in rows if HOLD.match(instance)]
        tree = [power for instance, cell, power in rows if CLOCK_TREE.match(instance)]
        print(f"  hold delay     {sum(hold):8.2f} mW {100.0 * sum(hold) / total:5.1f}% ({len(hold)} cells)")
        print(f"  clock cells    {sum(tree):8.2f} mW {100.0 * sum(tree) / total:5.1f}% ({len(tree)} cells)")

        # Partitions count with their own runs' power
        blocks = [cell for instance, cell, power in rows if cell in PARTITIONS]
        if blocks:
            own = total - figures["macro_power_mw"]
            print(f"  own cells      {own:8.2f} mW {100.0 * own / total:5.1f}% ({len(blocks)} partitions in macro)")

        # Each memory against its estimate
        for macro, estimate in sorted(estimates.items()):
            powers = [power for instance, cell, power in rows if cell == macro]
            if not powers:
                continue
            low, high = min(powers), max(powers)
            verdict = "at or above" if low >= estimate else "BELOW"
            print(f"  {macro:20} {len(powers):2d} x {low:6.3f} to {high:6.3f} mW, "
                  f"estimate {estimate:.1f} mW: {verdict}")
            if low < estimate:
                status = 1

        # Static drop per rail
        for net, drop in sorted(drops.items()):
            print(f"  ir {net:11} {drop:8.3f}%")

    if status:
        print("FAIL: a memory's power lies below its estimate; add the difference with power.macro_mw")
    else:
        print("PASS: every memory's power is at least its estimate")
    return status


if __name__ == "__main__":
    sys.exit(main())
