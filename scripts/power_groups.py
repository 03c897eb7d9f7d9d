#!/usr/bin/env python3
"""Power of a sign-off run by register group"""

import argparse
import json
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

# Register groups per level, matched against the register's name
GROUPS = {
    "link_port": [
        ("pin_register", [r"u_receive\.pin_"]),
        ("fifo_entries", [r"u_receive\.u_fifo\.entry_"]),
        ("fifo_read", [r"u_receive\.u_fifo\.(rd_word|read_valid|read_frame|read_checked)\b",
                       r"u_receive\.crc_error\b"]),
        ("buffer_write", [r"u_receive\.buf_wr_", r"u_buffer\.write_"]),
        ("written_vector", [r"u_buffer\.written\b"]),
        ("configuration", [r"u_sequencer\.(?!table_error\b)"]),
        ("crossbar_transmit", [r"u_buffer\.(xb_|read_)", r"u_transmit\."]),
        ("status", [r"stat_", r"u_receive\.u_fifo\.align_error\b", r"u_sequencer\.table_error\b"]),
        ("other", [r"u_receive\.u_fifo\.(write_index|write_lap|write_gray|frame_\w+|toggle_seen|gray_held"
                   r"|capture_\w+|next_\w+|align_slot|aligned|locked|read_index|read_lap)\b",
                   r"u_receive\.u_fifo\.(g_gray\[\d+\]\.u_sync_gray|u_sync_lap|u_sync_toggle)\.",
                   r"u_receive\.(u_rx_reset|u_rx_reset_core)\."]),
    ],
    "local_port": [
        ("injection_register", [r"u_injection\.(flit_q|wr_addr_q|wr_en_q|wr_valid_q)\b"]),
        ("buffer_write", [r"u_buffer\.write_"]),
        ("written_vector", [r"u_buffer\.written\b"]),
        ("configuration", [r"u_sequencer\.(?!table_error\b)"]),
        ("parser", [r"u_parser\.(?!error_q\b)"]),
        ("crossbar_register", [r"u_buffer\.(xb_|read_)"]),
        ("ejection_write", [r"u_ejection\.(write_q|write_address_q|write_word_q)\b"]),
        ("ejection_output", [r"u_ejection\.(head_|skid_)"]),
        ("status", [r"stat_", r"u_ejection\.(overflow_q|ecc_error_q|ecc_fixed_q)\b",
                    r"u_sequencer\.table_error\b", r"u_parser\.error_q\b"]),
        ("other", [r"u_injection\.(slot_q|running_q|draining_q|run_request_q)\b",
                   r"u_ejection\.(held_q|write_pointer_q|read_pointer_q|stored_q|inflight_q)\b"]),
    ],
    "router": [
        ("crossbar_output", [r"u_crossbar\.(flit_q|valid_q)\b"]),
        ("slot_counter", [r"u_slot_counter\."]),
        ("table_write", [r"u_table_write\."]),
        ("status", [r"u_status\.", r"u_crossbar\.collision_q\b"]),
        ("other", [r"u_reset\."]),
    ],
}

# Rows beside the register groups
MEMORIES = "memories"
PARTITIONS = "partitions"
HOLD_ROW = "hold delay"
FEEDTHROUGH = "feedthrough"
PHYSICAL = "physical"

HOLD = re.compile(r"^(hold\d+|early_delay_\d+)$")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clkmacro_|clkearly_|clock_budget_)")
CLOCK_GATE_CELL = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")
CLOCK_GATE_NAME = re.compile(r"(u_gate|u_read_gate|u_flit_gate|u_code_gate)")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
MEMORY_CELL = re.compile(r"^fake(ram|regfile)\w*$")
PARTITION_CELLS = {"link_port", "local_port"}
BUFFER_CELL = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_\w+$")

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk", "core_clk", "rx_clk"}
CONSTANT = re.compile(r"^\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+$|^\d+$")

