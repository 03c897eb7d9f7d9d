#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import glob
import os
import re
import sys

HALO_UM = 1.08
CHANNEL_LIMIT_UM = 12.0
TOLERANCE_UM = 0.01

# A macro counts as against an edge when too little is left for a row
EDGE_UM = 0.5

# Utilization of cells, taps and macros over the core: the lower bound
# catches an outline left too large, the upper one the final drop's limit
UTILIZATION_PCT = {"link_port": (45.0, 55.0), "local_port": (44.0, 54.0)}

ROUTING_TOP = {"link_port": "M5", "local_port": "M5", "router": "M7"}

# Edge of each group of ports, first match wins
PIN_SIDES = {
    "link_port": [
        (r"^(rx_|tx_)", "S"),
        (r"^(xb_|sched_|cfg_|stat_|scan_|test_mode|core_)", "N"),
    ],
    "local_port": [
        (r"^(inj_|ej_)", "N"),
        (r"^(xb_|sched_|cfg_|stat_|scan_|test_mode|core_)", "S"),
    ],
    "router": [
        (r"^lnk\d_", "S"),
        (r"^(inj_|ej_)", "N"),
        (r"^(core_|stat_)", "notch north"),
        (r"^scan_(in|out)\[[0-7]\]", "N"),
        (r"^(scan_|test_mode)", "notch west"),
    ],
}

# Scan chains of each level: chain index by clock port
CHAINS = {
    "link_port": {"core_clk": 0, "rx_clk": 1},
    "local_port": {"core_clk": 0},
    "router": {"core_clk": 9},
}

# Edge that a memory's pins face in each orientation, and the free strip
# that they need in front of them
PIN_EDGE = {"N": "W", "FS": "W", "FN": "E", "S": "E"}
FACING_UM = 3.0


def log(message):
    print(f"check_floorplan: {message}", flush=True)


class Failures:
    def __init__(self):
        self.items = []

    def add(self, message):
        self.items.append(message)
        log(f"FAIL {message}")


def read_lefs(paths):
    """Return master sizes and pin directions from LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_points = re.search(r"DIEAREA (.*?);", text).group(1)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_points)]
    die = [(x / units, y / units) for x, y in points]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1]] = {
            "master": words[2],
            "placed": place is not None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        special = "+ SPECIAL" in statement
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "special": special,
        }

    nets = {}
    for statement in statements(text, "NETS"):
        words = statement.split()
        # Read the connections only, ahead of any routing, whose points look alike
        head = statement.split(" + ")[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[words[1]] = connections

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units + 0.27 * count_y))
    return die, components, pins, nets, rows


def supply_shapes(path):
    """Return the supply nets' wiring as a sorted list of shape statements."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match:
        return None
    shapes = []
    for statement in match.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for piece in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            shapes.append(f"{net} {' '.join(piece.split())}")
    return sorted(shapes)


def check_base(base_path, def_path, die, components, pins, masters, failures):
    """Hold outline, pins, macros and the supply grid to the base's floorplan."""
    base_die, base_components, base_pins, _, _ = read_def(base_path)
    if base_die != die:
        failures.add(f"outline differs from the base: {die} against {base_die}")

    moved = []
    for name, pin in sorted(base_pins.items()):
        if pin["special"]:
            continue
        own = pins.get(name)
        if own is None or (own["layer"], own["x"], own["y"]) != (pin["layer"], pin["x"], pin["y"]):
            moved.append(name)
    extra = sorted(set(name for name, pin in pins.items() if not pin["special"]) -
                   set(name for name, pin in base_pins.items() if not pin["special"]))
    log(f"base: {len(base_pins)} pins compared, {len(moved)} moved or missing, {len(extra)} new")
    if moved or extra:
        failures.add(f"pins differ from the base: {', '.join((moved + extra)[:5])}")

    macros = [name for name, c in base_components.items() if masters.get(c["master"], {}).get("class") == "BLOCK"]
    if not macros:
        failures.add(f"no macro in the base floorplan {base_path}")
    changed = []
    for name in macros:
        own = components.get(name)
        base = base_components[name]
        if own is None or (own["master"], own["x"], own["y"], own["orient"]) != \
                (base["master"], base["x"], base["y"], base["orient"]):
            changed.append(name)
    log(f"base: {len(macros)} macros compared, {len(changed)} moved or missing")
    if changed:
        failures.add(f"macros differ from the base: {', '.join(changed[:5])}")

    base_grid = supply_shapes(base_path)
    grid = supply_shapes(def_path)
    if not base_grid or grid is None:
        failures.add("no supply grid to compare")
        return
    missing = sorted(set(base_grid) - set(grid))
    added = sorted(set(grid) - set(base_grid))
    log(f"base: {len(base_grid)} supply shapes compared, {len(missing)} missing, {len(added)} added")
    if missing or added:
        failures.add(f"supply grid differs from the base: {(missing + added)[0]}")


