#!/usr/bin/env python3
"""Move one placed instance of a DEF, to make a bad input for a check."""

import fnmatch
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: move_instance.py DEF PATTERN DX_UM")
    path, pattern, dx_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("move_instance: no UNITS line in " + path)
    dx = round(dx_um * int(units.group(1)))

    # Shift the first component whose unescaped name matches
    component = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$", re.M)
    for match in component.finditer(text):
        name = match.group(2).replace("\\", "")
        if fnmatch.fnmatchcase(name, pattern):
            x = int(match.group(4)) + dx
            line = f"{match.group(1)}{x} {match.group(5)}{match.group(6)}"
            sys.stderr.write(f"move_instance: {name} moved by {dx_um} um\n")
            sys.stdout.write(text[:match.start()] + line + text[match.end():])
            return
    sys.exit(f"move_instance: nothing matches {pattern}")


if __name__ == "__main__":
    main()