COLUMNS = ["clock", "sequential", "combinational", "macro"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    power = report.get("checks", {}).get("power")
    if power is None or power.get("status") != "pass":
        fail(f"{path}: the power check did not pass")
    figures = {name: entry["value"] for name, entry in power.get("figures", {}).items()}
    for figure in ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                   "macro_power_mw"]:
        if figure not in figures:
            fail(f"{path}: no figure {figure}")
    top = report.get("top")
    if top not in GROUPS:
        fail(f"{path}: top {top!r} has no group list")
    return report, figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"no instance power {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: the line is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            try:
                power = 1000.0 * float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: total_w {fields[5]!r} is not a number")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], power)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def find_netlist(folder, report):
    # Take the routed netlist beside the layout that the run's inputs name
    top = report["top"]
    root = folder.resolve().parents[2]
    for name in report.get("inputs", {}):
        if re.fullmatch(rf"build/{top}/[^/]+/{top}\.def", name):
            netlist = root / Path(name).with_suffix(".v")
            if not netlist.is_file():
                fail(f"{folder}: no routed netlist {netlist} beside the layout {name}")
            return netlist
    fail(f"{folder}: report.json names no layout of {top}; give the netlist with --netlist")


def split_top(text, separator):
    # Split at separators outside braces, leaving escaped names whole
    parts, depth, start, index = [], 0, 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        end = len(text)
        for index, char in enumerate(text):
            if char.isspace():
                end = index
                break
        text = text[1:end] + text[end:].strip()
    return text.replace("\\", "")


def connection_nets(expression, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"{where}: connection {expression[:60]!r} not understood")
        nets = []
        for part in split_top(expression[1:-1], ","):
            nets.extend(connection_nets(part, where))
        return nets
    if CONSTANT.match(expression):
        return []
    name = net_name(expression)
    if not re.fullmatch(r"[^\s(){},;]+", name):
        fail(f"{where}: connection {expression[:60]!r} not understood")
    return [name]


def read_pins(text, where):
    pins = []
    for part in split_top(text, ","):
        part = part.strip()
        match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", part, re.S)
        if not match:
            fail(f"{where}: pin connection {part[:60]!r} not understood")
        pins.append((match.group(1), connection_nets(match.group(2), where)))
    return pins


