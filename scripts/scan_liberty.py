"""Liberty cells and Boolean functions for the scan checks"""

import glob
import gzip
import os
import re


GROUP_RE = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
STATETABLE_RE = re.compile(r'^\s*statetable\s*\(\s*"([^"]*)"\s*,\s*"([^"]*)"\s*\)\s*\{')
ATTRIBUTE_RE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
TABLE_RE = re.compile(r'^\s*table\s*:\s*"')
TOKEN_RE = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")

CELL_ATTRIBUTES = {"direction", "function", "bus_type", "bit_width", "next_state", "clocked_on",
                   "clear", "preset", "clock_gating_integrated_cell", "state_function",
                   "clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                   "clock_gate_out_pin"}


class Failure(Exception):
    pass


# Liberty

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.state = None
        self.sequential = None
        self.group = {}
        self.attributes = {}

    def outputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "output"]


def read_liberty(paths):
    """Cells with their pins, functions and flop groups"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        types = {}
        targets = []
        cell = None
        table = None
        with opener(path, "rt") as handle:
            for line in handle:
                # Gather a statetable's rows, which run over several lines
                if table is not None or (cell is not None and cell.sequential == "statetable"
                                         and targets[-1] is cell.group and TABLE_RE.match(line)):
                    table = (table or "") + line.replace("\\", " ")
                    if table.count('"') < 2:
                        continue
                    targets[-1]["table"] = table.split('"')[1]
                    table = None
                    line = line[line.rindex('"') + 1:]
                opens = line.count("{")
                depth = len(targets)
                if opens:
                    match = GROUP_RE.match(line)
                    kind, name = (match.group(1), match.group(2).strip()) if match else ("", "")
                    target = None
                    statetable = STATETABLE_RE.match(line)
                    if depth == 1 and kind == "cell":
                        cell = cells.setdefault(name, LibertyCell(name))
                        target = cell.attributes
                    elif depth == 2 and cell is not None and statetable:
                        cell.sequential = "statetable"
                        cell.state = (tuple(statetable.group(1).split()), tuple(statetable.group(2).split()))
                        target = cell.group
                    elif depth == 1 and kind == "type":
                        target = types.setdefault(name, {})
                    elif depth == 2 and cell is not None and kind in ("pin", "bus"):
                        target = (cell.pins if kind == "pin" else cell.buses).setdefault(name, {})
                    elif depth == 2 and cell is not None and kind in ("ff", "latch", "statetable"):
                        cell.sequential = kind
                        cell.state = tuple(part.strip() for part in name.split(","))
                        target = cell.group
                    targets.extend([target] * opens)
                elif depth in (2, 3) and targets[-1] is not None and ":" in line:
                    match = ATTRIBUTE_RE.match(line)
                    if match and match.group(1) in CELL_ATTRIBUTES:
                        targets[-1][match.group(1)] = match.group(2).strip()
                for _ in range(line.count("}")):
                    if targets:
                        targets.pop()
                        if len(targets) == 1:
                            cell = None

        # Resolve the bus widths
        for cell in cells.values():
            for bus in cell.buses.values():
                if bus.get("bus_type") in types:
                    bus["width"] = int(types[bus["bus_type"]].get("bit_width", 0))
    return cells


# Boolean functions on mask pairs (may be 1, may be 0), with X as (1, 1)

def parse_function(text):
    tokens = []
    for name, digit, symbol in TOKEN_RE.findall(text):
        if name:
            tokens.append(("name", name))
        elif digit:
            tokens.append(("constant", digit))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = disjunction()
            if take() != ("op", ")"):
                raise Failure(f"unbalanced function '{text}'")
        elif kind == "name":
            node = ("var", value)
        elif kind == "constant":
            node = ("constant", value)
        else:
            raise Failure(f"cannot read function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in ("*", "&"):
                take()
                node = ("and", node, exclusive())
            elif kind in ("name", "constant") or (kind == "op" and value in ("!", "(")):
                node = ("and", node, exclusive())
            else:
                return node

    def disjunction():
        node = conjunction()
        while peek()[0] == "op" and peek()[1] in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek()[0] != "end":
        raise Failure(f"cannot read function '{text}'")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "constant":
        for child in tree[1:]:
            variables(child, found)
    return found


def compile_function(text):
    """Python function of (mask, *pairs) for a Liberty function, with its variable names"""
    tree = parse_function(text)
    names = variables(tree)
    lines = []
    count = 0

    def emit(node):
        nonlocal count
        kind = node[0]
        if kind == "constant":
            return ("mask", "0") if node[1] == "1" else ("0", "mask")
        if kind == "var":
            index = names.index(node[1])
            return (f"v{index}[0]", f"v{index}[1]")
        if kind == "not":
            high, low = emit(node[1])
            return (low, high)
        a_high, a_low = emit(node[1])
        b_high, b_low = emit(node[2])
        count += 1
        high, low = f"h{count}", f"l{count}"
        if kind == "and":
            lines.append(f"    {high} = {a_high} & {b_high}; {low} = {a_low} | {b_low}")
        elif kind == "or":
            lines.append(f"    {high} = {a_high} | {b_high}; {low} = {a_low} & {b_low}")
        else:
            lines.append(f"    {high} = ({a_high} & {b_low}) | ({a_low} & {b_high}); "
                         f"{low} = ({a_high} & {b_high}) | ({a_low} & {b_low})")
        return (high, low)

    high, low = emit(tree)
    arguments = "".join(f", v{index}" for index in range(len(names)))
    source = f"def function(mask{arguments}):\n" + "\n".join(lines) + f"\n    return ({high}, {low})\n"
    scope = {}
    exec(source, scope)
    return scope["function"], names


def constant_pair(value, mask):
    return (mask, 0) if value else (0, mask)


def known(pair, lane):
    high = (pair[0] >> lane) & 1
    low = (pair[1] >> lane) & 1
    if high == low:
        return None
    return high


# Integrated clock gates

class ClockGate:
    """A clock gate's latch and output, read from its statetable and state function"""

    def __init__(self, cell):
        self.name = cell.name
        style = cell.attributes.get("clock_gating_integrated_cell", "")
        if not style.startswith("latch_posedge"):
            raise Failure(f"{cell.name}: clock gate style '{style}' is not modelled")
        if cell.sequential != "statetable" or "table" not in cell.group:
            raise Failure(f"{cell.name}: clock gate without a statetable")

        def flagged(attribute):
            return [pin for pin, values in cell.pins.items() if values.get(attribute) == "true"]

        clocks, tests, outputs = (flagged(attribute) for attribute in (
            "clock_gate_clock_pin", "clock_gate_test_pin", "clock_gate_out_pin"))
        if len(clocks) != 1 or len(outputs) != 1 or len(tests) > 1:
            raise Failure(f"{cell.name}: clock gate pins are not one clock, one output and one test pin")
        self.clock = clocks[0]
        self.output = outputs[0]
        self.test = tests[0] if tests else None
        inputs, states = cell.state
        if self.clock not in inputs or len(states) != 1:
            raise Failure(f"{cell.name}: statetable ({' '.join(inputs)}; {' '.join(states)}) is not a clock gate latch")
        self.latch = states[0]
        self.enables = [pin for pin in inputs if pin != self.clock]
        self.functional = [pin for pin in self.enables if pin != self.test]
        self.table = self.read_table(cell, inputs)

        # Check the output passes the clock only while the latch holds 1
        text = cell.pins[self.output].get("state_function") or cell.pins[self.output].get("function")
        if text is None:
            raise Failure(f"{cell.name}: output {self.output} has no function")
        self.output_function = text
        function, names = compile_function(text)
        if not set(names) <= {self.clock, self.latch}:
            raise Failure(f"{cell.name}: {self.output} = {text} reads more than {self.clock} and {self.latch}")
        for latch in (0, 1):
            for clock in (0, 1):
                values = {self.clock: constant_pair(clock, 1), self.latch: constant_pair(latch, 1)}
                if function(1, *[values[name] for name in names]) != constant_pair(clock & latch, 1):
                    raise Failure(f"{cell.name}: {self.output} = {text} is not {self.clock} gated by {self.latch}")

    def read_table(self, cell, inputs):
        """The latch's next state for each enable combination, taken while the clock is low"""
        table = {}
        for row in cell.group["table"].split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[2]) != 1:
                raise Failure(f"{cell.name}: cannot read statetable row '{row.strip()}'")
            levels = dict(zip(inputs, fields[0]))
            result = fields[2][0]
            if levels[self.clock] == "H":
                if result != "N" or any(levels[pin] != "-" for pin in self.enables):
                    raise Failure(f"{cell.name}: latch is not closed while {self.clock} is high")
                continue
            if levels[self.clock] != "L" or result not in ("L", "H") or fields[1] != ["-"]:
                raise Failure(f"{cell.name}: cannot read statetable row '{row.strip()}'")
            combinations = [()]
            for pin in self.enables:
                choices = {"L": (0,), "H": (1,), "-": (0, 1)}.get(levels[pin])
                if choices is None:
                    raise Failure(f"{cell.name}: cannot read statetable row '{row.strip()}'")
                combinations = [combination + (choice,) for combination in combinations for choice in choices]
            for combination in combinations:
                value = 1 if result == "H" else 0
                if table.setdefault(combination, value) != value:
                    raise Failure(f"{cell.name}: statetable rows disagree")
        if len(table) != 2 ** len(self.enables):
            raise Failure(f"{cell.name}: statetable does not cover every enable combination")
        return table

    def enable(self, mask, pairs):
        """The latch's value on mask pairs of the enable pins, exact for unknown inputs"""
        high = low = 0
        for combination, result in self.table.items():
            match = mask
            for (may_high, may_low), value in zip(pairs, combination):
                match &= may_high if value else may_low
            if result:
                high |= match
            else:
                low |= match
        return (high, low)

    def latch_expression(self):
        """The latch input as a Verilog sum of the table's prime implicants"""
        count = len(self.enables)
        ones = {combination for combination, value in self.table.items() if value}
        if not ones:
            return "1'b0"
        cubes = []
        for code in range(3 ** count):
            cube = []
            for _ in range(count):
                cube.append((None, 0, 1)[code % 3])
                code //= 3
            covered = [combination for combination in self.table
                       if all(want is None or want == value for want, value in zip(cube, combination))]
            if all(combination in ones for combination in covered):
                cubes.append(tuple(cube))

        def inside(small, large):
            return small != large and all(want is None or want == value for want, value in zip(large, small))

        primes = [cube for cube in cubes if not any(inside(cube, other) for other in cubes)]
        terms = []
        for cube in primes:
            literals = [pin if value else f"~{pin}" for pin, value in zip(self.enables, cube) if value is not None]
            terms.append(" & ".join(literals) if literals else "1'b1")
        if len(terms) == 1:
            return terms[0]
        return " | ".join(f"({term})" if " & " in term else term for term in terms)

    def verilog(self):
        function = verilog_expression(parse_function(self.output_function))
        ports = [self.output, self.clock] + self.enables
        return (f"module {self.name} ({', '.join(ports)});\n"
                f"  output {self.output};\n"
                f"  input {', '.join([self.clock] + self.enables)};\n"
                f"  logic {self.latch};\n"
                f"  always_latch\n"
                f"    if (!{self.clock}) {self.latch} = {self.latch_expression()};\n"
                f"  assign {self.output} = {function};\n"
                f"endmodule\n")


