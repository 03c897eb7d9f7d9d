#!/usr/bin/env python3
"""Placed cells of a floorplan DEF"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Write a floorplan DEF with only its placed cells (macros and taps), its pins and "
                    "its outline, as the start of a layout that must keep them")
    parser.add_argument("floorplan")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.floorplan).read()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.S | re.M)
    if not match:
        print(f"FAIL: no COMPONENTS section in {args.floorplan}")
        return 1

    # Keep each component that has a place
    kept = []
    for statement in re.findall(r"^\s*-.*?;\s*$", match.group(2), re.S | re.M):
        if re.search(r"\+\s+(FIXED|FIRM|PLACED|COVER)\s+\(", statement):
            kept.append(statement.rstrip() + "\n")
    if not kept:
        print(f"FAIL: no placed cell in {args.floorplan}")
        return 1
    components = f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + "END COMPONENTS\n"
    text = text[:match.start()] + components + text[match.end():]

    # Drop the signal nets, which the start does not fix
    text = re.sub(r"^NETS \d+ ;\n.*?^END NETS\n", "", text, flags=re.S | re.M)

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"start def: {len(kept)} placed cells of {match.group(1)} written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
