#!/usr/bin/env python3
"""Scan chain tracing in a routed netlist"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_liberty import Failure, gate_models  # noqa: E402

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE_RE = re.compile(r"^module\s+(" + IDENT + r")\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
DECL_RE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*?);", re.M)
INSTANCE_RE = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((\s*\..*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.(" + IDENT + r")\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
ASSIGN_RE = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M)
BIT_RE = re.compile(r"^(" + IDENT + r")\s*\[\s*(\d+)\s*\]$")

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINVDC")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def bit_name(expr):
    expr = expr.strip()
    match = BIT_RE.match(expr)
    if match:
        return f"{clean(match.group(1))}[{match.group(2)}]"
    return clean(expr)


def split_bits(expr):
    """Bits of a connection, least significant first"""
    expr = expr.strip()
    if expr.startswith("{") and expr.endswith("}"):
        parts = [part for part in re.split(r",(?![^\[]*\])", expr[1:-1]) if part.strip()]
        return [bit_name(part) for part in reversed(parts)]
    if expr == "":
        return []
    return [bit_name(expr)]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        for direction, vector, msb, lsb, names in DECL_RE.findall(body):
            for port in names.split(","):
                port = clean(port)
                if not port:
                    continue
                if vector:
                    for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        self.ports[f"{port}[{index}]"] = direction
                else:
                    self.ports[port] = direction
        self.instances = []
        for cell, name, pins in INSTANCE_RE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, expr in PIN_RE.findall(pins.strip()):
                connections[clean(pin)] = split_bits(expr)
            self.instances.append((clean(cell), clean(name), connections))
        self.assigns = {}
        for target, source in ASSIGN_RE.findall(body):
            self.assigns[bit_name(target)] = bit_name(source)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, _, body in MODULE_RE.findall(text):
            modules[clean(name)] = (body, path)
    return modules


def cell_ports(stdcell_dir):
    """Port names and outputs of every cell model"""
    cells = {}
    for path in glob.glob(os.path.join(stdcell_dir, "*.v")):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            ports = [part.strip() for part in match.group(2).split(",") if part.strip()]
            names = set()
            for line in re.findall(r"^\s*output\s+(.*?);", match.group(3), re.M):
                names.update(part.strip() for part in line.split(","))
            cells[match.group(1)] = (ports, names)
    return cells


def threshold_aliases(cells, used):
    """Models for the low and super-low threshold cells, which share the regular cells' function"""
    outputs = {name: names for name, (_, names) in cells.items()}
    text = []
    for cell in sorted(used):
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if cell in cells or base == cell or base not in cells:
            continue
        ports, names = cells[base]
        outputs[cell] = names
        declarations = "".join(
            f"  {'output' if port in names else 'input'} {port};\n" for port in ports)
        connections = ", ".join(f".{port}({port})" for port in ports)
        text.append(f"module {cell} ({', '.join(ports)});\n{declarations}"
                    f"  {base} model ({connections});\nendmodule\n")
    return outputs, "\n".join(text)


