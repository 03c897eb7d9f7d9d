#!/usr/bin/env python3
"""Scan capture patterns and expected response"""

import argparse
import glob
import hashlib
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_liberty import (Failure, compile_function, constant_pair, gate_models,  # noqa: E402
                          known, read_liberty)
from scan_trace import Module, cell_ports, read_modules, threshold_aliases  # noqa: E402

CONSTANT_RE = re.compile(r"^1'b([01])$")


# Netlist

class CellModel:
    """What the evaluator needs of one library cell"""

    def __init__(self, cell, macro, gate=None):
        self.name = cell.name
        self.inputs = [pin for pin, attributes in cell.pins.items() if attributes.get("direction") == "input"]
        self.kind = "combinational"
        self.functions = {}
        self.bus_outputs = {}
        self.asynchronous = {}
        self.scan = False
        if macro:
            self.kind = "macro"
            self.bus_outputs = {name: bus["width"] for name, bus in cell.buses.items()
                                if bus.get("direction") == "output"}
            for pin in cell.outputs():
                self.bus_outputs[pin] = 1
            return
        if gate is not None:
            self.kind = "gate"
            self.gate = gate
            self.output = gate.output
            return
        if cell.sequential == "ff":
            self.kind = "flop"
            group = cell.group
            self.clock = group.get("clocked_on")
            if self.clock not in self.inputs:
                raise Failure(f"{cell.name}: clocked on '{self.clock}', not on an input pin")
            self.state = cell.state
            self.next_state = compile_function(group["next_state"])
            self.asynchronous = {key: compile_function(group[key]) for key in ("clear", "preset")
                                 if key in group}
        elif cell.sequential:
            raise Failure(f"{cell.name}: {cell.sequential} cells are not modelled")
        for pin in cell.outputs():
            text = cell.pins[pin].get("function")
            if text is None:
                raise Failure(f"{cell.name}: output {pin} has no function")
            self.functions[pin] = compile_function(text)
        if cell.buses and self.kind != "macro":
            raise Failure(f"{cell.name}: bus pins on a library cell")
        self.scan = self.kind == "flop" and "SE" in self.inputs and "SI" in self.inputs

    def follower(self):
        """Polarity of a one-input cell that passes its input, or None"""
        if self.kind != "combinational" or len(self.inputs) != 1 or len(self.functions) != 1:
            return None
        function, names = next(iter(self.functions.values()))
        if names != self.inputs:
            return None
        results = [function(1, constant_pair(value, 1)) for value in (0, 1)]
        if results == [(0, 1), (1, 0)]:
            return 0
        if results == [(1, 0), (0, 1)]:
            return 1
        return None


class Design:
    def __init__(self, sources, top, models):
        self.sources = sources
        self.models = models
        self.parsed = {}
        self.parent = []
        self.names = []
        self.leaves = []
        self.ports = {}
        self.port_direction = {}
        self.constants = {}
        top_module = self.module(top)
        binding = {}
        for port, direction in top_module.ports.items():
            binding[port] = self.new_net(port)
            self.ports[port] = binding[port]
            self.port_direction[port] = direction
        self.flatten(top, "", binding)

    def module(self, name):
        if name not in self.parsed:
            self.parsed[name] = Module(name, self.sources[name][0])
        return self.parsed[name]

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def constant(self, value):
        if value not in self.constants:
            self.constants[value] = self.new_net(f"1'b{value}")
        return self.constants[value]

    def flatten(self, module_name, prefix, binding):
        module = self.module(module_name)
        local = dict(binding)

        def net(name):
            match = CONSTANT_RE.match(name)
            if match:
                return self.constant(int(match.group(1)))
            if "'" in name or "{" in name:
                raise Failure(f"{module_name}: cannot read connection '{name}'")
            if name not in local:
                if f"{name}[0]" in module.ports:
                    raise Failure(f"{module_name}: whole bus {name} in a bit connection")
                local[name] = self.new_net(prefix + name)
            return local[name]

        for target, source in module.assigns.items():
            self.join(net(target), net(source))
        for cell, name, connections in module.instances:
            path = prefix + name
            if cell in self.sources:
                child = self.module(cell)
                child_binding = {}
                for pin, bits in connections.items():
                    if pin in child.ports:
                        if len(bits) > 1:
                            raise Failure(f"{path}: {len(bits)} bits on scalar pin {pin}")
                        if bits:
                            child_binding[pin] = net(bits[0])
                        continue
                    width = sum(1 for port in child.ports if port.startswith(pin + "["))
                    if width == 0:
                        raise Failure(f"{path}: {cell} has no pin {pin}")
                    if bits and len(bits) != width:
                        raise Failure(f"{path}: {len(bits)} bits on {width}-bit pin {pin}")
                    for index, bit in enumerate(bits):
                        child_binding[f"{pin}[{index}]"] = net(bit)
                self.flatten(cell, path + "/", child_binding)
                continue
            model = self.models.get(cell)
            if model is None:
                raise Failure(f"{path}: cell {cell} is in no library read")
            pins = {}
            for pin, bits in connections.items():
                if model.kind == "macro" and pin in model.bus_outputs:
                    if len(bits) != model.bus_outputs[pin]:
                        raise Failure(f"{path}: {len(bits)} bits on {model.bus_outputs[pin]}-bit output {pin}")
                    pins[pin] = [net(bit) for bit in bits]
                elif model.kind == "macro":
                    continue
                else:
                    if len(bits) > 1:
                        raise Failure(f"{path}: {len(bits)} bits on pin {pin}")
                    if pin not in model.inputs and pin not in model.functions and \
                            not (model.kind == "gate" and pin == model.output):
                        raise Failure(f"{path}: {cell} has no pin {pin}")
                    if bits:
                        pins[pin] = net(bits[0])
            self.leaves.append((path, model, pins))