class Netlist:
    def __init__(self, path, top):
        if not path.is_file():
            fail(f"no netlist {path}")
        text = re.sub(r"//[^\n]*", "", path.read_text())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            fail(f"{path}: no module {top}")
        if len(re.findall(r"\bmodule\s", text)) != 1:
            fail(f"{path}: more than one module; a flat netlist is expected")
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        alias = {}
        body = match.group(1)
        statements = split_top(body[body.index(";") + 1:], ";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            where = f"{path}: {statement[:50]!r}"
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                self.read_ports(keyword, statement, where)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                sides = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
                if not sides:
                    fail(f"{where}: assignment not understood")
                left = connection_nets(sides.group(1), where)
                right = connection_nets(sides.group(2), where)
                if len(left) == 1 and len(right) == 1:
                    alias[left[0]] = right[0]
                elif right:
                    fail(f"{where}: assignment not understood")
            else:
                instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
                if not instance:
                    fail(f"{where}: statement not understood")
                cell, name, connections = instance.groups()
                name = name.replace("\\", "")
                if name in self.cells:
                    fail(f"{path}: instance {name} twice")
                self.cells[name] = cell
                self.pins[name] = read_pins(connections, where)

        # Resolve assignments to one net name
        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        self.inputs = {resolve(net) for net in self.inputs}
        self.outputs = {resolve(net) for net in self.outputs}
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        unknown = []
        for name, pins in self.pins.items():
            cell = self.cells[name]
            for pin, nets in pins:
                for net in map(resolve, nets):
                    if STANDARD_CELL.match(cell):
                        (self.drivers if pin in OUTPUT_PINS else self.sinks)[net].append((name, pin))
                    else:
                        unknown.append((name, pin, net))
        # A memory's or partition's pin drives a net that nothing else drives
        for name, pin, net in unknown:
            if net in self.inputs or self.drivers.get(net) or pin in CLOCK_PINS:
                self.sinks[net].append((name, pin))
            else:
                self.drivers[net].append((name, pin))
        self.out_nets = defaultdict(list)
        self.in_nets = defaultdict(list)
        for net, pins in self.drivers.items():
            for name, pin in pins:
                self.out_nets[name].append(net)
        for net, pins in self.sinks.items():
            for name, pin in pins:
                self.in_nets[name].append((pin, net))

    def read_ports(self, keyword, statement, where):
        match = re.fullmatch(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
        if not match:
            fail(f"{where}: port declaration not understood")
        names = [net_name(part) for part in match.group(4).split(",")]
        bits = [None]
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            bits = range(min(high, low), max(high, low) + 1)
        target = self.inputs if keyword == "input" else self.outputs
        for name in names:
            for bit in bits:
                target.add(name if bit is None else f"{name}[{bit}]")


def register_name(instance):
    return instance.split("$", 1)[0]


def place_register(instance, patterns):
    name = register_name(instance)
    groups = [group for group, expressions in patterns
              if any(re.match(expression, name) for expression in expressions)]
    if len(groups) != 1:
        rule = "no rule places" if not groups else f"rules {', '.join(groups)} all place"
        fail(f"register {instance}: {rule} it")
    return groups[0]


def classify(rows, netlist, top):
    """Sort each instance into a kind: physical, memory, partition, hold, clock, register, logic"""
    kinds = {}
    for instance, (cell, power) in rows.items():
        if PHYSICAL_CELL.match(cell):
            kinds[instance] = "physical"
            continue
        if instance not in netlist.cells:
            fail(f"instance {instance} ({cell}) of instances.tsv is not in the netlist")
        if netlist.cells[instance] != cell:
            fail(f"instance {instance} is {cell} in instances.tsv and {netlist.cells[instance]} in the netlist")
        if MEMORY_CELL.match(cell):
            kinds[instance] = "memory"
        elif cell in PARTITION_CELLS:
            kinds[instance] = "partition"
        elif not STANDARD_CELL.match(cell):
            fail(f"instance {instance}: no rule places cell {cell}")
        elif HOLD.match(instance):
            kinds[instance] = "hold"
        elif CLOCK_GATE_CELL.match(cell):
            if not CLOCK_GATE_NAME.search(instance):
                fail(f"clock gate {instance} has none of the gate names u_gate, u_read_gate, u_flit_gate, u_code_gate")
            kinds[instance] = "clock"
        elif CLOCK_TREE.match(instance):
            kinds[instance] = "clock"
        elif any(pin == "CLK" for pin, nets in netlist.pins[instance]):
            kinds[instance] = "register"
        else:
            kinds[instance] = "logic"
    missing = set(netlist.cells) - set(rows)
    if missing:
        fail(f"{len(missing)} netlist instances have no power, e.g. {sorted(missing)[0]}; "
             "the netlist is not the one of this run")

    # Trace the clock nets up from every clock pin, through buffers, inverters and gates
    clock_nets = [net for instance, kind in kinds.items() if kind in ("register", "memory", "partition", "clock")
                  for pin, net in netlist.in_nets[instance] if pin in CLOCK_PINS]
    seen = set()
    while clock_nets:
        net = clock_nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for driver, pin in netlist.drivers.get(net, []):
            kind = kinds.get(driver)
            if kind in ("logic", "clock"):
                kinds[driver] = "clock"
                cell = netlist.cells[driver]
                if BUFFER_CELL.match(cell) or CLOCK_TREE.match(driver):
                    clock_nets.extend(net for pin, net in netlist.in_nets[driver])
                elif CLOCK_GATE_CELL.match(cell):
                    clock_nets.extend(net for pin, net in netlist.in_nets[driver] if pin == "CLK")
    return kinds


def attribute(rows, netlist, kinds, patterns):
    """Give each instance a list of (row, share)"""
    group_of = {instance: place_register(instance, patterns)
                for instance, kind in kinds.items() if kind == "register"}
    row_of_kind = {"memory": MEMORIES, "partition": PARTITIONS}

    # Count the clock pins below each clock cell by group
    below = {}

    def pins_below(cell):
        if cell in below:
            return below[cell]
        below[cell] = Counter()
        counts = Counter()
        for net in netlist.out_nets[cell]:
            for sink, pin in netlist.sinks.get(net, []):
                kind = kinds.get(sink)
                if kind == "register" and pin == "CLK":
                    counts[group_of[sink]] += 1
                elif kind in row_of_kind and pin in CLOCK_PINS:
                    counts[row_of_kind[kind]] += 1
                elif kind == "clock":
                    counts.update(pins_below(sink))
        below[cell] = counts
        return counts

    sys.setrecursionlimit(100000)
    shares = {}
    for instance, kind in kinds.items():
        if kind == "physical":
            shares[instance] = [(PHYSICAL, 1.0)]
        elif kind in row_of_kind:
            shares[instance] = [(row_of_kind[kind], 1.0)]
        elif kind == "hold":
            shares[instance] = [(HOLD_ROW, 1.0)]
        elif kind == "register":
            shares[instance] = [(group_of[instance], 1.0)]

    # Share a clock cell by the register clock pins below it; a cell with none below takes its driver's share
    for instance, kind in kinds.items():
        if kind != "clock":
            continue
        counts = pins_below(instance)
        if not counts:
            for pin, net in netlist.in_nets[instance]:
                for driver, _ in netlist.drivers.get(net, []):
                    if kinds.get(driver) == "clock":
                        counts = counts + pins_below(driver)
        total = sum(counts.values())
        shares[instance] = [(group, count / total) for group, count in counts.items()] if total \
            else [(FEEDTHROUGH, 1.0)]

    # Follow each logic cell's output to the first registers whose inputs it reaches.
    # A cell that reaches several groups goes to each in equal parts, whatever the number of
    # registers in each. Hold cells pass their data through. A cell that reaches only ports,
    # memories or partitions goes to the groups whose registers drive it, found the same way
    # backwards; one that reaches no register either way is a feedthrough.
    forward = {}
    backward = {}

    def reach(start, table, step):
        stack = [(start, False)]
        while stack:
            cell, done = stack.pop()
            if cell in table and not done:
                continue
            if not done:
                table[cell] = None
                stack.append((cell, True))
                for neighbour in step(cell):
                    if kinds.get(neighbour) in ("logic", "hold"):
                        if neighbour in table and table[neighbour] is None:
                            fail(f"combinational loop through {neighbour}")
                        stack.append((neighbour, False))
                continue
            groups = set()
            for neighbour in step(cell):
                kind = kinds.get(neighbour)
                if kind == "register":
                    groups.add(group_of[neighbour])
                elif kind in ("logic", "hold"):
                    groups |= table[neighbour]
                elif kind == "clock" and table is forward:
                    groups |= set(pins_below(neighbour))
            table[cell] = frozenset(groups)
        return table[start]

    def fanout(cell):
        return [sink for net in netlist.out_nets[cell] for sink, pin in netlist.sinks.get(net, [])]

    def fanin(cell):
        return [driver for pin, net in netlist.in_nets[cell] for driver, _ in netlist.drivers.get(net, [])]

    for instance, kind in kinds.items():
        if kind != "logic":
            continue
        groups = reach(instance, forward, fanout) or reach(instance, backward, fanin)
        groups = sorted(groups) or [FEEDTHROUGH]
        shares[instance] = [(group, 1.0 / len(groups)) for group in groups]
    return shares


def split_run(folder, netlist_path, partition_power):
    report, figures = read_report(folder)
    top = report["top"]
    rows = read_instances(folder)
    netlist_path = netlist_path or find_netlist(folder, report)
    print(f"{report.get('name', folder.name)}: reading {netlist_path}")
    netlist = Netlist(netlist_path, top)
    print(f"  {len(netlist.cells)} cells in the netlist, {len(rows)} instances in instances.tsv")
    kinds = classify(rows, netlist, top)
    shares = attribute(rows, netlist, kinds, GROUPS[top])

    table = defaultdict(lambda: {"flops": 0, "cells": 0, **{column: 0.0 for column in COLUMNS}})
    column_of = {"clock": "clock", "register": "sequential", "logic": "combinational", "hold": "combinational",
                 "memory": "macro", "partition": "macro", "physical": "combinational"}
    for instance, (cell, power) in rows.items():
        kind = kinds[instance]
        if kind == "partition":
            if cell not in partition_power:
                fail(f"{folder}: partition {instance} is a {cell}; give that level's run beside the top's")
            power = partition_power[cell]
        parts = shares[instance]
        if abs(sum(share for group, share in parts) - 1.0) > 1e-9:
            fail(f"instance {instance} is shared {parts}, not once")
        for group, share in parts:
            table[group][column_of[kind]] += share * power
            table[group]["cells"] += share
        if kind == "register":
            table[parts[0][0]]["flops"] += 1

    order = [group for group, expressions in GROUPS[top]] + [MEMORIES, PARTITIONS, HOLD_ROW, FEEDTHROUGH, PHYSICAL]
    unknown = set(table) - set(order)
    if unknown:
        fail(f"rows {sorted(unknown)} have no place in the table")
    result = [(group, table[group]) for group in order if group in table]

    # Print the table and check its total against the run's
    print(f"  {'group':20} {'flops':>6} {'clock mW':>9} {'seq mW':>9} {'comb mW':>9} {'macro mW':>9} {'total mW':>9}")
    sums = Counter()
    for group, values in result:
        total = sum(values[column] for column in COLUMNS)
        sums.update({column: values[column] for column in COLUMNS})
        sums["flops"] += values["flops"]
        print(f"  {group:20} {values['flops']:6d} {values['clock']:9.3f} {values['sequential']:9.3f} "
              f"{values['combinational']:9.3f} {values['macro']:9.3f} {total:9.3f}")
    total = sum(sums[column] for column in COLUMNS)
    print(f"  {'total':20} {sums['flops']:6d} {sums['clock']:9.3f} {sums['sequential']:9.3f} "
          f"{sums['combinational']:9.3f} {sums['macro']:9.3f} {total:9.3f}")
    for column in ["clock", "sequential", "combinational", "macro"]:
        print(f"  sign-off {column:14} {figures[f'{column}_power_mw']:9.3f} mW, here {sums[column]:9.3f} mW")
    if abs(total - figures["power_mw"]) > 0.1:
        fail(f"{folder}: the rows add up to {total:.3f} mW, the run's power is {figures['power_mw']:.3f} mW")
    print(f"  total {total:.3f} mW matches the run's {figures['power_mw']:.3f} mW")
    return report, figures, result


def read_activity(path):
    if not path.is_file():
        fail(f"no activity counts {path}")
    counts = defaultdict(list)
    pattern = re.compile(r"ACTIVITY (\S+) (\w+) cycles=(\d+) loads=(\d+) valid=(\d+|-)")
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        match = pattern.fullmatch(line.strip())
        if not match:
            fail(f"{path}:{number}: line not understood: {line[:80]!r}")
        instance, group, cycles, loads, valid = match.groups()
        level = "router" if instance == "dut" else "local_port" if instance.endswith("u_local") else "link_port"
        counts[(level, group)].append((int(cycles), int(loads), None if valid == "-" else int(valid)))
    if not counts:
        fail(f"{path}: no ACTIVITY lines")
    return counts


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:,}" if low == high else f"{low:,} to {high:,}"


def write_rst(path, source, runs, activity):
    lines = []
    header = ["Group", "Flops", "Clock mW", "Sequential mW", "Combinational mW", "Macro mW", "Total mW",
              "Cycles", "Loads", "Valid loads"]
    for folder, report, figures, result in runs:
        top = report["top"]
        title = f"{top} ({report.get('name', folder.name)})"
        lines += [title, "-" * len(title), "",
                  f"From {source}: the run {folder}, {figures['power_mw']:.2f} mW in all.", ""]
        body = []
        for group, values in result:
            counts = activity.get((top, group), []) if activity else []
            total = sum(values[column] for column in COLUMNS)
            body.append([group.replace("_", " "), str(values["flops"]) if values["flops"] else "",
                         f"{values['clock']:.3f}", f"{values['sequential']:.3f}",
                         f"{values['combinational']:.3f}", f"{values['macro']:.3f}", f"{total:.3f}",
                         spread([c[0] for c in counts]) if counts else "",
                         spread([c[1] for c in counts]) if counts else "",
                         spread([c[2] for c in counts]) if counts else ""])
        sums = {column: sum(values[column] for group, values in result) for column in COLUMNS}
        body.append(["total", str(sum(values["flops"] for group, values in result)),
                     *[f"{sums[column]:.3f}" for column in COLUMNS], f"{sum(sums.values()):.3f}", "", "", ""])
        widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        lines.append(rule)
        lines.append(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        lines.append(rule)
        for row in body:
            lines.append(" ".join((text or "..").ljust(width) if index == 0 else text.rjust(width)
                                  for index, (text, width) in enumerate(zip(row, widths))).rstrip())
        lines += [rule, ""]
    path.write_text("\n".join(lines) + "\n")
    print(f"tables written to {path}")


def self_test():
    """Split a small made-up run, then check that each damaged copy fails"""
    netlist = """module link_port (core_clk, rx_flit, tx_flit);
 input core_clk;
 input [1:0] rx_flit;
 output [0:0] tx_flit;
 wire clknet_0_core_clk;
 wire a;
 wire b;
 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 SDFHx1_ASAP7_75t_R \\u_receive.pin_word[0]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(a), .QN(b), .SE(1'b0), .SI(1'b0));
 SDFHx1_ASAP7_75t_R \\u_buffer.written[0]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(b), .QN(tx_flit[0]), .SE(1'b0), .SI(1'b0));
 AND2x2_ASAP7_75t_R _1_ (.A(rx_flit[0]), .B(rx_flit[1]), .Y(a));
endmodule
"""
    instances = [("clkbuf_0_core_clk", "BUFx4_ASAP7_75t_R", 0.001),
                 ("u_receive.pin_word[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 0.002),
                 ("u_buffer.written[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 0.003),
                 ("_1_", "AND2x2_ASAP7_75t_R", 0.004),
                 ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0.0)]
    figures = {"power_mw": 10.0, "clock_power_mw": 1.0, "sequential_power_mw": 5.0,
               "combinational_power_mw": 4.0, "macro_power_mw": 0.0}
    report = {"name": "link_port_test", "top": "link_port",
              "checks": {"power": {"status": "pass",
                                   "figures": {name: {"value": value} for name, value in figures.items()}}}}

    def make(folder, lines=None, drop=None):
        (folder / "power").mkdir(parents=True)
        if drop != "report":
            (folder / "report.json").write_text(json.dumps(report))
        table = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
        table += [f"{name}\t{cell}\t0.0\t0.0\t0.0\t{power}" for name, cell, power in instances]
        text = "\n".join(lines if lines is not None else table) + "\n"
        if drop == "truncate":
            text = text[:-12]
        if drop != "instances":
            (folder / "power" / "instances.tsv").write_text(text)
        (folder / "link_port.v").write_text(netlist)
        return table

    cases = [("good", None, None, 0),
             ("truncated instances.tsv", None, "truncate", 1),
             ("missing instances.tsv", None, "instances", 1),
             ("missing report.json", None, "report", 1),
             ("unparsed line", "bad", None, 1),
             ("instance no rule places", "unplaced", None, 1)]
    status = 0
    with tempfile.TemporaryDirectory() as scratch:
        for label, variant, drop, expected in cases:
            folder = Path(scratch) / label.replace(" ", "_").replace(".", "_")
            table = make(folder, drop=drop)
            if variant == "bad":
                table.insert(3, "u_transmit.in_valid 0.1 0.1")
                (folder / "power" / "instances.tsv").write_text("\n".join(table) + "\n")
            elif variant == "unplaced":
                (folder / "link_port.v").write_text(netlist.replace("u_buffer.written", "u_spare.word"))
                table = [line.replace("u_buffer.written", "u_spare.word") for line in table]
                (folder / "power" / "instances.tsv").write_text("\n".join(table) + "\n")
            run = subprocess.run([sys.executable, __file__, str(folder), "--netlist", str(folder / "link_port.v")],
                                 capture_output=True, text=True)
            lines = run.stdout.strip().splitlines()
            last = lines[-1] if lines else ""
            if expected == 0:
                good = run.returncode == 0 and not any(line.startswith("FAIL") for line in lines)
            else:
                good = run.returncode == 1 and last.startswith("FAIL: ")
            print(f"  {'ok' if good else 'WRONG':5} {label}: exit {run.returncode}, {last}")
            if not good:
                status = 1
    if status:
        fail("the self-test found a case handled wrongly")
    print("PASS: the split passes a sound run and fails each damaged one")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="*", help="sign-off run folders, each with report.json and power/")
    parser.add_argument("--netlist", action="append", default=[], metavar="[TOP=]FILE",
                        help="routed netlist of a level, in place of the one beside the layout the run names")
    parser.add_argument("--activity", type=Path, help="ACTIVITY lines of the workload, to join to the rows")
    parser.add_argument("--rst", type=Path, help="write the tables as reStructuredText to this file")
    parser.add_argument("--source", default="the sign-off runs below", help="where the runs come from, for --rst")
    parser.add_argument("--self-test", action="store_true", help="check the split on a made-up run and damaged copies")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()
    if not arguments.folders:
        fail("no run folders")

    netlists = {}
    for entry in arguments.netlist:
        top, _, path = entry.rpartition("=")
        netlists[top or None] = Path(path)

    # Split the partitions first, so that the top can count them with their runs' power
    loaded = []
    for folder in map(Path, arguments.folders):
        report, figures = read_report(folder)
        loaded.append((folder, report["top"], figures))
    loaded.sort(key=lambda entry: entry[1] == "router")
    partition_power = {top: figures["power_mw"] for folder, top, figures in loaded if top in PARTITION_CELLS}

    runs = []
    for folder, top, figures in loaded:
        netlist = netlists.get(top) or (netlists.get(None) if len(loaded) == 1 else None)
        report, figures, result = split_run(folder, netlist, partition_power)
        runs.append((folder, report, figures, result))

    if arguments.rst:
        activity = read_activity(arguments.activity) if arguments.activity else None
        write_rst(arguments.rst, arguments.source, runs, activity)
    print(f"PASS: {len(runs)} runs split, each adding up to its total within 0.1 mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
