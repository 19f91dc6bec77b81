#!/usr/bin/env python3
"""Check of the hand-off views against the layout and the block's own timing."""

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import time

from pin_order import edge_of, read_pins

DESIGN = "parnaiba_erc"
CLOCK_PORTS = ("clk", "apb_pclk")
COVERED_LAYERS = [f"M{number}" for number in range(1, 9)]
SUPPLY_LAYER = "M9"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
PIN_ORDER_HEADER = ["pin", "direction", "edge", "layer", "x_um", "y_um"]
EDGES = ("north", "east", "south", "west")
GRID = 0.001
CONSTRAINTS_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "constraints")

failures = []


def report(message):
    print(f"check_views: {message}", flush=True)


def fail(message):
    failures.append(message)
    report(f"FAIL {message}")


# Netlist ports

def read_ports(netlist_path):
    """Ports of the block's module in order, as (name, direction, msb, lsb), lsb None for a scalar."""
    ports = []
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;")
    with open(netlist_path) as handle:
        in_module = False
        for line in handle:
            if line.startswith(f"module {DESIGN} "):
                in_module = True
                continue
            if not in_module:
                continue
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports.append((name, direction, None if msb is None else int(msb), None if lsb is None else int(lsb)))
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
                break
    return ports


def port_bits(ports):
    bits = {}
    for name, direction, msb, lsb in ports:
        if lsb is None:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


# LEF abstract