def build(args):
    """Read the netlists and the libraries into a flat design"""
    for path in args.netlists:
        if not os.path.isfile(path):
            raise Failure(f"missing netlist {path}")
    sources = read_modules(args.netlists)
    if args.top not in sources:
        raise Failure(f"no module {args.top} in {' '.join(args.netlists)}")
    used = set()
    for body, _ in sources.values():
        used.update(re.findall(r"^\s*(" + r"[A-Za-z_][A-Za-z0-9_]*" + r")\s+\S+\s*\(", body, re.M))
    used -= set(sources)
    used.discard("module")
    if args.aliases:
        _, text = threshold_aliases(cell_ports(args.stdcell), used)
        with open(args.aliases, "w") as handle:
            handle.write("// Threshold variants of the cell models\n\n" + text)
    gates, text = gate_models(args.liberty, used)
    if args.gate_models:
        with open(args.gate_models, "w") as handle:
            handle.write("// Clock gate models from the kit's Liberty functions\n\n" + text)

    paths = sorted(glob.glob(os.path.join(args.liberty, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    paths = [path for path in paths if "_SRAM_" not in path and "FAKE" not in path]
    macro_paths = sorted(glob.glob(os.path.join(args.liberty, "fake*.lib")))
    if not paths or not macro_paths:
        raise Failure(f"no Liberty files in {args.liberty}")
    print(f"reading {len(paths)} cell libraries and {len(macro_paths)} macro libraries")
    cells = read_liberty(paths)
    macros = read_liberty(macro_paths)
    models = {}
    for name in sorted(used):
        if name in cells:
            models[name] = CellModel(cells[name], False, gates.get(name))
        elif name in macros:
            models[name] = CellModel(macros[name], True)
        else:
            raise Failure(f"cell {name} is in no library read")
    return Design(sources, args.top, models)


class Capture:
    """Chains, clock domains and the capture function of a flat design"""

    def __init__(self, design):
        self.design = design
        find = design.find
        self.driver = {}

        def drive(net, source):
            root = find(net)
            if root in self.driver:
                raise Failure(f"net {design.names[root]} has two drivers: "
                              f"{self.describe(self.driver[root])} and {self.describe(source)}")
            self.driver[root] = source

        for port, net in design.ports.items():
            if design.port_direction[port] == "input":
                drive(net, ("port", port))
        for value, net in design.constants.items():
            drive(net, ("constant", value))
        for index, (path, model, pins) in enumerate(design.leaves):
            if model.kind == "macro":
                for pin, bits in pins.items():
                    for bit, net in enumerate(bits):
                        drive(net, ("macro", index, pin, bit))
            elif model.kind == "gate":
                if model.output in pins:
                    drive(pins[model.output], ("leaf", index, model.output))
            else:
                for pin in model.functions:
                    if pin in pins:
                        drive(pins[pin], ("leaf", index, pin))

        # Find each flop's clock domain
        self.flops = [index for index, (_, model, _) in enumerate(design.leaves) if model.kind == "flop"]
        self.domain_of = {}
        self.gates_of = {}
        for index in self.flops:
            path, model, pins = design.leaves[index]
            if model.clock not in pins:
                raise Failure(f"{path}: clock pin unconnected")
            port, inverted, gates = self.trace_back(pins[model.clock], f"clock of {path}")
            if inverted:
                raise Failure(f"{path}: clocked on the falling edge of {port}")
            self.domain_of[index] = port
            if gates:
                self.gates_of[index] = tuple(gates)
        self.domains = sorted(set(self.domain_of.values()))

        # Find each clock gate's clock and the flops behind it
        self.gates = [index for index, (_, model, _) in enumerate(design.leaves) if model.kind == "gate"]
        self.gate_domain = {}
        self.behind = {index: [] for index in self.gates}
        for index in self.gates:
            path, model, pins = design.leaves[index]
            if model.gate.clock not in pins:
                raise Failure(f"clock gate {path}: clock pin unconnected")
            port, inverted, _ = self.trace_back(pins[model.gate.clock], f"clock of clock gate {path}")
            if inverted:
                raise Failure(f"clock gate {path}: clocked on the falling edge of {port}")
            self.gate_domain[index] = port
        for index, gates in self.gates_of.items():
            for gate in gates:
                self.behind[gate].append(index)

        # Trace every chain from scan_out back to scan_in
        count = sum(1 for port in design.ports if port.startswith("scan_out["))
        self.chains = []
        on_chain = {}
        for chain in range(count):
            self.chains.append(self.trace_chain(chain))
            for position, (index, _, _, _) in enumerate(self.chains[-1]["flops"]):
                if index in on_chain:
                    raise Failure(f"{design.leaves[index][0]} is on chains {on_chain[index][0]} and {chain}")
                on_chain[index] = (chain, position)
        self.on_chain = on_chain
        for index in self.flops:
            if design.leaves[index][1].scan and index not in on_chain:
                raise Failure(f"scan flop {design.leaves[index][0]} is on no chain")
        for chain, record in enumerate(self.chains):
            domains = {self.domain_of[index] for index, _, _, _ in record["flops"]}
            if len(domains) != 1:
                raise Failure(f"chain {chain} mixes the clocks {' '.join(sorted(domains))}")
            record["domain"] = domains.pop()

        # Order the combinational cells from their inputs
        self.order = self.levelize()
        self.settle_cycles = 8

    def describe(self, source):
        if source[0] in ("leaf", "macro"):
            return f"{self.design.leaves[source[1]][0]}/{source[2]}"
        return f"{source[0]} {source[1]}"

    def trace_back(self, net, what):
        """Follow buffers, inverters and clock gates back to an input port"""
        inverted = 0
        gates = []
        for _ in range(10000):
            source = self.driver.get(self.design.find(net))
            if source is None:
                raise Failure(f"{what}: net {self.design.names[self.design.find(net)]} has no driver")
            if source[0] == "port":
                return source[1], inverted, gates
            if source[0] == "leaf":
                path, model, pins = self.design.leaves[source[1]]
                if model.kind == "gate":
                    if model.gate.clock not in pins:
                        raise Failure(f"{what}: clock gate {path} has no clock")
                    gates.append(source[1])
                    net = pins[model.gate.clock]
                    continue
                polarity = model.follower()
                if polarity is not None and model.inputs[0] in pins:
                    inverted ^= polarity
                    net = pins[model.inputs[0]]
                    continue
            raise Failure(f"{what}: reaches {self.describe(source)}")
        raise Failure(f"{what}: loop")

    def trace_chain(self, chain):
        design = self.design
        net = design.ports[f"scan_out[{chain}]"]
        target = f"scan_in[{chain}]"
        flops = []
        visited = set()
        parity = 0
        output_parity = None
        for _ in range(10000000):
            source = self.driver.get(design.find(net))
            if source is None:
                raise Failure(f"chain {chain}: net {design.names[design.find(net)]} has no driver")
            if source == ("port", target):
                break
            if source[0] != "leaf":
                raise Failure(f"chain {chain}: reaches {self.describe(source)}")
            path, model, pins = design.leaves[source[1]]
            if model.kind == "flop" and model.scan:
                if source[1] in visited:
                    raise Failure(f"chain {chain}: loop through {path}")
                visited.add(source[1])
                function, names = model.functions[source[2]]
                results = [function(1, constant_pair(value, 1)) for value in (0, 1)]
                if names != [model.state[0]] or results not in ([(0, 1), (1, 0)], [(1, 0), (0, 1)]):
                    raise Failure(f"chain {chain}: {path}/{source[2]} does not follow the state")
                state_parity = 0 if results[0] == (0, 1) else 1
                shift_parity = self.shift_parity(model, path)
                if output_parity is None:
                    output_parity = parity
                else:
                    flops[-1][3] = parity
                flops.append([source[1], state_parity, shift_parity, None])
                parity = 0
                if "SI" not in pins:
                    raise Failure(f"chain {chain}: {path} has no scan input")
                net = pins["SI"]
                continue
            polarity = model.follower()
            if polarity is None or model.inputs[0] not in pins:
                raise Failure(f"chain {chain}: reaches {path} ({model.name})")
            parity ^= polarity
            net = pins[model.inputs[0]]
        else:
            raise Failure(f"chain {chain}: loop")
        if not flops:
            raise Failure(f"chain {chain}: no flops between scan_in and scan_out")
        flops[-1][3] = parity

        # Number the positions from scan_in
        flops.reverse()
        return {"flops": [tuple(item) for item in flops], "output_parity": output_parity}

    @staticmethod
    def shift_parity(model, path):
        function, names = model.next_state
        results = []
        for value in (0, 1):
            arguments = []
            for name in names:
                if name == "SE":
                    arguments.append((1, 0))
                elif name == "SI":
                    arguments.append(constant_pair(value, 1))
                else:
                    arguments.append((1, 1))
            results.append(function(1, *arguments))
        if results == [(0, 1), (1, 0)]:
            return 0
        if results == [(1, 0), (0, 1)]:
            return 1
        raise Failure(f"{path}: shift does not load the scan input")

    def levelize(self):
        design = self.design
        find = design.find
        readers = {}
        waiting = {}
        ready = []
        for index, (path, model, pins) in enumerate(design.leaves):
            if model.kind != "combinational":
                continue
            count = 0
            for pin in model.inputs:
                if pin not in pins:
                    continue
                source = self.driver.get(find(pins[pin]))
                if source is not None and source[0] == "leaf" and design.leaves[source[1]][1].kind == "combinational":
                    readers.setdefault(source[1], []).append(index)
                    count += 1
            waiting[index] = count
            if count == 0:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for reader in readers.get(index, ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(waiting):
            stuck = sorted(index for index, count in waiting.items() if count > 0)
            raise Failure(f"combinational loop through {len(stuck)} cells, such as {design.leaves[stuck[0]][0]}")
        return order

    def propagate(self, mask, scan_en, held, state, macro):
        """Every net's value from the inputs, the flops' state and the memory outputs"""
        design = self.design
        find = design.find
        unknown = (mask, mask)
        values = {}
        for root, source in self.driver.items():
            kind = source[0]
            if kind == "constant":
                values[root] = constant_pair(source[1], mask)
            elif kind == "port":
                port = source[1]
                if port == "scan_en":
                    values[root] = constant_pair(scan_en, mask)
                elif port == "test_mode":
                    values[root] = constant_pair(1, mask)
                elif port in held:
                    values[root] = (held[port], mask & ~held[port])
                else:
                    values[root] = unknown
            elif kind == "macro":
                bits = macro[(source[1], source[2])][source[3]] if macro else None
                values[root] = unknown if bits is None else (bits, mask & ~bits)
        for index in self.flops:
            path, model, pins = design.leaves[index]
            pair = state.get(index, unknown)
            current = {model.state[0]: pair, model.state[1]: (pair[1], pair[0])}
            for pin, (function, names) in model.functions.items():
                if pin in pins:
                    values[find(pins[pin])] = function(mask, *[current[name] for name in names])
        for index in self.gates:
            path, model, pins = design.leaves[index]
            if model.output in pins:
                values[find(pins[model.output])] = unknown
        for index in self.order:
            path, model, pins = design.leaves[index]
            for pin, (function, names) in model.functions.items():
                if pin in pins:
                    values[find(pins[pin])] = function(mask, *[self.read(values, pins, name, mask)
                                                                for name in names])
        return values

    def read(self, values, pins, name, mask, extra=None):
        if extra and name in extra:
            return extra[name]
        if name not in pins:
            return (mask, mask)
        root = self.design.find(pins[name])
        value = values.get(root)
        if value is None:
            self.undriven.add(root)
            return (mask, mask)
        return value

    def clocked(self, index, values, pair, mask):
        """A flop's state after its clock edge, with its asynchronous clear and preset"""
        path, model, pins = self.design.leaves[index]
        current = {model.state[0]: pair, model.state[1]: (pair[1], pair[0])}
        function, names = model.next_state
        high, low = function(mask, *[self.read(values, pins, name, mask, current) for name in names])
        if not model.asynchronous:
            return (high, low)
        active = {}
        for key, (function, names) in model.asynchronous.items():
            active[key] = function(mask, *[self.read(values, pins, name, mask, current) for name in names])
        preset_may, preset_not = active.get("preset", (0, mask))
        clear_may, clear_not = active.get("clear", (0, mask))
        preset = preset_may & ~preset_not & ~clear_may
        clear = clear_may & ~clear_not & ~preset_may
        doubt = (preset_may | clear_may) & ~preset & ~clear
        high = (high & ~clear & ~doubt) | preset | doubt
        low = (low & ~preset & ~doubt) | clear | doubt
        return (high, low)

    def enables(self, values, mask):
        """Each clock gate's latch value from the nets' values while its clock is low"""
        result = {}
        for index in self.gates:
            path, model, pins = self.design.leaves[index]
            pairs = [self.read(values, pins, pin, mask) for pin in model.gate.enables]
            result[index] = model.gate.enable(mask, pairs)
        return result

    def gate_open(self, index, enables, mask):
        """Whether the gates in front of a flop pass its clock edge, as a mask pair"""
        high, low = mask, 0
        for gate in self.gates_of.get(index, ()):
            high &= enables[gate][0]
            low |= enables[gate][1]
        return (high, low)

    def gated(self, index, enables, before, after, mask):
        """A flop's state after its clock edge, kept where a clock gate holds the edge back"""
        if index not in self.gates_of:
            return after
        high, low = self.gate_open(index, enables, mask)
        return ((high & after[0]) | (low & before[0]), (high & after[1]) | (low & before[1]))

    def check_gates(self):
        """Every clock gate must clock a flop, stay open through the shift and depend on the state in capture"""
        design = self.design
        unknown = (1, 1)
        self.undriven = set()
        for scan_en in (1, 0):
            values = self.propagate(1, scan_en, {}, {}, None)
            for index, pair in self.enables(values, 1).items():
                path = design.leaves[index][0]
                if scan_en and pair != (1, 0):
                    raise Failure(f"clock gate {path} may close in the shift")
                if not scan_en and pair != unknown:
                    raise Failure(f"clock gate {path} is {'open' if pair[0] else 'closed'} "
                                  f"in capture whatever the state")
        for index in self.gates:
            if not self.behind[index]:
                raise Failure(f"clock gate {design.leaves[index][0]} clocks no flop")

    def evaluate(self, lanes, held, state, macro):
        """Every chain flop's state after the capture edge, on bit-parallel lanes"""
        mask = (1 << lanes) - 1
        unknown = (mask, mask)
        self.undriven = set()
        for index in self.on_chain:
            if self.design.leaves[index][1].asynchronous:
                raise Failure(f"{self.design.leaves[index][0]}: scan flop with asynchronous inputs")

        # Settle the flops off the chains through the shift, where every clock pulses and the
        # chain flops carry data that is taken as unknown
        off_chain = [index for index in self.flops if index not in self.on_chain]
        settled = {index: unknown for index in off_chain}
        for _ in range(self.settle_cycles):
            values = self.propagate(mask, 1, held, settled, None)
            enables = self.enables(values, mask)
            settled = {index: self.gated(index, enables, settled[index],
                                         self.clocked(index, values, settled[index], mask), mask)
                       for index in off_chain}

        # Capture with scan_en low; each gate's latch takes its value before the edge
        current = dict(settled)
        current.update(state)
        values = self.propagate(mask, 0, held, current, macro)
        self.capture_enables = self.enables(values, mask)
        self.ungated = {}
        captured = {}
        for index in self.on_chain:
            path, model, pins = self.design.leaves[index]
            if self.read(values, pins, "SE", mask) != (0, mask):
                raise Failure(f"{path}: scan enable is not 0 in capture")
            after = self.clocked(index, values, state[index], mask)
            if index in self.gates_of:
                self.ungated[index] = after
            captured[index] = self.gated(index, self.capture_enables, state[index], after, mask)
        return captured, settled


def chain_offsets(record):
    """Inversions from scan_in to each position, and from each position to scan_out"""
    offsets = []
    total = 0
    previous_output = 0
    for _, state_parity, shift_parity, path_parity in record["flops"]:
        total ^= previous_output ^ path_parity ^ shift_parity
        offsets.append(total)
        previous_output = state_parity
    last = record["flops"][-1][1] ^ record["output_parity"]
    return offsets, last


def hex_of(value, width):
    return format(value, "x").zfill(max(1, (width + 3) // 4))


def sv_path(path):
    parts = []
    for part in path.split("/"):
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part):
            parts.append(part)
        else:
            parts.append("\\" + part + " ")
    return ".".join(parts)


def prepare(args):
    design = build(args)
    capture = Capture(design)
    leaves = design.leaves
    print(f"{args.top}: {len(leaves)} cells, {len(capture.flops)} flops, "
          f"{sum(1 for _, model, _ in leaves if model.kind == 'macro')} memories, "
          f"{len(capture.order)} combinational cells in order")
    domains = capture.domains
    for domain in domains:
        count = sum(1 for index in capture.flops if capture.domain_of[index] == domain)
        print(f"{args.top}: clock {domain}, {count} flops")
    chains = capture.chains
    for chain, record in enumerate(chains):
        print(f"{args.top} chain {chain}: {len(record['flops'])} flops, clock {record['domain']}")
    off_chain = [index for index in capture.flops if index not in capture.on_chain]
    for index in off_chain:
        print(f"{args.top}: {leaves[index][0]} ({leaves[index][1].name}, clock "
              f"{capture.domain_of[index]}) is on no chain")
    for domain in domains:
        gates = [index for index in capture.gates if capture.gate_domain[index] == domain]
        flops = [index for index in capture.gates_of if capture.domain_of[index] == domain]
        if gates:
            print(f"{args.top}: clock {domain}, {len(gates)} clock gates in front of {len(flops)} flops")
    capture.check_gates()

    # Sort the inputs: clocks, scan controls, resets and held data
    inputs = [port for port, direction in design.port_direction.items() if direction == "input"]
    controls = {"scan_en", "test_mode"}
    held_ports = [port for port in inputs
                  if port not in domains and port not in controls and not port.startswith("scan_in[")]
    for port in domains + sorted(controls):
        if port not in inputs:
            raise Failure(f"{args.top}: no input {port}")
    resets = [port for port in held_ports if "rst" in port]
    macros = [(index, pin, len(bits)) for index, (_, model, pins) in enumerate(leaves)
              if model.kind == "macro" for pin, bits in pins.items()]
    macro_bits = sum(width for _, _, width in macros)
    print(f"{args.top}: {len(held_ports)} held input bits, resets {' '.join(resets) or 'none'}, "
          f"{macro_bits} memory output bits held")

    # Draw the patterns, one lane for each clock and pattern
    lanes = [(domain, pattern) for domain in domains for pattern in range(args.patterns)]
    count = len(lanes)
    state = {}
    held = {port: 0 for port in held_ports}
    macro = {(index, pin): [0] * width for index, pin, width in macros}
    held_words = [0] * count
    macro_words = [0] * count

    def draw(lane, attempt):
        domain, pattern = lanes[lane]
        generator = random.Random(f"{args.seed}/{args.top}/{domain}/{pattern}" + (f"/{attempt}" if attempt else ""))
        bit = 1 << lane
        if attempt:
            for index in capture.on_chain:
                state[index] = state.get(index, 0) & ~bit
            for port in held:
                held[port] &= ~bit
            for key, values in macro.items():
                macro[key] = [value & ~bit for value in values]
        digest = hashlib.sha1()
        for chain, record in enumerate(chains):
            bits = generator.getrandbits(len(record["flops"]))
            digest.update(bits.to_bytes((len(record["flops"]) + 7) // 8, "little"))
            for position, (index, _, _, _) in enumerate(record["flops"]):
                if (bits >> position) & 1:
                    state[index] = state.get(index, 0) | bit
        word = generator.getrandbits(len(held_ports)) if held_ports else 0
        asserted = pattern == 1
        for position, port in enumerate(held_ports):
            if port in resets:
                word = word & ~(1 << position) if asserted else word | (1 << position)
            if (word >> position) & 1:
                held[port] |= bit
        held_words[lane] = word
        word = generator.getrandbits(macro_bits) if macro_bits else 0
        macro_words[lane] = word
        offset = 0
        for index, pin, width in macros:
            for position in range(width):
                if (word >> (offset + position)) & 1:
                    macro[(index, pin)][position] |= bit
            offset += width
        print(f"pattern {domain}/{pattern}: seed {args.seed}{f' draw {attempt}' if attempt else ''}, "
              f"state {digest.hexdigest()[:12]}, "
              f"inputs {hashlib.sha1(str(held_words[lane]).encode()).hexdigest()[:8]}, "
              f"memories {hashlib.sha1(str(word).encode()).hexdigest()[:8]}, "
              f"resets {'asserted' if asserted else 'released'}")

    for lane in range(count):
        draw(lane, 0)

    # Redraw the patterns of a clock whose gated flops never open, or never hold, with a change
    # to see, all but the one with the resets asserted. Random state opens few gates where a
    # gate needs a valid flag, a write index and a released reset at once.
    mask = (1 << count) - 1
    attempts = [0] * count
    for redraw in range(args.redraws + 1):
        pairs = {index: (state.get(index, 0), mask & ~state.get(index, 0)) for index in capture.on_chain}
        captured, settled = capture.evaluate(count, held, pairs, macro)
        outcomes, held_back = gate_outcomes(capture, lanes, pairs, captured)
        short = [domain for domain, counts in outcomes.items() if not counts["both"]]
        if not short or redraw == args.redraws:
            break
        for domain in short:
            counts = outcomes[domain]
            print(f"redraw {domain}: {counts['changed']} gated flops open with a change "
                  f"and {counts['differ']} held with one")
            for lane, (name, pattern) in enumerate(lanes):
                if name == domain and (pattern != 1 or args.patterns == 1):
                    attempts[lane] += 1
                    draw(lane, attempts[lane])
    bypassed_gate = report_gates(args, capture, outcomes, held_back)
    for index, pair in settled.items():
        lanes_known = sum(1 for lane in range(count) if known(pair, lane) is not None)
        print(f"{args.top}: {leaves[index][0]} is known in {lanes_known} of {count} patterns after the shift")
    if capture.undriven:
        names = sorted(design.names[root] for root in capture.undriven)
        print(f"{args.top}: {len(names)} undriven nets read as unknown, such as {names[0]}")

    # Expected chain contents after capture, and the scan-in streams
    longest = max(len(record["flops"]) for record in chains)
    expected = []
    streams = []
    unknown_flops = set()
    for lane, (domain, pattern) in enumerate(lanes):
        lane_expected = []
        lane_streams = []
        for chain, record in enumerate(chains):
            offsets, last = chain_offsets(record)
            length = len(record["flops"])
            text = []
            stream = 0
            for strobe in range(length):
                position = length - 1 - strobe
                index = record["flops"][position][0]
                before = (state.get(index, 0) >> lane) & 1
                stream |= (before ^ offsets[position]) << (longest - length + strobe)
                pair = captured[index] if capture.domain_of[index] == domain else pairs[index]
                value = known(pair, lane)
                if value is None:
                    text.append("x")
                    unknown_flops.add(index)
                else:
                    text.append(str(value ^ offsets[-1] ^ offsets[position] ^ last))
            lane_expected.append("".join(text))
            lane_streams.append(stream)
        expected.append(lane_expected)
        streams.append(lane_streams)
    for index in sorted(unknown_flops):
        print(f"{args.top}: {leaves[index][0]} captures an unknown value, left unchecked")
    for lane, (domain, pattern) in enumerate(lanes):
        pulsed = [index for index in capture.on_chain if capture.domain_of[index] == domain]
        changed = sum(1 for index in pulsed if known(captured[index], lane) not in
                      (None, (state.get(index, 0) >> lane) & 1))
        print(f"capture {domain}/{pattern}: {changed} of {len(pulsed)} {domain} flops change")
    if args.corrupt_expected:
        text = expected[0][0]
        position = text.find("0") if "0" in text else text.find("1")
        expected[0][0] = text[:position] + ("1" if text[position] == "0" else "0") + text[position + 1:]
        print(f"fault: expected bit {position} of chain 0 inverted for pattern {lanes[0][0]}/0")

    # List the runs: each clock, phase and pattern
    phases = [int(part) for part in args.phases.split(",")]
    if any(abs(phase) > 2000 for phase in phases):
        raise Failure("a capture offset beyond 2000 ps leaves the cycle")
    runs = []
    for domain_index, domain in enumerate(domains):
        for phase in phases:
            for pattern in range(args.patterns):
                pulse = 1 << domain_index
                second = 0
                if args.double_pulse:
                    if len(domains) > 1:
                        pulse |= 1 << (0 if domain_index else 1)
                    else:
                        second = pulse
                offsets = [phase if index == domain_index else 0 for index in range(len(domains))]
                runs.append((domain_index * args.patterns + pattern, pulse, second, offsets, phase))
    if args.double_pulse:
        if len(domains) > 1:
            print(f"fault: {domains[0]} and {domains[1]} pulse together in every capture cycle")
        else:
            print(f"fault: {domains[0]} pulses in two capture cycles")

    write_bench(args, design, capture, held_ports, macros, longest, len(lanes), len(runs), bypassed_gate)
    with open(os.path.join(args.out, "stimulus.txt"), "w") as handle:
        for lane in range(count):
            fields = [hex_of(held_words[lane], len(held_ports)), hex_of(macro_words[lane], macro_bits)]
            fields += [hex_of(stream, longest) for stream in streams[lane]]
            handle.write(" ".join(fields) + "\n")
        for lane, pulse, second, offsets, _ in runs:
            handle.write(f"{lane} {pulse:x} {second:x} {' '.join(str(value) for value in offsets)}\n")
    names = [[leaves[index][0] for index, _, _, _ in record["flops"]] for record in chains]
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        handle.write(f"{args.top} {len(domains)} {len(chains)} {count} {len(runs)}\n")
        handle.write(" ".join(domains) + "\n")
        for lane, (domain, pattern) in enumerate(lanes):
            handle.write(f"{domain} {pattern} {' '.join(expected[lane])}\n")
        for lane, _, _, _, phase in runs:
            handle.write(f"{lane} {phase}\n")
        for chain in names:
            handle.write(" ".join(chain) + "\n")
    print(f"{args.top}: {len(runs)} captures written, {len(phases)} phases, "
          f"{len(unknown_flops)} flops unchecked")


def gate_outcomes(capture, lanes, pairs, captured):
    """Count the gated flops whose gate opens and those it holds, for each clock and its patterns"""
    mask = (1 << len(lanes)) - 1
    outcomes = {}
    held_back = {}
    for domain in capture.domains:
        flops = [index for index in capture.on_chain
                 if index in capture.gates_of and capture.domain_of[index] == domain]
        if not flops:
            continue
        domain_lanes = [lane for lane, (name, _) in enumerate(lanes) if name == domain]
        counts = {"flops": len(flops), "patterns": len(domain_lanes), "opened": 0, "changed": 0,
                  "held": 0, "differ": 0, "unknown": 0}
        gates_opened = set()
        gates_held = set()
        for index in flops:
            open_pair = capture.gate_open(index, capture.capture_enables, mask)
            for lane in domain_lanes:
                before = known(pairs[index], lane)
                state = known(open_pair, lane)
                if state is None:
                    counts["unknown"] += 1
                elif state:
                    counts["opened"] += 1
                    counts["changed"] += known(captured[index], lane) not in (None, before)
                    gates_opened.update(capture.gates_of[index])
                else:
                    counts["held"] += 1
                    gates_held.update(capture.gates_of[index])
                    if known(capture.ungated[index], lane) not in (None, before):
                        counts["differ"] += 1
                        for gate in capture.gates_of[index]:
                            held_back[gate] = held_back.get(gate, 0) + 1
        counts["gates"] = sum(1 for index in capture.gates if capture.gate_domain[index] == domain)
        counts["gates_opened"] = len(gates_opened)
        counts["gates_held"] = len(gates_held)
        counts["both"] = bool(counts["changed"] and counts["differ"])
        outcomes[domain] = counts
    return outcomes, held_back


def report_gates(args, capture, outcomes, held_back):
    """Report the gate outcomes, and pick the gate to bypass for --bypass-gate"""
    leaves = capture.design.leaves
    lines = []
    for domain, counts in outcomes.items():
        print(f"{args.top} {domain}: {counts['flops']} gated flops x {counts['patterns']} patterns, "
              f"{counts['opened']} opened ({counts['changed']} change), "
              f"{counts['held']} held ({counts['differ']} would change), {counts['unknown']} unknown; "
              f"{counts['gates_opened']} of {counts['gates']} gates open "
              f"and {counts['gates_held']} closed in some pattern")
        if not counts["both"]:
            raise Failure(f"{args.top} {domain}: the patterns do not both open and hold the clock gates "
                          f"with a change to see ({counts['opened']} opened, {counts['changed']} change; "
                          f"{counts['held']} held, {counts['differ']} would change)")
        lines.append(f"{domain} {counts['opened']} {counts['held']}")
    with open(os.path.join(args.out, "gating.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))

    # Pick the gate that holds back the most changes
    if not args.bypass_gate:
        return None
    if not held_back:
        raise Failure(f"{args.top}: no clock gate to bypass")
    gate = max(held_back, key=lambda index: (held_back[index], -index))
    print(f"fault: clock gate {leaves[gate][0]} bypassed in the simulation, "
          f"{held_back[gate]} held flops a phase would change")
    return gate


def write_bench(args, design, capture, held_ports, macros, longest, lanes, runs, bypassed_gate=None):
    domains = capture.domains
    chains = len(capture.chains)
    lines = [
        f"localparam int Chains = {chains};",
        f"localparam int Domains = {len(domains)};",
        f"localparam int Lanes = {lanes};",
        f"localparam int Runs = {runs};",
        f"localparam int MaxLength = {longest};",
        f"localparam int HeldBits = {max(1, len(held_ports))};",
        f"localparam int MacroBits = {max(1, sum(width for _, _, width in macros))};",
        f"localparam int Length [Chains] = '{{{', '.join(str(len(record['flops'])) for record in capture.chains)}}};",
        f"localparam string DomainName [Domains] = '{{{', '.join(chr(34) + name + chr(34) for name in domains)}}};",
        "",
        "logic clock [Domains];",
        "logic [HeldBits-1:0] held = '0;",
        "logic scan_en = 1'b1;",
        "logic test_mode = 1'b1;",
        "logic [Chains-1:0] scan_in = '0;",
        "wire [Chains-1:0] scan_out;",
        "",
    ]
    connections = [f".{name}(clock[{index}])" for index, name in enumerate(domains)]
    connections += [".scan_en(scan_en)", ".test_mode(test_mode)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    groups = {}
    for position, port in enumerate(held_ports):
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        groups.setdefault(base, []).append((bit, position))
    for base, bits in groups.items():
        if bits[0][0] is None:
            connections.append(f".{base}(held[{bits[0][1]}])")
            continue
        bits.sort()
        if [bit for bit, _ in bits] != list(range(len(bits))) or \
                [position for _, position in bits] != list(range(bits[0][1], bits[0][1] + len(bits))):
            raise Failure(f"{args.top}: input bus {base} is not contiguous")
        connections.append(f".{base}(held[{bits[-1][1]}:{bits[0][1]}])")
    lines.append(f"{args.top} dut (")
    lines.append(",\n".join("  " + item for item in connections) + ");")
    lines.append("")
    lines.append("logic [MacroBits-1:0] macro_hold = '0;")
    lines.append("")
    lines.append("task hold_macros();")
    offset = 0
    for index, pin, width in macros:
        lines.append(f"  force dut.{sv_path(design.leaves[index][0])}.{pin} = macro_hold[{offset + width - 1}:{offset}];")
        offset += width
    lines.append("endtask")
    lines.append("")
    if bypassed_gate is not None:
        path, model, _ = design.leaves[bypassed_gate]
        gate = f"dut.{sv_path(path)}"
        lines.append(f"initial force {gate}.{model.gate.output} = {gate}.{model.gate.clock};")
        lines.append("")
    lines.append("task release_macros();")
    for index, pin, width in macros:
        lines.append(f"  release dut.{sv_path(design.leaves[index][0])}.{pin};")
    lines.append("endtask")
    with open(os.path.join(args.out, "bench.svh"), "w") as handle:
        handle.write("// Generated for " + args.top + "\n\n" + "\n".join(lines) + "\n")


def read_hex(text, length):
    """Value and unknown bits of a hex word that may hold x or z digits"""
    value = 0
    unknown = 0
    for digit in text:
        value <<= 4
        unknown <<= 4
        if digit in "xXzZ":
            unknown |= 15
        else:
            value |= int(digit, 16)
    mask = (1 << length) - 1
    return (value & mask & ~unknown, unknown & mask)


def compare(args):
    expected_path = os.path.join(args.out, "expected.txt")
    response_path = os.path.join(args.out, "response.txt")
    gating_path = os.path.join(args.out, "gating.txt")
    for path in (expected_path, response_path, gating_path):
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
    with open(expected_path) as handle:
        top, domain_count, chain_count, lane_count, run_count = handle.readline().split()
        domain_count, chain_count = int(domain_count), int(chain_count)
        lane_count, run_count = int(lane_count), int(run_count)
        domains = handle.readline().split()
        lanes = []
        for _ in range(lane_count):
            fields = handle.readline().split()
            lanes.append((fields[0], int(fields[1]), fields[2:]))
        runs = []
        for _ in range(run_count):
            lane, phase = handle.readline().split()
            runs.append((int(lane), int(phase)))
        names = [handle.readline().split() for _ in range(chain_count)]
    lengths = [len(chain) for chain in names]
    if len(domains) != domain_count or any(len(fields) != chain_count for _, _, fields in lanes):
        raise Failure(f"{expected_path} is malformed")

    responses = {}
    with open(response_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != chain_count + 1:
                raise Failure(f"{response_path}: cannot read line '{line.strip()[:60]}'")
            if not re.fullmatch(r"\d+", fields[0]) or \
                    any(not re.fullmatch(r"[0-9a-fA-FxXzZ]+", field) for field in fields[1:]):
                raise Failure(f"{response_path}: cannot read line '{line.strip()[:60]}'")
            responses[int(fields[0])] = [read_hex(field, length) for field, length in zip(fields[1:], lengths)]
    missing = [run for run in range(run_count) if run not in responses]
    if missing:
        raise Failure(f"{len(missing)} of {run_count} captures have no response, such as {missing[0]}")

    # Compare every shifted-out bit with the expected state
    wrong = {domain: 0 for domain in domains}
    unchecked = {domain: 0 for domain in domains}
    captures = {domain: 0 for domain in domains}
    failed_runs = {domain: 0 for domain in domains}
    shown = 0
    for run, (lane, phase) in enumerate(runs):
        domain, pattern, expected = lanes[lane]
        captures[domain] += 1
        errors = 0
        for chain in range(chain_count):
            text = expected[chain]
            value, unknown = responses[run][chain]
            for strobe, character in enumerate(text):
                if character == "x":
                    unchecked[domain] += 1
                    continue
                read = "x" if (unknown >> strobe) & 1 else str((value >> strobe) & 1)
                if read != character:
                    errors += 1
                    if shown < 8:
                        flop = names[chain][lengths[chain] - 1 - strobe]
                        print(f"mismatch: {domain} pattern {pattern} phase {phase} ps, chain {chain} "
                              f"bit {strobe} ({flop}) reads {read}, expected {character}")
                        shown += 1
        wrong[domain] += errors
        if errors:
            failed_runs[domain] += 1

    # Check that the phase changed nothing
    by_lane = {}
    for run, (lane, phase) in enumerate(runs):
        by_lane.setdefault(lane, []).append((phase, responses[run]))
    changed = 0
    for lane, results in by_lane.items():
        reference_phase, reference = results[0]
        for phase, result in results[1:]:
            differing = sum(bin((a[0] ^ b[0]) | (a[1] ^ b[1])).count("1") for a, b in zip(reference, result))
            if differing:
                changed += 1
                domain, pattern, _ = lanes[lane]
                print(f"phase: {domain} pattern {pattern} reads {differing} bits differently at "
                      f"{phase} ps than at {reference_phase} ps")

    phases = len({phase for _, phase in runs})
    patterns = len({pattern for _, pattern, _ in lanes})
    for domain in domains:
        print(f"{top} {domain}: {captures[domain]} captures ({patterns} patterns x {phases} phases), "
              f"{failed_runs[domain]} failed, {wrong[domain]} bits wrong, {unchecked[domain]} bits unchecked")
    bits = sum(lengths)
    total_wrong = sum(wrong.values())
    total_unchecked = sum(unchecked.values())
    clocks = f"{len(domains)} clock{'s' if len(domains) > 1 else ''}"
    summary = (f"{top}, {clocks} x {patterns} patterns x {phases} phases, "
               f"{run_count} captures of {bits} bits, {total_wrong} wrong, "
               f"{total_unchecked // max(1, run_count)} unchecked a capture, {changed} phase changes")
    with open(gating_path) as handle:
        gating = [line.split() for line in handle if line.strip()]
    if any(len(fields) != 3 or fields[0] not in domains for fields in gating):
        raise Failure(f"{gating_path} is malformed")
    if gating:
        summary += ", gated flops opened/held " + ", ".join(
            f"{domain} {opened}/{held}" for domain, opened, held in gating)
    passed = total_wrong == 0 and changed == 0
    result = ("PASS: " if passed else "FAIL: ") + summary
    print(result)
    with open(os.path.join(args.out, "result.txt"), "w") as handle:
        handle.write(result + "\n")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace, draw the patterns and compute the expected state")
    setup.add_argument("--top", required=True)
    setup.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    setup.add_argument("--out", required=True)
    setup.add_argument("--stdcell", help="folder of the kit's cell models, for --aliases")
    setup.add_argument("--aliases", help="file for the threshold variants' cell models")
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--patterns", type=int, default=4)
    setup.add_argument("--phases", default="-1500,-750,0,750,1500",
                       help="capture edge offsets in ps from the other clocks' edges")
    setup.add_argument("--double-pulse", action="store_true",
                       help="pulse a second clock in each capture cycle")
    setup.add_argument("--corrupt-expected", action="store_true",
                       help="invert one expected bit")
    setup.add_argument("--redraws", type=int, default=8,
                       help="rounds of redrawing at most, for a clock whose gates do not both open and hold")
    setup.add_argument("--bypass-gate", action="store_true",
                       help="pass the clock around one clock gate in the simulation only")
    setup.add_argument("--gate-models", help="file for the clock gates' models, from their Liberty cells")
    setup.add_argument("netlists", nargs="+")
    check = commands.add_parser("compare", help="compare the simulated response with the expected state")
    check.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "prepare":
            os.makedirs(args.out, exist_ok=True)
            prepare(args)
            return 0
        return compare(args)
    except Failure as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
