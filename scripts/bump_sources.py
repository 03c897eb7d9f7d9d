#!/usr/bin/env python3
"""Bump feed points of the top for the static IR-drop analysis."""

import argparse
import re
import sys

# Bump pattern of the die: a checkerboard of supply bumps on a square
# grid, VDD where the row and column numbers add up to an even number
BUMP_PITCH_UM = 43.2
BUMP_ORIGIN_UM = (21.6, 21.6)
PAD_UM = 16.0

# Feed layer, and the layer across it whose straps mark the points
FEED_LAYER = "M9"
CROSS_LAYER = "M8"

BEGIN = "# Bump feed points (written by scripts/bump_sources.py)"
END = "# End of bump feed points"


def log(message):
    print(f"bump_sources: {message}", flush=True)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_text = re.search(r"DIEAREA (.*?);", text).group(1)
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section is None:
        raise SystemExit("bump_sources: FAIL: no SPECIALNETS in the DEF")
    straps = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            segment = tuple(int(v) / units for v in (x1, y1, x2, y2)) + (int(width) / units,)
            straps.setdefault((net, layer), []).append(segment)
    return die, straps


def inside(die, x, y):
    """Point in polygon, by ray casting."""
    count = False
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            count = not count
    return count


def feed_points(die, straps):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    half = PAD_UM / 2.0
    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    column = 0
    while BUMP_ORIGIN_UM[0] + column * BUMP_PITCH_UM + half <= max(xs):
        row = 0
        while BUMP_ORIGIN_UM[1] + row * BUMP_PITCH_UM + half <= max(ys):
            cx = BUMP_ORIGIN_UM[0] + column * BUMP_PITCH_UM
            cy = BUMP_ORIGIN_UM[1] + row * BUMP_PITCH_UM
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            row += 1
            corners = [(cx + dx, cy + dy) for dx in (-half, half) for dy in (-half, half)]
            if not all(inside(die, x, y) for x, y in corners):
                continue
            found = []
            for x1, y1, x2, y2, width in straps.get((net, FEED_LAYER), []):
                if x1 != x2 or abs(x1 - cx) > half - width / 2:
                    continue
                for a1, b1, a2, b2, cross_width in straps.get((net, CROSS_LAYER), []):
                    if b1 != b2 or abs(b1 - cy) > half - cross_width / 2:
                        continue
                    if min(y1, y2) <= b1 <= max(y1, y2) and min(a1, a2) <= x1 <= max(a1, a2):
                        found.append((x1, b1))
            if not found:
                raise SystemExit(f"bump_sources: FAIL: no {net} strap crossing under the bump at ({cx:.2f}, {cy:.2f})")
            bumps[net] += 1
            points[net].extend(sorted(set(found)))
        column += 1
    return points, bumps


def block(points):
    lines = [BEGIN, "[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        entries = [f'["{FEED_LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[net]]
        for start in range(0, len(entries), 4):
            lines.append("    " + ", ".join(entries[start:start + 4]) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--toml", required=True, help="sign-off configuration to update")
    parser.add_argument("--check", action="store_true",
                        help="fail if the configuration's points differ, and write nothing")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    for net in ("VDD", "VSS"):
        for layer in (FEED_LAYER, CROSS_LAYER):
            if not straps.get((net, layer)):
                raise SystemExit(f"bump_sources: FAIL: no {layer} straps on {net}")
    points, bumps = feed_points(die, straps)
    for net in ("VDD", "VSS"):
        log(f"{net}: {bumps[net]} bumps, {len(points[net])} feed points")

    with open(args.toml) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(text):
        raise SystemExit(f"bump_sources: FAIL: {args.toml} has no block between the markers")
    updated = pattern.sub(lambda _: block(points), text)
    if args.check:
        if updated != text:
            log(f"FAIL: the feed points in {args.toml} are not those of {args.def_file}")
            return 1
        log(f"PASS: the feed points in {args.toml} match the layout")
        return 0
    with open(args.toml, "w") as handle:
        handle.write(updated)
    log(f"wrote {args.toml}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