def read_lef(lef_path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obstruction = False
    layer = None
    with open(lef_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
                pin_name = words[1]
            elif keyword == "END" and pin is not None and words[1:2] == [pin_name]:
                pin = None
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                numbers = re.findall(r"-?\d+(?:\.\d+)?", line.split("RECT", 1)[1].replace("MASK", " MASK "))
                if len(numbers) < 4:
                    fail(f"{lef_path} line {number}: unparsed rectangle")
                    continue
                rect = tuple(float(value) for value in numbers[-4:])
                if pin is not None:
                    pin["shapes"].append((layer, rect))
                elif in_obstruction:
                    obstructions.setdefault(layer, []).append(rect)
                else:
                    fail(f"{lef_path} line {number}: rectangle outside a pin or an obstruction")
    return size, pins, obstructions


def shape_edge(rect, size):
    touching = []
    if abs(rect[0]) < GRID:
        touching.append("west")
    if abs(rect[2] - size[0]) < GRID:
        touching.append("east")
    if abs(rect[1]) < GRID:
        touching.append("south")
    if abs(rect[3] - size[1]) < GRID:
        touching.append("north")
    return touching[0] if len(touching) == 1 else None


def lef_pin_places(pins, size):
    """Layer, edge and centre of every signal pin of the abstract."""
    places = {}
    for name, pin in pins.items():
        if name in SUPPLY_PINS:
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if len(pin["shapes"]) != 1:
            fail(f"LEF pin {name} has {len(pin['shapes'])} shapes on {','.join(layers) or 'no layer'}, not one")
            continue
        layer, rect = pin["shapes"][0]
        places[name] = {
            "direction": pin["direction"],
            "layer": layer,
            "edge": shape_edge(rect, size),
            "x": (rect[0] + rect[2]) / 2,
            "y": (rect[1] + rect[3]) / 2,
        }
    return places


def check_lef(lef_path, def_path, bits):
    report(f"reading {lef_path} and {def_path}")
    size, pins, obstructions = read_lef(lef_path)
    die, def_pins = read_pins(def_path)
    if size is None or die is None:
        fail("no SIZE in the LEF or no DIEAREA in the DEF")
        return None
    report(f"LEF size {size[0]:.3f} x {size[1]:.3f} um, DEF die {die[0]:.3f} x {die[1]:.3f} um")
    if abs(size[0] - die[0]) > GRID or abs(size[1] - die[1]) > GRID:
        fail(f"LEF size {size[0]} x {size[1]} differs from the DEF die {die[0]} x {die[1]}")

    # Compare the signal pins with the DEF
    places = lef_pin_places(pins, size)
    def_places = {name: (direction, layer, x, y) for name, direction, layer, x, y in def_pins}
    for name, direction in bits.items():
        if name not in places:
            fail(f"port {name} has no pin in the LEF")
            continue
        if name not in def_places:
            fail(f"port {name} has no pin in the DEF")
            continue
        place = places[name]
        def_direction, def_layer, x, y = def_places[name]
        def_edge = edge_of(x, y, die)
        if place["direction"] != direction.upper() or def_direction != direction.upper():
            fail(f"pin {name} is {place['direction']} in the LEF and {def_direction} in the DEF, "
                 f"{direction} in the netlist")
        if place["layer"] != def_layer:
            fail(f"pin {name} is on {place['layer']} in the LEF and on {def_layer} in the DEF")
        if place["edge"] != def_edge:
            fail(f"pin {name} is on the {place['edge']} edge in the LEF and on the {def_edge} edge in the DEF")
        if abs(place["x"] - x) > GRID or abs(place["y"] - y) > GRID:
            fail(f"pin {name} is at ({place['x']:.3f}, {place['y']:.3f}) in the LEF and at ({x:.3f}, {y:.3f}) "
                 f"in the DEF")
    for name in sorted(set(places) - set(bits)):
        fail(f"LEF pin {name} is no port of the netlist")
    layers = {}
    for place in places.values():
        layers[place["layer"]] = layers.get(place["layer"], 0) + 1
    report(f"{len(places)} signal pins in the LEF for {len(bits)} ports, on "
           + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # Check the supply pins
    for name, use in SUPPLY_PINS.items():
        pin = pins.get(name)
        if pin is None or not pin["shapes"]:
            fail(f"LEF has no supply pin {name} with shapes")
            continue
        off_layer = [layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER]
        if pin["use"] != use or off_layer:
            fail(f"supply pin {name} is USE {pin['use']} with shapes on {','.join(sorted(set(off_layer)))}")
        report(f"supply pin {name}: {len(pin['shapes'])} shapes on {SUPPLY_LAYER}")

    # Check the obstructions
    for layer in COVERED_LAYERS:
        if not any(rect[0] <= GRID and rect[1] <= GRID and rect[2] >= size[0] - GRID and rect[3] >= size[1] - GRID
                   for rect in obstructions.get(layer, [])):
            fail(f"the LEF obstructions leave part of {layer} open")
    for name in SUPPLY_PINS:
        shapes = pins.get(name, {"shapes": []})["shapes"]
        covered = sum(1 for _, pin_rect in shapes if any(
            rect[0] < pin_rect[2] and pin_rect[0] < rect[2] and rect[1] < pin_rect[3] and pin_rect[1] < rect[3]
            for rect in obstructions.get(SUPPLY_LAYER, [])))
        if covered:
            fail(f"an obstruction on {SUPPLY_LAYER} covers supply pin {name} ({covered} of {len(shapes)} shapes)")
    report("obstructions on " + ", ".join(sorted(obstructions, key=lambda name: (len(name), name))))
    return places


# Pin order

def check_pin_order(csv_path, places):
    report(f"reading {csv_path}")
    with open(csv_path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != PIN_ORDER_HEADER:
        fail(f"{csv_path} does not begin with {','.join(PIN_ORDER_HEADER)}")
        return
    seen = set()
    edge_order = []
    along = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(PIN_ORDER_HEADER):
            fail(f"{csv_path} line {number}: unparsed row")
            continue
        name, direction, edge, layer, x, y = row
        try:
            x, y = float(x), float(y)
        except ValueError:
            fail(f"{csv_path} line {number}: unparsed position")
            continue
        if name in seen:
            fail(f"pin {name} is listed twice in the pin order")
        seen.add(name)
        place = places.get(name)
        if place is None:
            fail(f"pin order lists {name}, which the LEF lacks")
            continue
        if (direction, edge, layer) != (place["direction"], place["edge"], place["layer"]):
            fail(f"pin order gives {name} as {direction} on the {edge} edge on {layer}, the LEF as "
                 f"{place['direction']} on the {place['edge']} edge on {place['layer']}")
        if abs(x - place["x"]) > GRID or abs(y - place["y"]) > GRID:
            fail(f"pin order puts {name} at ({x:.3f}, {y:.3f}), the LEF at ({place['x']:.3f}, {place['y']:.3f})")
        if not edge_order or edge_order[-1] != edge:
            if edge in edge_order:
                fail(f"pin order returns to the {edge} edge at line {number}")
            edge_order.append(edge)
        along.setdefault(edge, []).append((x if edge in ("north", "south") else y, name))
    for name in sorted(set(places) - seen):
        fail(f"pin order leaves out {name}")
    for edge, positions in along.items():
        for (before, first), (after, second) in zip(positions, positions[1:]):
            if after < before:
                fail(f"pin order puts {second} after {first} on the {edge} edge, out of order")
                break
    report("pin order: " + ", ".join(f"{len(along.get(edge, []))} {edge}" for edge in EDGES))


# Liberty models

def read_liberty(lib_path):
    """Bus types, buses and pins of the model cell, each with its attributes."""
    types = {}
    buses = {}
    pins = {}
    stack = []
    opening = re.compile(r"\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{\s*$")
    attribute = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
    with open(lib_path) as handle:
        for line in handle:
            match = opening.match(line)
            if match:
                stack.append([match.group(1), match.group(2), {}])
                continue
            if line.strip() == "}":
                if not stack:
                    fail(f"{lib_path}: a brace closes no group")
                    return types, buses, pins
                kind, name, attributes = stack.pop()
                if kind == "type":
                    types[name] = attributes
                elif kind == "bus" and len(stack) == 2:
                    buses[name] = attributes
                elif kind == "pin" and len(stack) in (2, 3) and stack[1][0] == "cell":
                    pins[name] = attributes
                continue
            match = attribute.match(line)
            if match and stack and stack[-1][0] in ("type", "bus", "pin"):
                stack[-1][2][match.group(1)] = match.group(2)
    if stack:
        fail(f"{lib_path}: {len(stack)} groups are not closed")
    return types, buses, pins


def check_liberty(lib_path, ports):
    report(f"reading {lib_path}")
    types, buses, pins = read_liberty(lib_path)
    name = os.path.basename(lib_path)
    for port, direction, msb, lsb in ports:
        if lsb is not None:
            bus = buses.get(port)
            bus_type = types.get(bus.get("bus_type", "")) if bus else None
            if bus is None or bus_type is None:
                fail(f"{name} has no bus {port} with a type")
                continue
            width = abs(msb - lsb) + 1
            given = (bus_type.get("bit_width"), bus_type.get("bit_from"), bus_type.get("bit_to"))
            if given != (str(width), str(msb), str(lsb)) or bus.get("direction") != direction:
                fail(f"{name} gives bus {port} as {bus.get('direction')} [{given[1]}:{given[2]}] of {given[0]} "
                     f"bits, the netlist as {direction} [{msb}:{lsb}]")
            bits = [f"{port}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]
        else:
            bits = [port]
        for bit in bits:
            pin = pins.get(bit)
            if pin is None or pin.get("direction") != direction:
                fail(f"{name} has no {direction} pin {bit}")
    for clock in CLOCK_PORTS:
        if pins.get(clock, {}).get("clock") != "true":
            fail(f"{name} does not mark {clock} as a clock pin")
    report(f"{name}: {len(pins)} pins, {len(buses)} buses, clocks "
           + ", ".join(pin for pin, attributes in sorted(pins.items()) if attributes.get("clock") == "true"))


# Port timing of the block against its model

def write_check_sdc(sdc_path, output_path):
    """The functional constraints as both views are timed with them."""
    # Time from the clock edge at the ports, without the drivers that the models were written without. The
    # bounds from the reset ports are taken off, because a Liberty check counts from the clock at the block's
    # pin, so it can hold neither their exception from clock latency nor their end on a pin that case analysis
    # holds. Their paths to the synchronizers are then timed against their clock in both views.
    delays = drivers = bounds = 0
    lines = []
    with open(sdc_path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("set_driving_cell"):
                drivers += 1
                continue
            if re.match(r"set_(input|output)_delay\b", line):
                line, count = re.subn(r"(-(?:min|max)) -?\d+(?:\.\d+)?", r"\1 0", line)
                if count != 1:
                    fail(f"{sdc_path} line {number}: unparsed port delay")
                delays += 1
            if line.startswith("set_max_delay") and "-from [get_ports" in line:
                bounds += 1
                continue
            lines.append(line)
    with open(output_path, "w") as handle:
        handle.writelines(lines)
    report(f"timing constraints: {delays} port delays set to 0, {drivers} driving cells and "
           f"{bounds} bounds from ports taken off")


def write_wrapper(ports, output_path):
    with open(output_path, "w") as handle:
        handle.write(f"module {DESIGN}_wrapper ({', '.join(name for name, _, _, _ in ports)});\n")
        for name, direction, msb, lsb in ports:
            width = "" if lsb is None else f" [{msb}:{lsb}]"
            handle.write(f"  {direction}{width} {name};\n")
        handle.write(f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for name, _, _, _ in ports)});\n")
        handle.write("endmodule\n")


def run_session(arguments, corner, view, label, environment):
    output = os.path.join(arguments.work, f"{label}_{corner}.csv")
    log = os.path.join(arguments.work, f"{label}_{corner}.log")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, PLATFORM_DIR=arguments.platform, CORNER=corner, VIEW=view, OUTPUT=output,
                       **environment)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run([arguments.sta, "-exit", arguments.helper], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "timed out"
    except OSError as error:
        status = str(error)
    return corner, label, output, log, status, time.time() - start


def read_figures(path):
    with open(path, newline="") as handle:
        return {row["port"]: row for row in csv.DictReader(handle)}


def read_errata(path):
    """Known differences of the models from the block, by corner, port and figure: bound in ps and reason."""
    errata = {}
    if not path:
        return errata
    with open(path, newline="") as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            errata[row["corner"], row["port"], row["figure"]] = (float(row["bound_ps"]), row["reason"])
    return errata


def compare_corner(corner, block, model, tolerance, early_allowance, expected, errata):
    kinds = {"input": ("setup slack", "hold slack"), "output": ("max arrival", "min arrival")}
    for port in sorted(expected - set(block)):
        fail(f"{corner} port {port} is missing in the block's timing")
    differences = []
    allowed = []
    used = set()
    for port, row in sorted(block.items()):
        other = model.get(port)
        if other is None:
            fail(f"{corner} port {port} is missing in the model's timing")
            continue
        for column, kind in zip(("late", "early"), kinds[row["direction"]]):
            ours, theirs = row[column], other[column]
            try:
                ours, theirs = float(ours), float(theirs)
            except ValueError:
                if ours != theirs:
                    fail(f"{corner} {port} {kind}: {ours} in the block, {theirs} in the model")
                continue
            # An early figure that the model reads lower is pessimistic for hold at the top, and is held to the
            # allowance for the router's joint switching of one net on several pins of a gate.
            if column == "early" and theirs < ours and ours - theirs > tolerance:
                allowed.append((ours - theirs, port, kind, ours, theirs))
                if ours - theirs <= early_allowance:
                    continue
            # A listed model error passes up to its bound and is reported; one that has gone fails, so that the
            # list stays true.
            if (corner, port, kind) in errata:
                bound, reason = errata[corner, port, kind]
                used.add((corner, port, kind))
                if abs(ours - theirs) <= tolerance:
                    fail(f"{corner} {port} {kind}: listed as a model error, but the model is within {tolerance:.1f} ps")
                elif abs(ours - theirs) <= bound:
                    report(f"{corner} {port} {kind}: {ours:.1f} ps in the block, {theirs:.1f} ps in the model, "
                           f"{abs(ours - theirs):.1f} ps apart, a listed model error within {bound:.1f} ps ({reason})")
                    continue
            differences.append((abs(ours - theirs), port, kind, ours, theirs))
    for key in sorted(set(key for key in errata if key[0] == corner) - used):
        fail(f"{key[0]} {key[1]} {key[2]}: listed as a model error, but not compared")
    for port in sorted(set(model) - set(block)):
        fail(f"{corner} port {port} is timed in the model only")
    if not differences:
        fail(f"{corner}: no port was compared")
        return

    # Report the largest differences
    differences.sort(key=lambda entry: -entry[0])
    largest, port, kind = differences[0][:3]
    misses = [entry for entry in differences if entry[0] > tolerance]
    compared = len(differences) + sum(1 for entry in allowed if entry[0] <= early_allowance)
    report(f"{corner}: {compared} figures compared, largest difference {largest:.2f} ps at {port} ({kind}), "
           f"{len(misses)} over {tolerance:.1f} ps")
    for difference, port, kind, ours, theirs in sorted(allowed, key=lambda entry: -entry[0]):
        if difference <= early_allowance:
            report(f"{corner} {port} {kind}: {ours:.1f} ps in the block, {theirs:.1f} ps in the model, "
                   f"{difference:.1f} ps pessimistic, within the allowance of {early_allowance:.1f} ps")
    for difference, port, kind, ours, theirs in misses[:10]:
        fail(f"{corner} {port} {kind}: {ours:.1f} ps in the block, {theirs:.1f} ps in the model, "
             f"{difference:.1f} ps apart")
    if len(misses) > 10:
        fail(f"{corner}: {len(misses) - 10} more figures differ by over {tolerance:.1f} ps")


# Hand-off constraints

def check_standalone(sdc_path):
    """Fail on a hand-off SDC that reads another file or leans on the sign-off command's helper."""
    name = os.path.basename(sdc_path)
    with open(sdc_path) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("#", 1)[0]
            if re.search(r"(^|[\s\[;])(source|include|read_sdc|load|package)\s", code):
                fail(f"{name} line {number} reads another file: {line.strip()}")
            elif re.search(r"at_mean_arrival|mean_clock_arrival|clock_tree_built|-reference_pin", code):
                fail(f"{name} line {number} needs the sign-off command's helper or an inner pin: {line.strip()}")


def compare_mode(mode, corner, signoff, handoff, tolerance, expected):
    """Every port's setup and hold slack under the hand-off constraints against the sign-off timing."""
    label = f"{corner} {mode}"
    for port in sorted(expected - set(signoff)):
        fail(f"{label} port {port} is missing in the sign-off timing")
    for port in sorted(expected - set(handoff)):
        fail(f"{label} port {port} is missing in the timing with the hand-off constraints")
    for port in sorted((set(signoff) | set(handoff)) - expected):
        fail(f"{label} port {port} is no port of the netlist")
    differences = []
    untimed = 0
    for port in sorted(expected & set(signoff) & set(handoff)):
        untimed += all(row[column] == "none" for row in (signoff[port], handoff[port]) for column in ("late", "early"))
        for column, kind in (("late", "setup slack"), ("early", "hold slack")):
            ours, theirs = signoff[port][column], handoff[port][column]
            try:
                ours, theirs = float(ours), float(theirs)
            except ValueError:
                if ours != theirs:
                    fail(f"{label} {port} {kind}: {ours} in the sign-off timing, {theirs} with the hand-off "
                         f"constraints")
                continue
            differences.append((abs(ours - theirs), port, kind, ours, theirs))
    if not differences:
        fail(f"{label}: no slack was compared")
        return None

    # Report the largest difference
    differences.sort(key=lambda entry: -entry[0])
    largest, port, kind = differences[0][:3]
    misses = [entry for entry in differences if entry[0] > tolerance]
    report(f"{label}: {len(differences)} slacks of {len(expected)} ports compared, {untimed} ports untimed on both "
           f"sides, largest difference {largest:.3f} ps at {port} ({kind}), {len(misses)} over {tolerance:.1f} ps")
    for difference, port, kind, ours, theirs in misses[:10]:
        fail(f"{label} {port} {kind}: {ours:.1f} ps in the sign-off timing, {theirs:.1f} ps with the hand-off "
             f"constraints, {difference:.1f} ps apart")
    if len(misses) > 10:
        fail(f"{label}: {len(misses) - 10} more slacks differ by over {tolerance:.1f} ps")
    return differences[0]


def read_signoff_pairs(path):
    """Slack of each reported path that starts at an input port, by port, endpoint and side, in ps."""
    pairs = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7 or fields[1] not in ("max", "min"):
                continue
            endpoint, start = fields[5], fields[6]
            if "/" in start or "/" not in endpoint:
                continue
            key = (start, endpoint, "late" if fields[1] == "max" else "early")
            value = float(fields[4]) * 1000.0
            pairs[key] = min(pairs.get(key, value), value)
    return pairs


def write_pairs(pairs, path):
    with open(path, "w") as out:
        for start, endpoint, column in sorted(pairs):
            out.write(f"{'max' if column == 'late' else 'min'} {start} {endpoint}\n")


def read_pair_slacks(path):
    slacks = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            slacks[row["start"], row["endpoint"], "late" if row["side"] == "max" else "early"] = row["slack"]
    return slacks


def read_signoff_slacks(path):
    """Worst setup and hold slack of each port in a timing table of the sign-off command, in ps."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7 or fields[1] not in ("max", "min"):
                fail(f"{path}: unparsed slack line: {line.strip()}")
                continue
            column = "late" if fields[1] == "max" else "early"
            value = float(fields[4]) * 1000.0
            for point in fields[5:7]:
                if "/" not in point:
                    entry = slacks.setdefault(point, {})
                    entry[column] = min(entry.get(column, value), value)
    return slacks


def compare_signoff(mode, corner, slacks, handoff, tolerance, expected, pairs, pair_slacks):
    """Port slacks under the hand-off constraints against those that the sign-off command reported.

    The sign-off reports the worst path of each endpoint. An input whose worst endpoint has its worst path
    from elsewhere is reported only on its other paths, so inputs are compared path by path, and their worst
    slack under the hand-off constraints may lie below the reported paths but not above them."""
    label = f"{corner} {mode}"
    differences = []
    paired = {(start, column) for start, _, column in pairs}
    for (start, endpoint, column), ours in sorted(pairs.items()):
        kind = "setup slack" if column == "late" else "hold slack"
        theirs = pair_slacks.get((start, endpoint, column))
        try:
            theirs = float(theirs)
        except (TypeError, ValueError):
            fail(f"{label} {start} to {endpoint} {kind}: {ours:.1f} ps in the sign-off report, {theirs} with the "
                 f"hand-off constraints")
            continue
        differences.append((abs(ours - theirs), f"{start} to {endpoint}", kind, ours, theirs))
    for port in sorted(slacks):
        if port not in expected:
            fail(f"{label} sign-off port {port} is no port of the netlist")
            continue
        for column, kind in (("late", "setup slack"), ("early", "hold slack")):
            if column not in slacks[port]:
                continue
            ours = slacks[port][column]
            theirs = handoff.get(port, {}).get(column)
            if (port, column) in paired:
                try:
                    if float(theirs) > ours + tolerance:
                        fail(f"{label} {port} {kind}: {float(theirs):.1f} ps with the hand-off constraints, above "
                             f"the {ours:.1f} ps of its worst path in the sign-off report")
                except (TypeError, ValueError):
                    fail(f"{label} {port} {kind}: {theirs} with the hand-off constraints")
                continue
            try:
                theirs = float(theirs)
            except (TypeError, ValueError):
                fail(f"{label} {port} {kind}: {ours:.1f} ps in the sign-off report, {theirs} with the hand-off "
                     f"constraints")
                continue
            differences.append((abs(ours - theirs), port, kind, ours, theirs))
    if not differences:
        fail(f"{label}: no port slack of the sign-off report was compared")
        return None
    differences.sort(key=lambda entry: -entry[0])
    largest, port, kind = differences[0][:3]
    misses = [entry for entry in differences if entry[0] > tolerance]
    report(f"{label}: {len(differences)} slacks of {len(slacks)} ports in the sign-off report compared, inputs by path, largest "
           f"difference {largest:.3f} ps at {port} ({kind}), {len(misses)} over {tolerance:.1f} ps; "
           f"{len(expected - set(slacks))} ports are in no reported path and are held to the session above")
    for difference, port, kind, ours, theirs in misses[:10]:
        fail(f"{label} {port} {kind}: {ours:.1f} ps in the sign-off report, {theirs:.1f} ps with the hand-off "
             f"constraints, {difference:.1f} ps apart")
    if len(misses) > 10:
        fail(f"{label}: {len(misses) - 10} more slacks differ from the sign-off report by over {tolerance:.1f} ps")
    return differences[0]


def check_timing(arguments, ports, views):
    os.makedirs(arguments.work, exist_ok=True)
    sdc_path = os.path.join(arguments.work, "check.sdc")
    wrapper_path = os.path.join(arguments.work, f"{DESIGN}_wrapper.v")
    write_check_sdc(arguments.sdc, sdc_path)
    write_wrapper(ports, wrapper_path)

    # Time every corner of the block and of the model, and every mode of the block under the project's and
    # under the hand-off constraints, in sessions of their own
    sessions = []
    pairs = {}
    for corner in arguments.corners:
        block = {"NETLIST": views["netlist"], "SPEF_FILE": views[f"spef_{corner}"]}
        sessions.append((corner, "block", "block", dict(block, SDC_FILE=sdc_path)))
        sessions.append((corner, "model", "model", {"NETLIST": wrapper_path, "MODEL_LIB": views[f"lib_{corner}"],
                                                    "SDC_FILE": sdc_path}))
        for mode in arguments.modes:
            effective = os.path.abspath(os.path.join(arguments.signoff_timing, mode, corner, "effective.sdc"))
            if not os.path.isfile(effective):
                fail(f"{effective} is missing")
                continue
            sessions.append((corner, "signoff", f"signoff_{mode}", dict(block, SDC_FILE=effective)))
            table = os.path.join(arguments.signoff_timing, mode, corner, "sta.tsv")
            pairs_path = os.path.join(arguments.work, f"pairs_{mode}_{corner}.txt")
            pairs[mode, corner] = read_signoff_pairs(table) if os.path.exists(table) else {}
            write_pairs(pairs[mode, corner], pairs_path)
            sessions.append((corner, "handoff", f"handoff_{mode}", dict(block, SDC_FILE=views[f"sdc_{mode}_{corner}"],
                             PAIRS=pairs_path, PAIRS_OUTPUT=os.path.join(arguments.work, f"handoff_{mode}_{corner}_pairs.csv"))))
    report(f"timing {len(sessions)} sessions, {arguments.jobs} at a time")
    outputs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_session, arguments, *session) for session in sessions]
        for future in concurrent.futures.as_completed(futures):
            corner, label, output, log, status, seconds = future.result()
            if status != 0 or not os.path.exists(output):
                with open(log) as handle:
                    last = handle.read().strip().splitlines()[-1:]
                fail(f"{corner} {label} session ended with {status} after {seconds:.0f} s ({' '.join(last)}), see {log}")
                continue
            report(f"{corner} {label} timed in {seconds:.0f} s")
            outputs[corner, label] = read_figures(output)

    # Compare the figures port by port
    for corner in arguments.corners:
        if (corner, "block") in outputs and (corner, "model") in outputs:
            compare_corner(corner, outputs[corner, "block"], outputs[corner, "model"], arguments.tolerance,
                           arguments.early_allowance, set(port_bits(ports)) - set(CLOCK_PORTS),
                           read_errata(arguments.errata))

    # Compare every port's slack under the hand-off constraints with the sign-off timing
    for corner in arguments.corners:
        largest = []
        for mode in arguments.modes:
            signoff, handoff = (corner, f"signoff_{mode}"), (corner, f"handoff_{mode}")
            if signoff in outputs and handoff in outputs:
                found = compare_mode(mode, corner, outputs[signoff], outputs[handoff], arguments.tolerance,
                                     set(port_bits(ports)))
                if found:
                    largest.append(found + (mode,))
        if len(largest) == len(arguments.modes):
            difference, port, kind, _, _, mode = max(largest)
            report(f"{corner}: hand-off constraints within {difference:.3f} ps of the sign-off timing, largest at "
                   f"{port} ({mode} {kind})")

    # Compare every port slack that the sign-off command reported with the hand-off constraints' timing
    for corner in arguments.corners:
        for mode in arguments.modes:
            handoff = (corner, f"handoff_{mode}")
            table = os.path.join(arguments.signoff_timing, mode, corner, "sta.tsv")
            if not os.path.exists(table):
                fail(f"{table} is missing")
                continue
            slacks = read_signoff_slacks(table)
            pairs_output = os.path.join(arguments.work, f"handoff_{mode}_{corner}_pairs.csv")
            if handoff in outputs and not os.path.exists(pairs_output):
                fail(f"{corner} {mode}: the hand-off session wrote no path slacks")
            elif handoff in outputs:
                compare_signoff(mode, corner, slacks, outputs[handoff], arguments.tolerance, set(port_bits(ports)),
                                pairs[mode, corner], read_pair_slacks(pairs_output))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--work", required=True, help="folder for the timing sessions")
    parser.add_argument("--helper", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "view_timing.tcl"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="the kit's platform folder")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--constraints", default=CONSTRAINTS_DIR, help="folder of the project's MODE.sdc")
    parser.add_argument("--signoff-timing", required=True,
                        help="timing folder of the sign-off run that judged the layout, with MODE/CORNER/sta.tsv")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    # Port slews are zero in both views, the first index of the models' tables, so the checks of the inputs are
    # read without interpolation. The clock-to-output arcs are read between load points, which came to under
    # 1 ps, and the tables give 0.01 ps. 2 ps covers both.
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference in ps")
    parser.add_argument("--errata", help="CSV of known model errors: corner, port, figure, bound_ps, reason")
    # The router times a net that reaches several pins of one gate as switching them together, which shortens
    # the gate's early delay, while the timer here takes each pin alone. On out_ready, which reaches two pins
    # of an OA332x1, the model read hold 9.1 ps lower than the block at SS. Early figures may therefore be
    # lower in the model by 2 ps plus that 9.1 ps, rounded up; they are only pessimistic there.
    parser.add_argument("--early-allowance", type=float, default=12.0,
                        help="largest pessimistic difference of an early figure in ps")
    arguments = parser.parse_args()
    start = time.time()

    # Find the views
    views = {
        "lef": f"{DESIGN}.lef",
        "netlist": f"{DESIGN}.v",
        "pin_order": "pin_order.csv",
    }
    for corner in arguments.corners:
        views[f"lib_{corner}"] = f"{DESIGN}_{corner}.lib"
        views[f"spef_{corner}"] = f"{DESIGN}_{corner}.spef"
        for mode in arguments.modes:
            views[f"sdc_{mode}_{corner}"] = f"{DESIGN}_{mode}_{corner}.sdc"
    views = {key: os.path.abspath(os.path.join(arguments.handoff, name)) for key, name in views.items()}
    needed = list(views.values()) + [arguments.def_path, arguments.sdc, arguments.helper, str(arguments.platform)]
    needed += [os.path.join(arguments.constraints, f"{mode}.sdc") for mode in arguments.modes]
    needed += [os.path.join(arguments.signoff_timing, mode, corner, "sta.tsv") for mode in arguments.modes
               for corner in arguments.corners]
    needed.append(os.environ.get("SEQ_LIB_DIR", "SEQ_LIB_DIR (unset)"))
    missing = [path for path in needed if not os.path.exists(path)]
    for path in missing:
        fail(f"{path} is missing")
    if missing:
        return 1

    # Check the abstract, the pin order, the models and the constraints
    ports = read_ports(views["netlist"])
    bits = port_bits(ports)
    report(f"{len(ports)} ports, {len(bits)} bits in {views['netlist']}")
    if not bits:
        fail("no ports found in the netlist")
        return 1
    places = check_lef(views["lef"], arguments.def_path, bits)
    if places is not None:
        check_pin_order(views["pin_order"], places)
    for corner in arguments.corners:
        check_liberty(views[f"lib_{corner}"], ports)
        for mode in arguments.modes:
            check_standalone(views[f"sdc_{mode}_{corner}"])

    # Check the models' port timing
    check_timing(arguments, ports, views)

    report(f"wall time {time.time() - start:.0f} s")
    if failures:
        report(f"FAIL {len(failures)} failures in all")
        return 1
    report("passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
