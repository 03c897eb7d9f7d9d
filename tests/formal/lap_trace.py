#!/usr/bin/env python3
"""Lap check trace table"""

import argparse
import sys

FIFO = "lap_check.u_probe.u_receive.u_fifo."

COLUMNS = [
    ("core", "lap_check.core_rise"),
    ("sync", "lap_check.count_sync_rise"),
    ("rx", "lap_check.rx_rise"),
    ("lead", "lap_check.lead"),
    ("crst", "lap_check.core_rst_n"),
    ("rrst", "lap_check.rx_rst_core_n"),
    ("wlap", FIFO + "write_lap"),
    ("widx", FIFO + "write_index"),
    ("elap", FIFO + "entry_lap"),
    ("held", FIFO + "write_count"),
    ("rlap", FIFO + "read_lap"),
    ("ridx", FIFO + "read_index"),
    ("dist", FIFO + "distance"),
    ("cnt", FIFO + "count_error"),
    ("miss", FIFO + "lap_miss"),
    ("lap", FIFO + "lap_error"),
    ("algn", FIFO + "aligned"),
    ("err", FIFO + "error_now"),
]


def read_vcd(path):
    names = {}
    scope = []
    values = {}
    steps = []
    current = {}
    time = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
            elif words[0].startswith("#"):
                if time is not None:
                    steps.append(dict(current))
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                current[words[0][1:]] = words[0][0]
            elif words[0][0] == "b":
                current[words[1]] = words[0][1:]
    if time is not None:
        steps.append(dict(current))
    for code, paths in names.items():
        for path_name in paths:
            values[path_name] = code

    # Keep the last snapshot of each solver step
    step_code = values.get("smt_step")
    if step_code is not None:
        by_step = {}
        for snapshot in steps:
            by_step[int(snapshot.get(step_code, "0"), 2)] = snapshot
        steps = [by_step[key] for key in sorted(by_step)]
    return values, steps


def number(bits):
    if bits is None or any(c not in "01" for c in bits):
        return "x"
    return str(int(bits, 2))


def main():
    parser = argparse.ArgumentParser(description="Print a lap check trace as a table")
    parser.add_argument("vcd")
    parser.add_argument("--edges", action="store_true", help="show only steps with a clock rise")
    args = parser.parse_args()

    codes, steps = read_vcd(args.vcd)
    missing = [path for _, path in COLUMNS if path not in codes]
    if len(missing) == len(COLUMNS):
        print("lap_trace: no lap check signals in " + args.vcd, file=sys.stderr)
        return 1
    for path in missing:
        print("lap_trace: not in trace, shown as -: " + path)

    print("step " + " ".join(f"{title:>4}" for title, _ in COLUMNS))
    for index, step in enumerate(steps):
        row = {title: step.get(codes.get(path)) for title, path in COLUMNS}
        if args.edges and row["core"] != "1" and row["rx"] != "1":
            continue
        cells = []
        for title, _ in COLUMNS:
            bits = row[title]
            if bits is None:
                text = "-"
            elif title == "lead":
                value = int(bits, 2) if bits and set(bits) <= set("01") else None
                text = "x" if value is None else str(value - 256 if value > 127 else value)
            elif title == "elap":
                text = bits if bits else "x"
            else:
                text = number(bits)
            cells.append(f"{text:>4}")
        print(f"{index:>4} " + " ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