def bounding_box(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE_UM and b[0] < a[2] - TOLERANCE_UM and \
        a[1] < b[3] - TOLERANCE_UM and b[1] < a[3] - TOLERANCE_UM


def pin_side(pin, die_box, notch):
    lx, ly, ux, uy = die_box
    x, y = pin["x"], pin["y"]
    if notch and abs(y - notch[3]) < 0.5 and x > notch[0] - TOLERANCE_UM:
        return "notch north"
    if notch and abs(x - notch[0]) < 0.5 and y < notch[3] + TOLERANCE_UM:
        return "notch west"
    distances = {"W": x - lx, "E": ux - x, "S": y - ly, "N": uy - y}
    return min(distances, key=distances.get)


def check_utilization(level, components, masters, core_area, failures, routed=False):
    if level not in UTILIZATION_PCT:
        return
    area = 0.0
    for component in components.values():
        master = masters[component["master"]]
        if master["class"] in ("CORE", "BLOCK") and not component["master"].startswith(("FILLER", "DECAP")):
            width, height = master["size"]
            area += width * height
    percent = 100.0 * area / core_area
    low, high = UTILIZATION_PCT[level]
    if routed:
        log(f"utilization {percent:.1f}% of the core, routed")
        return
    log(f"utilization {percent:.1f}% of the core (allowed {low}-{high}%)")
    if not low <= percent <= high:
        failures.add(f"utilization {percent:.1f}% is outside {low}-{high}%")


def check_macros(level, components, masters, core_box, failures):
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    cells = {name: c for name, c in components.items() if masters[c["master"]]["class"] == "CORE" and c["placed"]}
    log(f"{len(macros)} macros, {len(cells)} placed cells")

    for name, macro in macros.items():
        box = footprint(macro, masters)
        if not macro["placed"]:
            failures.add(f"macro {name} is not placed")
            continue
        if level == "router":
            if macro["orient"] != "N":
                failures.add(f"partition {name} is oriented {macro['orient']}, expected N")
            continue

        # The master's pins are on its west edge; the strip in front of them
        # must be free core, so that the pins face logic
        if macro["orient"] not in PIN_EDGE:
            failures.add(f"macro {name} is turned ({macro['orient']}), so its pins run across its supply bars")
            continue
        if PIN_EDGE[macro["orient"]] == "W":
            strip = (box[0] - FACING_UM, box[1], box[0], box[3])
        else:
            strip = (box[2], box[1], box[2] + FACING_UM, box[3])
        if strip[0] < core_box[0] - TOLERANCE_UM or strip[2] > core_box[2] + TOLERANCE_UM:
            failures.add(f"macro {name} ({macro['orient']}) has its pins against the core edge")
        for other_name, other in macros.items():
            if other_name != name and other["placed"] and overlap(strip, footprint(other, masters)):
                failures.add(f"macro {name} ({macro['orient']}) has its pins against {other_name}")
        if level == "link_port":
            if abs(box[0] - core_box[0]) > EDGE_UM and abs(box[2] - core_box[2]) > EDGE_UM:
                failures.add(f"macro {name} stands against neither the west nor the east core edge")
        if level == "local_port" and abs(box[1] - core_box[1]) > EDGE_UM:
            failures.add(f"macro {name} does not stand on the south core edge")

    # Slot table at the north end of the link port
    if level == "link_port":
        tables = [n for n, c in macros.items() if "256x34" in c["master"]]
        top = max(footprint(c, masters)[3] for c in macros.values())
        for name in tables:
            if abs(footprint(macros[name], masters)[3] - top) > TOLERANCE_UM:
                failures.add(f"slot table {name} is not at the north end")

    # Keep-out around every macro
    violations = 0
    for name, macro in macros.items():
        box = footprint(macro, masters)
        grown = (box[0] - HALO_UM + TOLERANCE_UM, box[1] - HALO_UM + TOLERANCE_UM,
                 box[2] + HALO_UM - TOLERANCE_UM, box[3] + HALO_UM - TOLERANCE_UM)
        for cell_name, cell in cells.items():
            if overlap(grown, footprint(cell, masters)):
                violations += 1
                if violations <= 5:
                    failures.add(f"cell {cell_name} lies within {HALO_UM} um of {name}")
    log(f"{violations} cells inside macro keep-outs")
    return macros, cells


def check_pins(level, pins, die_box, notch, config, failures):
    top_layer = int(ROUTING_TOP[level][1:])
    if config.get("MAX_ROUTING_LAYER") != ROUTING_TOP[level]:
        failures.add(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, expected {ROUTING_TOP[level]}")
    wrong = 0
    for name, pin in sorted(pins.items()):
        if pin["special"]:
            continue
        if pin["x"] is None:
            failures.add(f"port {name} is not placed")
            continue
        if pin["layer"] and int(pin["layer"][1:]) > top_layer:
            failures.add(f"port {name} is on {pin['layer']}, above {ROUTING_TOP[level]}")
        expected = None
        for pattern, side in PIN_SIDES[level]:
            if re.search(pattern, name):
                expected = side
                break
        if expected is None:
            failures.add(f"port {name} has no edge in the floorplan rules")
            continue
        side = pin_side(pin, die_box, notch)
        if side != expected:
            wrong += 1
            if wrong <= 5:
                failures.add(f"port {name} is on the {side} edge, expected {expected}")
    log(f"{len(pins)} ports checked, {wrong} on a wrong edge")


def check_signoff_layer(level, root, failures):
    path = os.path.join(root, "signoff", f"{level}.limits.toml")
    if not os.path.exists(path):
        failures.add(f"no sign-off limits at {path}")
        return
    with open(path) as handle:
        match = re.search(r'top_layer\s*=\s*"(\w+)"', handle.read())
    if not match or match.group(1) != ROUTING_TOP[level]:
        failures.add(f"sign-off top_layer is {match.group(1) if match else 'missing'}, expected {ROUTING_TOP[level]}")


def connection_index(nets):
    """Map (instance, pin) and port to net name."""
    index = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            index[(instance, pin)] = net
    return index


def driver_of(net, nets, components, masters):
    for instance, pin in nets.get(net, []):
        if instance == "PIN":
            continue
        master = masters[components[instance]["master"]]
        if master["pins"].get(pin) == "OUTPUT":
            return instance, pin
    return None


def is_buffer(master):
    directions = [d for p, d in master["pins"].items() if p not in ("VDD", "VSS")]
    return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1 and "CLK" not in master["pins"]


def is_clock_gate(master):
    return "GCLK" in master["pins"] and "CLK" in master["pins"]


def trace_source(net, nets, components, masters, index, passed=None):
    """Follow a net back through buffers and clock gates to a port or a driving instance."""
    for _ in range(64):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                return ("port", pin)
        driver = driver_of(net, nets, components, masters)
        if driver is None:
            return ("none", None)
        master = masters[components[driver[0]]["master"]]
        if is_clock_gate(master):
            if passed is not None:
                passed.append(driver[0])
            net = index.get((driver[0], "CLK"))
            continue
        if not is_buffer(master):
            return ("inst", driver[0])
        inputs = [p for p, d in master["pins"].items() if d == "INPUT" and p not in ("VDD", "VSS")]
        net = index.get((driver[0], inputs[0]))
        if net is None:
            return ("none", None)
    return ("none", None)


def check_macro_clocks(components, masters, nets, failures):
    """Every macro clock pin must reach its clock port with no clock gate on the way."""
    index = connection_index(nets)
    gates = sorted(n for n, c in components.items() if is_clock_gate(masters[c["master"]]))
    pins = 0
    gated = 0
    for name, component in sorted(components.items()):
        master = masters[component["master"]]
        if master["class"] != "BLOCK":
            continue
        for pin, direction in sorted(master["pins"].items()):
            if direction != "INPUT" or "clk" not in pin.lower():
                continue
            net = index.get((name, pin))
            if net is None:
                failures.add(f"macro clock pin {name}/{pin} is not connected")
                continue
            passed = []
            kind, source = trace_source(net, nets, components, masters, index, passed)
            pins += 1
            if passed:
                gated += 1
                failures.add(f"macro clock pin {name}/{pin} lies behind the clock gate {passed[0]}")
            elif kind != "port":
                failures.add(f"macro clock pin {name}/{pin} does not reach a clock port ({kind} {source})")
    log(f"{pins} macro clock pins traced to their clock ports, {gated} of them behind one of the "
        f"{len(gates)} clock gates")


def reach(net, nets, components, masters, index):
    """Return the sinks and ports that a net reaches through buffers."""
    found = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current is None or current in visited:
            continue
        visited.add(current)
        for instance, pin in nets.get(current, []):
            if instance == "PIN":
                found.append((instance, pin))
                continue
            master = masters[components[instance]["master"]]
            if master["pins"].get(pin) != "INPUT":
                continue
            if is_buffer(master):
                outputs = [p for p, d in master["pins"].items() if d == "OUTPUT"]
                pending.append(index.get((instance, outputs[0])))
            else:
                found.append((instance, pin))
    return found


def check_chains(level, components, masters, nets, failures):
    index = connection_index(nets)
    flops = {n: c for n, c in components.items() if "CLK" in masters[c["master"]]["pins"]
             and masters[c["master"]]["class"] == "CORE" and not is_clock_gate(masters[c["master"]])}
    scan = {n for n, c in flops.items() if c["master"].startswith("SDF")}
    plain = set(flops) - scan
    for name in sorted(plain):
        master = masters[flops[name]["master"]]
        if "RESETN" not in master["pins"] and "SETN" not in master["pins"]:
            failures.add(f"flop {name} ({flops[name]['master']}) is neither a scan flop nor a reset synchronizer")
    log(f"{len(scan)} scan flops, {len(plain)} flops off the chains")

    def domain(name):
        kind, source = trace_source(index.get((name, "CLK")), nets, components, masters, index)
        return source if kind == "port" else None

    seen = set()
    for clock, chain in sorted(CHAINS[level].items(), key=lambda item: item[1]):
        net = index.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        last = None
        while net is not None:
            sinks = [(i, p) for i, p in reach(net, nets, components, masters, index) if p == "SI" and i in scan]
            if not sinks:
                break
            if len(sinks) > 1:
                failures.add(f"chain {chain} forks at net {net}")
                break
            flop = sinks[0][0]
            if flop in seen:
                failures.add(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            if domain(flop) != clock:
                failures.add(f"chain {chain} ({clock}) holds {flop} clocked from {domain(flop)}")
            length += 1
            last = flop
            net = index.get((flop, "QN"))
        if last is None:
            failures.add(f"chain {chain} is empty")
            continue
        if ("PIN", f"scan_out[{chain}]") not in reach(net, nets, components, masters, index):
            failures.add(f"chain {chain} does not end on scan_out[{chain}]")
        kind, source = trace_source(index.get((last, "D")), nets, components, masters, index)
        if kind == "inst" and source in flops and domain(source) != clock:
            failures.add(f"chain {chain} ends on {last}, the first stage of a synchronizer")
        log(f"chain {chain} on {clock}: {length} flops, ends on {last}")

    missing = scan - seen
    if missing:
        failures.add(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")


def check_top(components, masters, pins, die_box, notch, failures):
    partitions = {n: footprint(c, masters) for n, c in components.items()
                  if masters[c["master"]]["class"] == "BLOCK"}
    names = sorted(partitions)

    # Partitions lie inside the die and apart from each other
    for i, name in enumerate(names):
        box = partitions[name]
        if box[0] < die_box[0] - TOLERANCE_UM or box[1] < die_box[1] - TOLERANCE_UM or \
                box[2] > die_box[2] + TOLERANCE_UM or box[3] > die_box[3] + TOLERANCE_UM:
            failures.add(f"partition {name} reaches outside the die")
        for other in names[i + 1:]:
            if overlap(box, partitions[other]):
                failures.add(f"partitions {name} and {other} overlap")

    # Each pair of facing partitions with nothing between them is a channel
    channels = 0
    for i, a_name in enumerate(names):
        for b_name in names[i + 1:]:
            a, b = partitions[a_name], partitions[b_name]
            if a[1] < b[3] and b[1] < a[3]:
                gap = max(b[0] - a[2], a[0] - b[2])
                span = (max(a[1], b[1]), min(a[3], b[3]))
                axis = "x"
            elif a[0] < b[2] and b[0] < a[2]:
                gap = max(b[1] - a[3], a[1] - b[3])
                span = (max(a[0], b[0]), min(a[2], b[2]))
                axis = "y"
            else:
                continue
            low = min(a[2], b[2]) if axis == "x" else min(a[3], b[3])
            high = low + gap
            between = False
            for c_name in names:
                if c_name in (a_name, b_name):
                    continue
                c = partitions[c_name]
                if axis == "x" and c[0] >= low - TOLERANCE_UM and c[2] <= high + TOLERANCE_UM \
                        and c[1] < span[1] and span[0] < c[3]:
                    between = True
                if axis == "y" and c[1] >= low - TOLERANCE_UM and c[3] <= high + TOLERANCE_UM \
                        and c[0] < span[1] and span[0] < c[2]:
                    between = True
            if between:
                continue
            channels += 1
            log(f"channel {a_name} to {b_name}: {gap:.3f} um")
            if gap > CHANNEL_LIMIT_UM + TOLERANCE_UM:
                failures.add(f"channel between {a_name} and {b_name} is {gap:.3f} um, over {CHANNEL_LIMIT_UM} um")
    if channels == 0:
        failures.add("no channel between partitions was found")

    # Link pins below their own link port, fabric pins above the local port
    misplaced = 0
    for name, pin in sorted(pins.items()):
        match = re.match(r"^lnk(\d)_", name)
        owner = f"u_link{match.group(1)}" if match else ("u_local" if re.match(r"^(inj_|ej_)", name) else None)
        if owner is None or pin["x"] is None:
            continue
        if owner not in partitions:
            failures.add(f"no partition {owner} for port {name}")
            continue
        box = partitions[owner]
        if not box[0] - TOLERANCE_UM <= pin["x"] <= box[2] + TOLERANCE_UM:
            misplaced += 1
            if misplaced <= 5:
                failures.add(f"port {name} at x {pin['x']:.3f} um is not within {owner}")
    log(f"{misplaced} link and fabric ports outside their partition's span")

    # A 2:1 outline, notched a quarter of the width and half the height
    width = die_box[2] - die_box[0]
    height = die_box[3] - die_box[1]
    log(f"outline {width:.3f} x {height:.3f} um")
    if abs(width - 2.0 * height) > TOLERANCE_UM:
        failures.add(f"the outline {width:.3f} x {height:.3f} um is not 2:1")

    # Nothing of the top in the notch
    if notch is None:
        failures.add("the die has no notch")
        return
    notch_width = notch[2] - notch[0]
    notch_height = notch[3] - notch[1]
    log(f"notch {notch_width:.3f} x {notch_height:.3f} um")
    if abs(notch_width - width / 4.0) > TOLERANCE_UM or abs(notch_height - height / 2.0) > TOLERANCE_UM:
        failures.add(f"the notch {notch_width:.3f} x {notch_height:.3f} um is not a quarter of the width by half the height")
    for name, component in components.items():
        if component["placed"] and masters[component["master"]]["class"] in ("CORE", "BLOCK"):
            if overlap(footprint(component, masters), notch):
                failures.add(f"{name} lies in the notch")


def notch_of(die):
    """Return the notch as a box where the die outline is an L shape."""
    if len(die) <= 2:
        return None
    lx, ly, ux, uy = bounding_box(die)
    inner = [p for p in die if lx < p[0] < ux and ly < p[1] < uy]
    if len(inner) != 1:
        return None
    x, y = inner[0]
    return (x, ly, ux, y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--base", help="floorplan DEF whose outline, pins, macros and grid must stand unchanged")
    parser.add_argument("--routed", action="store_true",
                        help="a routed layout: its utilization is reported, not held to the placement window")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef"))) + args.lef
    failures = Failures()
    for path in [args.def_path, args.config] + lefs + ([args.base] if args.base else []):
        if not os.path.exists(path):
            log(f"FAIL missing input {path}")
            return 1

    log(f"reading {args.def_path}")
    masters = read_lefs(lefs)
    die, components, pins, nets, rows = read_def(args.def_path)
    config = read_config(args.config)
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        log(f"FAIL masters without a LEF: {', '.join(unknown[:5])}")
        return 1

    die_box = bounding_box(die)
    notch = notch_of(die)
    core_numbers = [float(v) for v in config.get("CORE_AREA", "").split()]
    if len(core_numbers) == 4:
        core_box = tuple(core_numbers)
    else:
        core_box = bounding_box([(r[0], r[1]) for r in rows] + [(r[2], r[3]) for r in rows])
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    if notch:
        core_area -= (notch[2] - notch[0]) * (notch[3] - notch[1])
    log(f"die {die_box[2] - die_box[0]:.3f} x {die_box[3] - die_box[1]:.3f} um, core area {core_area:.1f} um2")

    check_utilization(args.level, components, masters, core_area, failures, args.routed)
    check_macros(args.level, components, masters, core_box, failures)
    check_pins(args.level, pins, die_box, notch, config, failures)
    check_signoff_layer(args.level, root, failures)
    check_chains(args.level, components, masters, nets, failures)
    check_macro_clocks(components, masters, nets, failures)
    if args.level == "router":
        check_top(components, masters, pins, die_box, notch, failures)
    if args.base:
        check_base(args.base, args.def_path, die, components, pins, masters, failures)

    if failures.items:
        log(f"{len(failures.items)} failures in {args.level}")
        return 1
    log(f"{args.level} passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
