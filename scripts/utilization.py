#!/usr/bin/env python3
"""Core utilization of a partition"""

import argparse
import glob
import os
import re
import sys

IDENTIFIER = r"(?:[A-Za-z_][\w$]*|\\\S+)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def parse_args():
    parser = argparse.ArgumentParser(description="Utilization of a partition's core by the specification's measure")
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="the level's layout settings, for CORE_AREA")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--placed", help="placed DEF")
    parser.add_argument("--routed", help="routed DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lef"))
    parser.add_argument("--target", type=float, help="utilization target in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points either side of the target")
    parser.add_argument("--at-most", action="store_true", help="hold the measure under the target instead")
    return parser.parse_args()


def read_sizes(lef_dir):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    if not sizes:
        sys.exit(f"FAIL: no cell sizes read from {lef_dir}")
    return sizes


def core_area(config):
    for line in open(config):
        match = re.match(r"\s*export\s+CORE_AREA\s*=\s*([\d.\s]+)$", line)
        if match:
            x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
            return (x2 - x1) * (y2 - y1)
    sys.exit(f"FAIL: no CORE_AREA in {config}")


def netlist_masters(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    masters = []
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    if not masters:
        sys.exit(f"FAIL: no instances read from {path}")
    return masters


def def_masters(path):
    masters = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.append(match.group(1))
    if not masters:
        sys.exit(f"FAIL: no components read from {path}")
    return masters


def area_of(masters, sizes, scan_twins):
    total = 0.0
    missing = set()
    for master in masters:
        if scan_twins:
            match = PLAIN_FLOP.match(master)
            if match:
                master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        if master not in sizes:
            missing.add(master)
            continue
        total += sizes[master]
    if missing:
        sys.exit(f"FAIL: no size for {', '.join(sorted(missing)[:5])}")
    return total


def main():
    args = parse_args()
    sizes = read_sizes(args.lef_dir)
    core = core_area(args.config)
    print(f"{args.level}: core {core:.1f} um2")

    # Measure: synthesized cells, each flop as its scan twin, and the memories
    synthesized = area_of(netlist_masters(args.synth), sizes, scan_twins=True)
    measure = 100.0 * synthesized / core
    print(f"{args.level}: synthesized with scan flops and memories {synthesized:.1f} um2, {measure:.1f}%")

    # Placed and routed: every instance but taps and fill
    for stage, path in (("placed", args.placed), ("routed", args.routed)):
        if not path:
            continue
        masters = [master for master in def_masters(path) if not PHYSICAL.match(master)]
        taps = [master for master in def_masters(path) if TAP.match(master)]
        area = area_of(masters, sizes, scan_twins=False)
        print(f"{args.level}: {stage} {area:.1f} um2, {100.0 * area / core:.1f}% "
              f"({len(masters)} instances; taps {100.0 * area_of(taps, sizes, False) / core:.1f}% more)")

    # Judge the measure against the target
    if args.target is not None:
        if args.at_most:
            verdict = "PASS" if measure <= args.target else "FAIL"
            bound = f"at most {args.target:.0f}%"
        else:
            verdict = "PASS" if abs(measure - args.target) <= args.tolerance else "FAIL"
            bound = f"{args.target:.0f}% within {args.tolerance:.0f} point"
        print(f"utilization: {verdict}, {args.level} {measure:.1f}% against {bound}")
        return 0 if verdict == "PASS" else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