def verilog_expression(tree):
    kind = tree[0]
    if kind == "constant":
        return f"1'b{tree[1]}"
    if kind == "var":
        return tree[1]
    if kind == "not":
        return f"~{verilog_expression(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1])} {operator} {verilog_expression(tree[2])})"


def gate_models(liberty_dir, used):
    """Clock gates that the netlists use, and Verilog models of their regular threshold cells

    The low and super-low threshold gates keep the threshold aliases of the other cells, so
    each must have the same function as its regular threshold cell.
    """
    gates = {cell for cell in used if cell.startswith("ICG")}
    if not gates:
        return {}, ""
    bases = {re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell) for cell in gates}
    paths = sorted(glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_SEQ_*_SS_nldm_*.lib*")))
    paths = [path for path in paths if "_SRAM_" not in path]
    if not paths:
        raise Failure(f"no sequential cell libraries in {liberty_dir}")
    cells = read_liberty(paths)
    models = {}
    for name in sorted(gates | bases):
        if name not in cells:
            raise Failure(f"clock gate {name} is in no library read")
        models[name] = ClockGate(cells[name])
    text = []
    for name in sorted(gates):
        model, base = models[name], models[re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", name)]
        if (model.table, model.output_function, model.enables) != (base.table, base.output_function, base.enables):
            raise Failure(f"{name} does not share the function of {base.name}")
    for name in sorted(bases):
        model = models[name]
        text.append(f"// {name}: {cells[name].attributes['clock_gating_integrated_cell']}, "
                    f"latch {model.latch} open while {model.clock} is low\n" + model.verilog())
    return {name: models[name] for name in gates}, "\n".join(text)
