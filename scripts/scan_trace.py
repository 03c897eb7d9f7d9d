#!/usr/bin/env python3
"""Scan chain tracing in a routed netlist"""

import argparse
import glob
import os
import re
import sys

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE_RE = re.compile(r"^module\s+(" + IDENT + r")\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
DECL_RE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*?);", re.M)
INSTANCE_RE = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((\s*\..*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.(" + IDENT + r")\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
ASSIGN_RE = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M)
BIT_RE = re.compile(r"^(" + IDENT + r")\s*\[\s*(\d+)\s*\]$")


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
    def __init__(self, modules, outputs):
        self.sources = modules
        self.outputs = outputs
        self.parsed = {}
        self.cache = {}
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
                net = connections["scan_in"][inner]
            elif cell.startswith("SDF"):
                if pin != "QN":
                    raise RuntimeError(f"{module_name} chain {index}: {name} joins the chain through {pin}")
                flops.append((name, 1))
                parity ^= 1
                net = connections["SI"][0]
            elif cell.startswith(("BUF", "HB")):
                net = connections["A"][0]
            elif cell.startswith("INV"):
                parity ^= 1
                net = connections["A"][0]
            else:
                raise RuntimeError(f"{module_name} chain {index}: net {net} is driven by {cell} {name}")
        length = sum(count for _, count in flops)
        result = (length, parity, [name for name, count in flops if count == 1], list(reversed(route)))
        self.cache[key] = result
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
    tracer = Tracer(modules, outputs)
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