class Tracer:
    def __init__(self, modules, outputs, gates=None):
        self.sources = modules
        self.outputs = outputs
        self.gates = gates or {}
        self.parsed = {}
        self.cache = {}
        self.inner = {}
        self.clock_cache = {}
        self.tested = set()
        self.errors = []

    def module(self, name):
        if name not in self.parsed:
            self.parsed[name] = Module(name, self.sources[name][0])
        return self.parsed[name]

    def drivers(self, module):
        if not hasattr(module, "driver_of"):
            module.driver_of = {}
            for cell, name, connections in module.instances:
                if cell in self.sources:
                    child = self.module(cell)
                    for pin, bits in connections.items():
                        for index, net in enumerate(bits):
                            key = pin if f"{pin}[{index}]" not in child.ports else f"{pin}[{index}]"
                            if child.ports.get(key) == "output":
                                module.driver_of[net] = (cell, name, key, connections)
                    continue
                for pin in self.outputs.get(cell, ()):
                    for net in connections.get(pin, []):
                        module.driver_of[net] = (cell, name, pin, connections)
        return module.driver_of

    def chain(self, module_name, index):
        """Walk back from scan_out[index] to scan_in[index]"""
        key = (module_name, index)
        if key in self.cache:
            return self.cache[key]
        module = self.module(module_name)
        driver_of = self.drivers(module)
        flops = []
        parity = 0
        route = []
        inner_chains = []
        net = f"scan_out[{index}]"
        target = f"scan_in[{index}]"
        steps = 0
        while net != target:
            steps += 1
            if steps > 1000000:
                raise RuntimeError(f"{module_name} chain {index}: loop near net {net}")
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net not in driver_of:
                raise RuntimeError(f"{module_name} chain {index}: net {net} has no driver on the chain")
            cell, name, pin, connections = driver_of[net]
            if cell in self.sources:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise RuntimeError(f"{module_name} chain {index}: reaches {name} pin {pin}")
                inner = int(match.group(1))
                length, inner_parity, _, _ = self.chain(cell, inner)
                flops.append((name, length))
                parity ^= inner_parity
                route.append(f"{name}[{inner}]")
                inner_chains.append((cell, name, inner, connections))
                net = connections["scan_in"][inner]
            elif cell.startswith("SDF"):
                if pin != "QN":
                    raise RuntimeError(f"{module_name} chain {index}: {name} joins the chain through {pin}")
                flops.append((name, 1))
                parity ^= 1
                net = connections["SI"][0]
            elif cell.startswith(BUFFERS):
                net = connections["A"][0]
            elif cell.startswith(INVERTERS):
                parity ^= 1
                net = connections["A"][0]
            else:
                raise RuntimeError(f"{module_name} chain {index}: net {net} is driven by {cell} {name}")
        length = sum(count for _, count in flops)
        result = (length, parity, [name for name, count in flops if count == 1], list(reversed(route)))
        self.cache[key] = result
        self.inner[key] = inner_chains
        return result

    def follow(self, module_name, net, what):
        """Walk a clock back through buffers, inverters and clock gates to an input port"""
        module = self.module(module_name)
        driver_of = self.drivers(module)
        inverted = 0
        gates = []
        for _ in range(100000):
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net not in driver_of:
                if module.ports.get(net) == "input":
                    return net, inverted, gates
                if re.fullmatch(r"1'b[01]", net):
                    raise RuntimeError(f"{module_name}: {what} is tied to {net}")
                raise RuntimeError(f"{module_name}: {what} reaches net {net}, which has no driver")
            cell, name, pin, connections = driver_of[net]
            gate = self.gates.get(cell)
            if gate is not None and pin == gate.output:
                self.check_test_pin(module_name, name, gate, connections)
                gates.append(name)
                bits = connections.get(gate.clock)
            elif cell.startswith(BUFFERS):
                bits = connections.get("A")
            elif cell.startswith(INVERTERS):
                inverted ^= 1
                bits = connections.get("A")
            else:
                raise RuntimeError(f"{module_name}: {what} reaches {cell} {name} pin {pin}")
            if not bits:
                raise RuntimeError(f"{module_name}: {what} reaches the unconnected input of {name}")
            net = bits[0]
        raise RuntimeError(f"{module_name}: {what} runs in a loop near net {net}")

    def check_test_pin(self, module_name, name, gate, connections):
        """A gate must take its test pin from scan_en, so that it is open through the shift"""
        if (module_name, name) in self.tested:
            return
        if gate.test is None:
            raise RuntimeError(f"{module_name}: clock gate {name} has no test pin")
        bits = connections.get(gate.test)
        if not bits:
            raise RuntimeError(f"{module_name}: clock gate {name} pin {gate.test} is unconnected")
        port, inverted, through = self.follow(module_name, bits[0], f"{gate.test} of clock gate {name}")
        if port != "scan_en" or inverted or through:
            raise RuntimeError(f"{module_name}: clock gate {name} takes {gate.test} from "
                               f"{'inverted ' if inverted else ''}{port}, not from scan_en")
        self.tested.add((module_name, name))

    def chain_clocks(self, module_name, index):
        """Clock ports of a chain, how many of its flops sit behind clock gates, and those gates"""
        key = (module_name, index)
        if key in self.clock_cache:
            return self.clock_cache[key]
        module = self.module(module_name)
        if not hasattr(module, "by_name"):
            module.by_name = {name: connections for _, name, connections in module.instances}
        length, _, own, _ = self.chain(module_name, index)
        ports = set()
        gated = 0
        gates = set()
        for name in own:
            bits = module.by_name[name].get("CLK")
            if not bits:
                raise RuntimeError(f"{module_name}: {name} has no clock")
            port, inverted, through = self.follow(module_name, bits[0], f"clock of {name}")
            if inverted:
                raise RuntimeError(f"{module_name}: {name} is clocked on the falling edge of {port}")
            ports.add(port)
            if through:
                gated += 1
                gates.update(through)
        for cell, name, inner, connections in self.inner[key]:
            inner_ports, inner_gated, inner_gates = self.chain_clocks(cell, inner)
            outer_gated = False
            for inner_port in inner_ports:
                bits = connections.get(inner_port)
                if not bits:
                    raise RuntimeError(f"{module_name}: {name} pin {inner_port} is unconnected")
                port, inverted, through = self.follow(module_name, bits[0], f"clock {inner_port} of {name}")
                if inverted:
                    raise RuntimeError(f"{module_name}: {name} takes {inner_port} inverted from {port}")
                ports.add(port)
                outer_gated |= bool(through)
                gates.update(through)
            gated += self.chain(cell, inner)[0] if outer_gated else inner_gated
            gates.update(f"{name}/{gate}" for gate in inner_gates)
        result = (ports, gated, gates)
        self.clock_cache[key] = result
        return result

    def scan_cells(self, module_name):
        return {name for cell, name, _ in self.module(module_name).instances if cell.startswith("SDF")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="comma-separated chain indices")
    parser.add_argument("--stdcell", required=True)
    parser.add_argument("--plusargs", help="file for the testbench's chain settings")
    parser.add_argument("--route", action="append", default=[],
                        help="INDEX=PATH, the partition chains that top chain INDEX must pass")
    parser.add_argument("--aliases", help="file for the threshold variants' cell models")
    parser.add_argument("--liberty", help="folder of the kit's Liberty files, for the clock gates")
    parser.add_argument("--gate-models", help="file for the clock gates' models, from their Liberty cells")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    for path in args.netlists:
        if not os.path.isfile(path):
            print(f"FAIL: missing netlist {path}")
            return 1
    modules = read_modules(args.netlists)
    used = set()
    for body, _ in modules.values():
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", body, re.M))
    outputs, aliases = threshold_aliases(cell_ports(args.stdcell), used)
    if args.aliases:
        with open(args.aliases, "w") as handle:
            handle.write("// Threshold variants of the cell models\n\n" + aliases)

    # Model the clock gates from their Liberty cells
    gates = {}
    if args.liberty:
        try:
            gates, models = gate_models(args.liberty, used)
        except Failure as error:
            print(f"FAIL: {error}")
            return 1
        for name, gate in gates.items():
            outputs[name] = {gate.output}
            print(f"{args.top}: clock gate {name}, {gate.output} = {gate.clock} & latch of {gate.latch_expression()}")
        if args.gate_models:
            with open(args.gate_models, "w") as handle:
                handle.write("// Clock gate models from the kit's Liberty functions\n\n" + models)
    elif args.gate_models or any(cell.startswith("ICG") for cell in used):
        print("FAIL: clock gates need --liberty")
        return 1
    tracer = Tracer(modules, outputs, gates)
    if args.top not in tracer.sources:
        print(f"FAIL: no module {args.top} in {' '.join(args.netlists)}")
        return 1

    # Trace every chain of the level
    failures = 0
    plusargs = []
    results = {}
    for index in [int(part) for part in args.chains.split(",")]:
        try:
            length, parity, own, route = tracer.chain(args.top, index)
        except RuntimeError as error:
            print(f"FAIL: {error}")
            failures += 1
            continue
        results[index] = own
        expected = dict(item.split("=", 1) for item in args.route)
        if str(index) in expected and " ".join(route) != expected[str(index)]:
            print(f"FAIL: {args.top} chain {index} passes '{' '.join(route)}', "
                  f"expected '{expected[str(index)]}'")
            failures += 1
        through = f", through {' '.join(route)}" if route else ""
        print(f"{args.top} chain {index}: {length} flops, scan_out {'inverted' if parity else 'true'}{through}")
        try:
            ports, gated, gate_names = tracer.chain_clocks(args.top, index)
        except RuntimeError as error:
            print(f"FAIL: {error}")
            failures += 1
            continue
        behind = f"{gated} flops behind {len(gate_names)} clock gates" if gate_names else "no clock gates"
        print(f"{args.top} chain {index}: clock {' '.join(sorted(ports))}, {behind}")
        plusargs += [f"+length{index}={length}", f"+invert{index}={parity}"]

    # Check each module's scan flops sit on exactly one chain
    checked = {args.top: results}
    for (module_name, index), (_, _, own, _) in tracer.cache.items():
        checked.setdefault(module_name, {})[index] = own
    for module_name, chains in checked.items():
        seen = {}
        for index, own in chains.items():
            for name in own:
                if name in seen:
                    print(f"FAIL: {module_name}: {name} is on chains {seen[name]} and {index}")
                    failures += 1
                seen[name] = index
        missing = tracer.scan_cells(module_name) - set(seen)
        if missing and not failures:
            print(f"FAIL: {module_name}: {len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
            failures += 1

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
