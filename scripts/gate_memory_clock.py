#!/usr/bin/env python3
"""Put one memory clock pin of a DEF behind a clock gate, to make a bad input for a check."""

import fnmatch
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gate_memory_clock.py DEF INSTANCE_PATTERN PIN")
    path, pattern, pin = sys.argv[1:]
    with open(path) as handle:
        text = handle.read()

    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("gate_memory_clock: no NETS section in " + path)
    nets = text[start:end]

    # Find the memory's clock connection and the first gate's output net
    connection = re.compile(r"\( (\S+) (\S+) \)")
    memory = None
    gated_net = None
    for statement in re.finditer(r"\n\s*- (\S+)(.*?);", nets, re.S):
        for match in connection.finditer(statement.group(2)):
            instance, name = match.group(1), match.group(2)
            if memory is None and name == pin and fnmatch.fnmatchcase(instance.replace("\\", ""), pattern):
                memory = (statement, match)
            if gated_net is None and name == "GCLK":
                gated_net = statement
    if memory is None or gated_net is None:
        sys.exit("gate_memory_clock: no memory clock pin or no clock gate found")

    # Move the connection onto the gate's output net
    statement, match = memory
    absolute = start + statement.start(2) + match.start()
    removed = text[:absolute] + text[absolute + len(match.group(0)):]
    shift = len(match.group(0)) if gated_net.start() > statement.start() else 0
    anchor = start + gated_net.start(2) - shift
    result = removed[:anchor] + " " + match.group(0) + removed[anchor:]
    sys.stderr.write(f"gate_memory_clock: {match.group(1)} {pin} moved to net {gated_net.group(1)}\n")
    sys.stdout.write(result)


if __name__ == "__main__":
    main()
