#!/usr/bin/env python3
"""Hold buffer count by group"""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*?)\);", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
GROUPS = ["receive inputs", "memory pins", "scan paths", "other"]


def parse_args():
    parser = argparse.ArgumentParser(description="Count hold buffers by the paths they sit on")
    parser.add_argument("netlist", help="routed Verilog netlist")
    parser.add_argument("--hold-pattern", default=r"^hold\d+$", help="instance names of hold buffers")
    parser.add_argument("--receive-ports", default=r"^(rx_valid|rx_frame|rx_flit)",
                        help="input ports of the receive group")
    parser.add_argument("--receive-registers", default=r"^\\?u_receive\.pin_",
                        help="registers that take the receive inputs")
    parser.add_argument("--delay-pattern", default=r"^early_delay_\d+$",
                        help="delay cells that the layout places on purpose, counted with the hold buffers")
    parser.add_argument("--memory-cells", default=r"^fake(ram|regfile)", help="memory masters")
    parser.add_argument("--label", default="", help="name printed with the counts")
    return parser.parse_args()


def read_netlist(path):
    text = open(path).read()
    body = text.split("endmodule")[0]
    ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M))
    inputs = set()
    for group in ports:
        for name in group.split(","):
            inputs.add(name.strip())
    instances = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net
        instances[name.strip()] = (master, connections)
    return inputs, instances


def main():
    args = parse_args()
    inputs, instances = read_netlist(args.netlist)
    if not instances:
        print(f"FAIL: no cell instances read from {args.netlist}")
        return 1

    hold = re.compile(args.hold_pattern)
    memory = re.compile(args.memory_cells)
    receive = re.compile(args.receive_ports)

    # Index drivers and loads of every net
    driver = {}
    loads = defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    delay = re.compile(args.delay_pattern)
    pin_registers = re.compile(args.receive_registers)
    holds = {name for name in instances if hold.match(name) or delay.match(name)}
    placed_delays = sum(1 for name in holds if delay.match(name))
    if not holds:
        print(f"FAIL: no hold buffers match {args.hold_pattern} in {args.netlist}")
        return 1

    # Follow a net back through buffers to the port or register that drives it
    def source(net):
        seen = 0
        while seen < 64:
            seen += 1
            bare = net.split("[")[0]
            if net in inputs or bare in inputs:
                return ("port", net)
            if net not in driver:
                return ("undriven", net)
            name, pin = driver[net]
            master = instances[name][0]
            if name in holds or re.match(r"^(input\d+|BUF|HB)", name) or master.startswith(("BUF", "HB")):
                net = instances[name][1].get("A", "")
                continue
            return ("cell", name)
        return ("deep", net)

    # Follow a hold buffer's output forward to the pins past the chain
    def sinks(name):
        found = []
        frontier = [instances[name][1].get("Y", "")]
        while frontier:
            net = frontier.pop()
            for load, pin in loads.get(net, []):
                if load in holds:
                    frontier.append(instances[load][1].get("Y", ""))
                else:
                    found.append((load, pin))
        return found

    # Follow the pins past a chain through up to three gates, to the memories they feed
    def reached_macros(ends, depth=3):
        found = []
        frontier = [load for load, pin in ends]
        for _ in range(depth):
            following = []
            for name in frontier:
                master, connections = instances[name]
                if memory.match(master) or re.match(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)", master):
                    continue
                output = connections.get("Y")
                for load, pin in loads.get(output, []):
                    if memory.match(instances[load][0]):
                        found.append(instances[load][0])
                    else:
                        following.append(load)
            frontier = following
        return found

    counts = Counter()
    for name in sorted(holds):
        kind, origin = source(instances[name][1].get("A", ""))
        ends = sinks(name)
        masters = [instances[load][0] for load, pin in ends] + reached_macros(ends)
        if kind == "port" and receive.match(origin):
            group = "receive inputs"
        elif kind == "cell" and pin_registers.match(origin) and not all(pin == "SI" for load, pin in ends):
            group = "receive inputs"
        elif any(memory.match(master) for master in masters):
            group = "memory pins"
        elif ends and all(pin == "SI" for load, pin in ends):
            group = "scan paths"
        else:
            group = "other"
        counts[group] += 1

    label = args.label or args.netlist
    print(f"hold buffers: {label}: {len(holds)} in all, {placed_delays} of them delay cells placed with the clock branch")
    for group in GROUPS:
        print(f"hold buffers: {label}: {group:15s} {counts[group]:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
