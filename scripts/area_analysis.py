#!/usr/bin/env python3
# Area analysis of a routed layout

import argparse
import collections
import csv
import math
import os
import re
import sys

CLASSES = ["flop", "logic", "hold", "clock buffer", "clock gate", "spare", "port buffer", "repair buffer",
           "tap", "filler", "sram"]
PLACED_CLASSES = ["flop", "logic", "hold", "clock buffer", "clock gate", "spare", "port buffer", "repair buffer"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
DELAY_CELL = re.compile(r"^HB\d+xp67_")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
REPAIR_PREFIXES = ("rebuffer", "max_length", "load_slew", "remap", "split")
PORT_PREFIXES = ("input", "output")
INTERFACES = [("axi_", "AXI"), ("out_", "output stream"), ("ref_", "reference bus"), ("apb_", "APB"),
              ("scan_", "scan")]
ROW_NAMES = ["south", "middle", "north"]
SKEW_BINS = [-10.0, 0.0, 5.0, 10.0, 15.0, 20.0, 30.0, 50.0]


class InputError(Exception):
    pass


def say(text):
    print(f"area: {text}", flush=True)


def bad_line(path, number, text):
    raise InputError(f"{path} line {number}: {text}")


def number(word, path, line_number):
    try:
        return float(word)
    except ValueError:
        bad_line(path, line_number, f"expected a number, found '{word}'")


# LEF readers

def read_cell_lef(path, masters, sites):
    macro = None
    macro_name = site_name = pin = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if macro is None and site_name is None:
                if keyword == "MACRO" and len(words) == 2:
                    macro_name = words[1]
                    macro = {"width": None, "height": None, "class": "", "pins": {}}
                    masters[macro_name] = macro
                    pin = None
                elif keyword == "SITE" and len(words) == 2:
                    site_name = words[1]
                continue
            if site_name is not None:
                if keyword == "SIZE":
                    sites[site_name] = (number(words[1], path, line_number), number(words[3], path, line_number))
                elif words == ["END", site_name]:
                    site_name = None
                continue
            if keyword == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro_name:
                    if macro["width"] is None:
                        bad_line(path, line_number, f"macro {macro_name} has no SIZE")
                    macro = None
            elif keyword == "PIN" and len(words) == 2:
                pin = words[1]
                macro["pins"][pin] = ["INPUT", "SIGNAL"]
            elif pin is not None:
                if keyword == "DIRECTION":
                    macro["pins"][pin][0] = words[1]
                elif keyword == "USE":
                    macro["pins"][pin][1] = words[1]
            elif keyword == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    bad_line(path, line_number, "SIZE is not 'SIZE w BY h'")
                macro["width"] = number(words[1], path, line_number)
                macro["height"] = number(words[3], path, line_number)
            elif keyword == "CLASS":
                macro["class"] = words[1]


def read_tech_lef(path):
    layers = {}
    order = []
    vias = {}
    block = None
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                    block = words[0]
                    name = words[1]
                    if block == "LAYER":
                        layers[name] = {"type": "", "direction": ""}
                        order.append(name)
                    elif block == "VIA":
                        vias[name] = []
                elif words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                    block = words[0]
                    name = words[0]
                continue
            if words == ["END", name]:
                block = None
            elif block == "LAYER" and words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif block == "LAYER" and words[0] == "DIRECTION":
                layers[name]["direction"] = words[1]
            elif block == "VIA" and words[0] == "LAYER":
                vias[name].append(words[1])
    if not order:
        raise InputError(f"{path}: no layers")
    return layers, order, vias


# DEF reader
# Sections that the analysis does not use are passed over up to their END line.

class Layout:
    def __init__(self):
        self.units_per_micron = None
        self.die = None
        self.rows = []
        self.tracks = set()
        self.gcell = None
        self.names = []
        self.masters = []
        self.x = []
        self.y = []
        self.orient = []
        self.index = {}
        self.component_count = None
        self.ports = {}
        self.port_count = None
        self.nets = []
        self.net_names = []
        self.net_count = None
        self.def_vias = {}


def read_def(path, layout, masters, route):
    skipped = {"SPECIALNETS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
               "HISTORY", "FILLS", "STYLES", "SCANCHAINS"}
    header = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY"}
    section = None
    tokens = []
    start_line = 0
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                keyword = words[0]
                if keyword in header or keyword.startswith("#"):
                    continue
                if keyword == "UNITS":
                    layout.units_per_micron = int(number(words[3], path, line_number))
                elif keyword == "DIEAREA":
                    values = [int(number(word, path, line_number)) for word in words[1:] if word not in ("(", ")", ";")]
                    if len(values) != 4:
                        bad_line(path, line_number, "DIEAREA is not a rectangle")
                    layout.die = tuple(values)
                elif keyword == "ROW":
                    if len(words) < 12 or words[6] != "DO" or words[8] != "BY":
                        bad_line(path, line_number, "ROW is not 'ROW name site x y orient DO n BY m STEP sx sy'")
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = int(words[11]) if len(words) > 11 and words[10] == "STEP" else 0
                    if count_y != 1:
                        bad_line(path, line_number, "a ROW with more than one row is not read")
                    layout.rows.append((words[2], int(words[3]), int(words[4]), count_x, step_x))
                elif keyword == "TRACKS":
                    if len(words) < 9 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
                        bad_line(path, line_number, "TRACKS is not 'TRACKS X|Y start DO n STEP s LAYER l'")
                    layout.tracks.add((words[8], words[1], int(words[2]), int(words[4]), int(words[6])))
                elif keyword == "GCELLGRID":
                    layout.gcell = int(words[6]) if words[1] == "X" else layout.gcell or int(words[6])
                elif keyword in ("VIAS", "COMPONENTS", "PINS", "NETS"):
                    section = keyword
                    count = int(number(words[1], path, line_number))
                    if keyword == "COMPONENTS":
                        layout.component_count = count
                    elif keyword == "PINS":
                        layout.port_count = count
                    elif keyword == "NETS":
                        layout.net_count = count
                elif keyword in skipped:
                    section = "skip " + keyword
                elif words == ["END", "DESIGN"]:
                    break
                else:
                    bad_line(path, line_number, f"unknown statement '{keyword}'")
                continue
            if section.startswith("skip "):
                if words == ["END", section[5:]]:
                    section = None
                continue
            if words == ["END", section]:
                if tokens:
                    bad_line(path, line_number, f"unterminated statement in {section}")
                section = None
                continue
            if not tokens:
                if words[0] != "-":
                    bad_line(path, line_number, f"{section} statement does not begin with '-'")
                start_line = line_number
            tokens.extend(words)
            if tokens[-1] == ";":
                if section == "COMPONENTS":
                    add_component(tokens, layout, masters, path, start_line)
                elif section == "NETS":
                    add_net(tokens, layout, route, path, start_line)
                elif section == "PINS":
                    add_port(tokens, layout, path, start_line)
                else:
                    add_def_via(tokens, layout)
                tokens = []
    if layout.die is None or layout.units_per_micron is None or not layout.rows:
        raise InputError(f"{path}: no DIEAREA, UNITS or ROW statements")


def add_component(tokens, layout, masters, path, line_number):
    # DEF escapes the brackets of names and the timing dump does not, so names are kept without backslashes
    if len(tokens) < 4:
        bad_line(path, line_number, "short COMPONENTS statement")
    name = tokens[1].replace("\\", "")
    master = tokens[2]
    if master not in masters:
        bad_line(path, line_number, f"component {name} has the unknown master {master}")
    if name in layout.index:
        bad_line(path, line_number, f"component {name} is listed twice")
    for status in ("PLACED", "FIXED", "COVER"):
        if status in tokens:
            at = tokens.index(status)
            break
    else:
        bad_line(path, line_number, f"component {name} is not placed")
    if tokens[at + 1] != "(" or tokens[at + 4] != ")":
        bad_line(path, line_number, f"component {name} has no location")
    layout.index[name] = len(layout.names)
    layout.names.append(name)
    layout.masters.append(master)
    layout.x.append(int(number(tokens[at + 2], path, line_number)))
    layout.y.append(int(number(tokens[at + 3], path, line_number)))
    layout.orient.append(tokens[at + 5])


def add_port(tokens, layout, path, line_number):
    if "DIRECTION" not in tokens:
        bad_line(path, line_number, f"pin {tokens[1]} has no direction")
    layout.ports[tokens[1].replace("\\", "")] = {"direction": tokens[tokens.index("DIRECTION") + 1]}


def add_def_via(tokens, layout):
    names = []
    for at, token in enumerate(tokens):
        if token == "LAYERS":
            names.extend(tokens[at + 1:at + 4])
        elif token == "RECT" and tokens[at + 1] != "(":
            names.append(tokens[at + 1])
    layout.def_vias[tokens[1]] = sorted(set(names))


def add_net(tokens, layout, route, path, line_number):
    name = tokens[1].replace("\\", "")
    pins = []
    at = 2
    count = len(tokens)
    while at < count and tokens[at] == "(":
        if at + 3 >= count or tokens[at + 3] != ")":
            bad_line(path, line_number, f"net {name} has a connection that is not '( instance pin )'")
        instance = tokens[at + 1].replace("\\", "")
        if instance == "PIN":
            pins.append((-1, tokens[at + 2].replace("\\", "")))
        else:
            index = layout.index.get(instance)
            if index is None:
                bad_line(path, line_number, f"net {name} connects the unknown component {instance}")
            pins.append((index, tokens[at + 2]))
        at += 4
    while at < count:
        token = tokens[at]
        if token == ";":
            break
        if token != "+":
            bad_line(path, line_number, f"net {name}: unexpected '{token}'")
        keyword = tokens[at + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            at = route.read(tokens, at + 2, path, line_number)
        elif keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "SHIELDNET",
                         "XTALK", "FREQUENCY", "ESTCAP"):
            at += 3
        else:
            bad_line(path, line_number, f"net {name}: unknown keyword '{keyword}'")
    layout.net_names.append(name)
    layout.nets.append(pins)


# Routed wire and vias by layer and region

class Route:
    def __init__(self, layout, sites, layers, layer_order, tech_vias):
        self.layout = layout
        self.sites = sites
        self.layers = layers
        self.layer_order = layer_order
        self.tech_vias = tech_vias
        self.via_layers = {}
        self.grid = None
        self.wire = collections.defaultdict(float)
        self.vias = collections.defaultdict(int)

    def via(self, name):
        if name not in self.via_layers:
            names = self.tech_vias.get(name) or self.layout.def_vias.get(name)
            if not names:
                return None
            cuts = [layer for layer in names if self.layers.get(layer, {}).get("type") == "CUT"]
            metals = sorted((layer for layer in names if self.layers.get(layer, {}).get("type") == "ROUTING"),
                            key=self.layer_order.index)
            if len(cuts) != 1 or len(metals) != 2:
                return None
            self.via_layers[name] = (cuts[0], metals[0], metals[1])
        return self.via_layers[name]

    def read(self, tokens, at, path, line_number):
        if self.grid is None:
            self.grid = Grid(core_box(self.layout, self.sites))
        layer = None
        point = None
        count = len(tokens)
        new_path = True
        while at < count:
            token = tokens[at]
            if token in ("+", ";"):
                return at
            if new_path:
                if self.layers.get(token, {}).get("type") != "ROUTING":
                    bad_line(path, line_number, f"route on '{token}', which is no routing layer")
                layer = token
                point = None
                new_path = False
                at += 1
                continue
            if token == "NEW":
                new_path = True
                at += 1
            elif token == "(":
                end = at + 1
                while end < count and tokens[end] != ")":
                    end += 1
                values = tokens[at + 1:end]
                if len(values) < 2 or end == count:
                    bad_line(path, line_number, "route point is not '( x y )'")
                x = point[0] if values[0] == "*" else int(number(values[0], path, line_number))
                y = point[1] if values[1] == "*" else int(number(values[1], path, line_number))
                if point is not None:
                    if x != point[0] and y != point[1]:
                        bad_line(path, line_number, "a diagonal route segment")
                    self.add_wire(layer, point[0], point[1], x, y)
                point = (x, y)
                at = end + 1
            elif token == "RECT":
                at += 7
            elif token == "VIRTUAL":
                at += 5
                point = None
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                at += 2
            elif token == "TAPER":
                at += 1
            else:
                layers = self.via(token)
                if layers is None or point is None:
                    bad_line(path, line_number, f"unknown via '{token}' or a via without a point")
                cut, bottom, top = layers
                self.vias[(cut, self.grid.region(*point))] += 1
                layer = top if layer == bottom else bottom
                at += 1
        return at

    def add_wire(self, layer, x1, y1, x2, y2):
        if y1 == y2:
            row = self.grid.row_of(y1)
            for column, length in self.grid.split(min(x1, x2), max(x1, x2), self.grid.x_edges):
                self.wire[(layer, (row, column))] += length
        else:
            column = self.grid.column_of(x1)
            for row, length in self.grid.split(min(y1, y2), max(y1, y2), self.grid.y_edges):
                self.wire[(layer, (row, column))] += length


def core_box(layout, sites):
    x0 = min(row[1] for row in layout.rows)
    y0 = min(row[2] for row in layout.rows)
    x1 = max(row[1] + row[3] * row[4] for row in layout.rows)
    used_sites = {row[0] for row in layout.rows}
    if not used_sites <= set(sites):
        raise InputError(f"rows use sites {sorted(used_sites - set(sites))} that no LEF defines")
    y1 = max(row[2] + round(sites[row[0]][1] * layout.units_per_micron) for row in layout.rows)
    return (x0, y0, x1, y1)


class Grid:
    def __init__(self, core, columns=4, rows=3):
        x0, y0, x1, y1 = core
        self.core = core
        self.columns = columns
        self.rows = rows
        self.x_edges = [x0 + (x1 - x0) * k / columns for k in range(columns + 1)]
        self.y_edges = [y0 + (y1 - y0) * k / rows for k in range(rows + 1)]

    @staticmethod
    def band(value, edges):
        last = len(edges) - 2
        for band in range(last):
            if value < edges[band + 1]:
                return band
        return last

    def column_of(self, x):
        return self.band(x, self.x_edges)

    def row_of(self, y):
        return self.band(y, self.y_edges)

    def region(self, x, y):
        return (self.row_of(y), self.column_of(x))

    @staticmethod
    def split(low, high, edges):
        last = len(edges) - 2
        parts = []
        for band in range(last + 1):
            start = low if band == 0 else max(low, edges[band])
            end = high if band == last else min(high, edges[band + 1])
            if end > start:
                parts.append((band, end - start))
        return parts

    def regions(self):
        return [(row, column) for row in range(self.rows) for column in range(self.columns)]

    @staticmethod
    def label(region):
        return f"{ROW_NAMES[region[0]]}-{region[1] + 1}"


# Other inputs

def read_guide(path, grid, gcell, route_layers):
    covered = collections.defaultdict(int)
    net = None
    inside = False
    boxes = collections.defaultdict(set)
    nets = 0
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) == 5:
                if net is None or not inside:
                    bad_line(path, line_number, "guide box outside a net")
                x1, y1, x2, y2 = (int(number(word, path, line_number)) for word in words[:4])
                layer = words[4]
                if layer not in route_layers:
                    bad_line(path, line_number, f"unknown layer {layer}")
                for gx in range(x1 // gcell, max(x1 // gcell, (x2 - 1) // gcell) + 1):
                    for gy in range(y1 // gcell, max(y1 // gcell, (y2 - 1) // gcell) + 1):
                        boxes[layer].add((gx, gy))
            elif words == ["("]:
                if net is None or inside:
                    bad_line(path, line_number, "'(' without a net name")
                inside = True
            elif words == [")"]:
                if not inside:
                    bad_line(path, line_number, "')' without '('")
                for layer, cells in boxes.items():
                    for gx, gy in cells:
                        region = grid.region((gx + 0.5) * gcell, (gy + 0.5) * gcell)
                        covered[(layer, region)] += 1
                boxes = collections.defaultdict(set)
                net = None
                inside = False
                nets += 1
            elif len(words) == 1:
                net = words[0]
                inside = False
            else:
                bad_line(path, line_number, "not a net name, '(', ')' or 'x1 y1 x2 y2 layer'")
    return covered, nets


def read_congestion(path, grid, units_per_micron):
    entries = []
    entry = None
    patterns = {
        "type": re.compile(r"^violation type: (\w+) congestion$"),
        "sources": re.compile(r"^srcs:( net:\S+)*$"),
        "comment": re.compile(r"^comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$"),
        "box": re.compile(r"^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$"),
    }
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            for kind, pattern in patterns.items():
                match = pattern.match(text)
                if match:
                    break
            else:
                bad_line(path, line_number, "not a line of a congestion violation")
            if kind == "type":
                entry = {"direction": match.group(1), "nets": 0}
                entries.append(entry)
            elif entry is None:
                bad_line(path, line_number, "congestion detail before its violation type")
            elif kind == "sources":
                entry["nets"] = text.count("net:")
            elif kind == "comment":
                entry["capacity"], entry["usage"] = int(match.group(1)), int(match.group(2))
            else:
                x1, y1, x2, y2 = (float(match.group(k)) for k in range(1, 5))
                entry["layer"] = match.group(5)
                entry["centre"] = ((x1 + x2) / 2 * units_per_micron, (y1 + y2) / 2 * units_per_micron)
                entry["region"] = grid.region(*entry["centre"])
    for entry in entries:
        if "capacity" not in entry or "region" not in entry:
            raise InputError(f"{path}: a violation without its capacity or box")
    return entries


def read_route_log(path):
    layer_tables = []
    row = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
    table_rows = None
    with open(path) as handle:
        for line in handle:
            if "Final congestion report" in line:
                table_rows = []
                layer_tables.append(table_rows)
            elif table_rows is not None:
                match = row.match(line.strip())
                if match:
                    table_rows.append((match.group(1), int(match.group(2)), int(match.group(3)),
                                       float(match.group(4)), int(match.group(5)), int(match.group(6)),
                                       int(match.group(7))))
                    if match.group(1) == "Total":
                        table_rows = None
                elif line.strip() and not line.startswith(("Layer", "---")):
                    raise InputError(f"{path}: unparsed line in a congestion table: {line.strip()}")
    overflows = [rows[-1][6] for rows in layer_tables if rows and rows[-1][0] == "Total"]
    return overflows, layer_tables


def read_router_wire(path):
    if not os.path.isfile(path):
        return None
    lengths = {}
    vias = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Total wire length on LAYER (\S+) = ([\d.]+) um", line)
            if match:
                lengths[match.group(1)] = float(match.group(2))
            match = re.match(r"Total number of vias = (\d+)", line)
            if match:
                vias = int(match.group(1))
    return (lengths, vias) if lengths and vias is not None else None


def read_setting(path, name):
    pattern = re.compile(rf"^set {name}\s+([-\d.]+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                return float(match.group(1))
    raise InputError(f"{path}: no 'set {name}'")


def read_scopes(path):
    units = collections.defaultdict(list)
    module = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("@"):
                module = text[1:]
            elif "/" in text and module is not None:
                instance = text.split("/", 1)[1]
                if "." not in instance:
                    units[module].append(instance)
            else:
                bad_line(path, line_number, "not '@module' or 'top/instance'")
    return units


def read_csv(path, fields):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(line for line in handle if not line.startswith("#"))
        header = next(reader, None)
        if header != fields:
            raise InputError(f"{path}: header is not {','.join(fields)}")
        for row_number, row in enumerate(reader, 1):
            if len(row) != len(fields):
                raise InputError(f"{path}: data row {row_number} has {len(row)} fields, expected {len(fields)}")
            rows.append(dict(zip(fields, row)))
    return rows


# Connectivity

class Netlist:
    def __init__(self, layout, masters):
        count = len(layout.names)
        self.inputs = [[] for _ in range(count)]
        self.outputs = [[] for _ in range(count)]
        self.driver = [None] * len(layout.nets)
        self.loads = [[] for _ in layout.nets]
        self.extra_drivers = 0
        for net, pins in enumerate(layout.nets):
            for index, pin in pins:
                if index < 0:
                    port = layout.ports.get(pin)
                    if port is None:
                        raise InputError(f"net {layout.net_names[net]} connects the unknown port {pin}")
                    driving = port["direction"] == "INPUT"
                else:
                    kind = masters[layout.masters[index]]["pins"].get(pin)
                    if kind is None:
                        raise InputError(f"net {layout.net_names[net]} connects the unknown pin "
                                         f"{layout.names[index]}/{pin}")
                    if kind[1] in ("POWER", "GROUND"):
                        continue
                    driving = kind[0] == "OUTPUT"
                    if driving:
                        self.outputs[index].append((pin, net))
                    else:
                        self.inputs[index].append((pin, net))
                if driving:
                    if self.driver[net] is None:
                        self.driver[net] = (index, pin)
                    else:
                        self.extra_drivers += 1
                else:
                    self.loads[net].append((index, pin))

    def input_net(self, index, pin):
        for name, net in self.inputs[index]:
            if name == pin:
                return net
        return None


# Cell classes

def find_clock_network(layout, masters, netlist):
    pending = []
    for index, master in enumerate(layout.masters):
        macro = masters[master]
        for pin, net in netlist.inputs[index]:
            if macro["pins"][pin][1] == "CLOCK" or (macro["class"].startswith("BLOCK") and pin.lower() == "clk"):
                pending.append(net)
    network = set()
    nets = set()
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        source = netlist.driver[net]
        if source is None or source[0] < 0:
            continue
        master = layout.masters[source[0]]
        if master.startswith("ICG") or SEQUENTIAL.match(master):
            continue
        network.add(source[0])
        if BUFFER.match(master) or INVERTER.match(master):
            pending.extend(net for pin, net in netlist.inputs[source[0]])
    return network


def cell_class(name, master, macro, in_clock):
    if macro["class"].startswith("BLOCK"):
        return "sram"
    if name.startswith("FILLER") or master.startswith(("FILLER", "FILL", "DECAP")):
        return "filler"
    if name.startswith(("TAP", "PHY_EDGE")) or master.startswith("TAPCELL"):
        return "tap"
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("ICG"):
        return "clock gate"
    if name.startswith("clkbuf_"):
        return "clock buffer"
    if SEQUENTIAL.match(master):
        return "flop"
    if name.startswith("hold") or DELAY_CELL.match(master):
        return "hold"
    if in_clock:
        return "clock buffer"
    if name.startswith(PORT_PREFIXES) or (name.startswith("scan_") and "buffer" in name):
        return "port buffer"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffer"
    return "logic"


def name_prefix(name):
    match = re.match(r"[A-Za-z]+(_[a-z]+)?", name)
    return match.group(0) if match else "(unnamed)"


# Units

def best(votes):
    return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]


def assign_units(layout, netlist, classes, scope_units):
    count = len(layout.names)
    unit = [None] * count
    method = [""] * count
    for index, name in enumerate(layout.names):
        if classes[index] in ("filler", "tap"):
            unit[index] = "-"
            method[index] = "none"
        elif name.startswith("u_"):
            unit[index] = name.split(".", 1)[0]
            method[index] = "name"

    # Place each spare group in the unit of its module, the nearest one for a module with two instances
    centres = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for index in range(count):
        if classes[index] == "flop" and method[index] == "name":
            centre = centres[unit[index]]
            centre[0] += layout.x[index]
            centre[1] += layout.y[index]
            centre[2] += 1
    groups = collections.defaultdict(list)
    for index, name in enumerate(layout.names):
        match = re.match(r"^spare_(\w+?)_(\d+)_(cell|tie)_\d+$", name)
        if match:
            groups[(match.group(1), match.group(2))].append(index)
    for (module, group), members in groups.items():
        x = sum(layout.x[index] for index in members) / len(members)
        y = sum(layout.y[index] for index in members) / len(members)
        candidates = [name for name in scope_units.get(module, []) if centres[name][2]]
        if not candidates:
            continue
        chosen = min(candidates, key=lambda name: math.hypot(centres[name][0] / centres[name][2] - x,
                                                             centres[name][1] / centres[name][2] - y))
        for index in members:
            unit[index] = chosen
            method[index] = "module"

    # Resolve the remaining cells from the units of their loads, sinks first
    unknown = [index for index in range(count) if unit[index] is None]
    waiting = {}
    predecessors = collections.defaultdict(list)
    for index in unknown:
        successors = set()
        for pin, net in netlist.outputs[index]:
            for load, load_pin in netlist.loads[net]:
                if load >= 0 and unit[load] is None:
                    successors.add(load)
        waiting[index] = len(successors)
        for load in successors:
            predecessors[load].append(index)
    queue = [index for index in unknown if waiting[index] == 0]
    while queue:
        index = queue.pop()
        votes = collections.Counter()
        for pin, net in netlist.outputs[index]:
            for load, load_pin in netlist.loads[net]:
                if load >= 0 and unit[load] not in (None, "-"):
                    votes[unit[load]] += 1
        if votes:
            unit[index] = best(votes)
            method[index] = "fan-out"
        for driver in predecessors[index]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                queue.append(driver)

    # Fall back to the units of the drivers
    for sweep in range(200):
        changed = False
        for index in unknown:
            if unit[index] is not None:
                continue
            votes = collections.Counter()
            for pin, net in netlist.inputs[index]:
                source = netlist.driver[net]
                if source is not None and source[0] >= 0 and unit[source[0]] not in (None, "-"):
                    votes[unit[source[0]]] += 1
            if votes:
                unit[index] = best(votes)
                method[index] = "fan-in"
                changed = True
        if not changed:
            break
    for index in unknown:
        if unit[index] is None:
            unit[index] = "unassigned"
            method[index] = "none"
    return unit, method


# Hold cells by cause

def interface_of(port):
    for prefix, label in INTERFACES:
        if port.startswith(prefix):
            return label
    return "others"


def trace_holds(layout, netlist, classes, unit):
    count = len(layout.names)
    through = bytearray(count)
    for index in range(count):
        if classes[index] in ("hold", "port buffer", "repair buffer") and BUFFER.match(layout.masters[index]) \
                and len(netlist.inputs[index]) == 1 and len(netlist.outputs[index]) == 1:
            through[index] = 1

    def upstream(net):
        for step in range(100000):
            source = netlist.driver[net]
            if source is None:
                return None
            if source[0] < 0 or not through[source[0]]:
                return source
            net = netlist.inputs[source[0]][0][1]
        return None

    sinks_of = {}

    def downstream(start):
        stack = [(start, False)]
        visiting = set()
        while stack:
            net, expanded = stack.pop()
            if net in sinks_of:
                continue
            if not expanded:
                visiting.add(net)
                stack.append((net, True))
                for load, pin in netlist.loads[net]:
                    if load >= 0 and through[load]:
                        after = netlist.outputs[load][0][1]
                        if after not in sinks_of and after not in visiting:
                            stack.append((after, False))
                continue
            found = set()
            for load, pin in netlist.loads[net]:
                if load >= 0 and through[load]:
                    found.update(sinks_of.get(netlist.outputs[load][0][1], ()))
                else:
                    found.add((load, pin))
            sinks_of[net] = tuple(sorted(found))
            visiting.discard(net)
        return sinks_of[start]

    causes = {}
    links = {}
    mixed = 0
    for index in range(count):
        if classes[index] != "hold":
            continue
        if not through[index]:
            causes[index] = None
            continue
        source = upstream(netlist.inputs[index][0][1])
        sinks = downstream(netlist.outputs[index][0][1])
        if source is None:
            cause = ("no driver", "-", "-")
        elif source[0] < 0:
            cause = ("port input", interface_of(source[1]), source[1])
        elif not sinks:
            cause = ("no load", "-", layout.names[source[0]])
        else:
            scan = [sink for sink in sinks if sink[0] >= 0 and sink[1] == "SI"
                    and SEQUENTIAL.match(layout.masters[sink[0]])]
            if SEQUENTIAL.match(layout.masters[source[0]]) and len(scan) == len(sinks):
                cause = ("scan link", "-", layout.names[source[0]])
                key = (source[0], scan[0][0])
                links.setdefault(key, []).append(index)
                causes[index] = cause
                continue
            mixed += bool(scan)
            if any(sink[0] >= 0 and classes[sink[0]] == "sram" for sink in sinks):
                cause = ("SRAM input", "-", layout.names[source[0]])
            elif all(sink[0] < 0 for sink in sinks):
                cause = ("port output", interface_of(sinks[0][1]), layout.names[source[0]])
            else:
                votes = collections.Counter(unit[sink[0]] for sink in sinks if sink[0] >= 0)
                cause = ("functional", best(votes), layout.names[source[0]])
        causes[index] = cause
    return causes, links, mixed, scan_paths(layout, netlist, classes, through)


def scan_paths(layout, netlist, classes, through):
    paths = {}
    for index, master in enumerate(layout.masters):
        if not SEQUENTIAL.match(master) or classes[index] == "spare":
            continue
        net = netlist.input_net(index, "SI")
        holds = 0
        for step in range(100000):
            if net is None:
                break
            source = netlist.driver[net]
            if source is None or source[0] < 0:
                break
            if not through[source[0]]:
                if SEQUENTIAL.match(layout.masters[source[0]]):
                    paths[(source[0], index)] = holds
                break
            holds += classes[source[0]] == "hold"
            net = netlist.inputs[source[0]][0][1]
    return paths


def clock_gate_of(layout, netlist, index):
    net = netlist.input_net(index, "CLK")
    for step in range(1000):
        if net is None:
            return "none"
        source = netlist.driver[net]
        if source is None:
            return "none"
        if source[0] < 0:
            return "root " + source[1]
        master = layout.masters[source[0]]
        if master.startswith("ICG") or not (BUFFER.match(master) or INVERTER.match(master)):
            return layout.names[source[0]]
        net = netlist.inputs[source[0]][0][1]
    return "none"


def skew_bin(skew):
    for at, edge in enumerate(SKEW_BINS):
        if skew < edge:
            return "below %g ps" % edge if at == 0 else "%g to %g ps" % (SKEW_BINS[at - 1], edge)
    return "%g ps and above" % SKEW_BINS[-1]


# Geometry

def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if any(box[0] <= cx <= box[2] and box[1] <= cy <= box[3] for box in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))]


def clip(low, high, start, end):
    return max(0, min(high, end) - max(low, start))


# Report helpers

def short_name(name):
    parts = name.split(".")
    return parts[-2] if len(parts) > 2 else name


def table(headers, rows, align=None):
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(headers[k])] + [len(row[k]) for row in text]) for k in range(len(headers))]
    align = align or ["<"] + [">"] * (len(headers) - 1)
    lines = ["  ".join(f"{headers[k]:{align[k]}{widths[k]}}" for k in range(len(headers))).rstrip(),
             "  ".join("-" * width for width in widths)]
    for row in text:
        lines.append("  ".join(f"{row[k]:{align[k]}{widths[k]}}" for k in range(len(headers))).rstrip())
    return lines


def write_csv(path, headers, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(headers)
        writer.writerows(rows)


# Figures quoted for release 2.2's layout, which the report is held against
QUOTED = {
    "placed cells": (83627, 12318.0),
    "flop": (17322, 6322.0),
    "logic": (48349, 4513.0),
    "hold": (15518, 964.0),
    "clock buffer": (1454, 339.0),
    "clock gate": (217, 117.0),
    "spare": (None, 54.0),
    "sram": (16, 11236.0),
    "filler": (None, 12273.0),
}
QUOTED_DIE = (275.076, 152.820)


def main():
    parser = argparse.ArgumentParser(description="Area, hold, placement and routing analysis of a routed layout")
    parser.add_argument("--flow-dir", required=True, help="directory of the layout's stage outputs")
    parser.add_argument("--def", dest="def_file", help="routed DEF (default: 6_final.def in the flow directory)")
    parser.add_argument("--arrivals", required=True, help="clock arrivals written by scripts/clock_arrivals.tcl")
    parser.add_argument("--settings", required=True, help="flow settings of the layout's checkout")
    parser.add_argument("--intent", required=True, help="unit placement intent, in fractions of the core")
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--out", required=True, help="output directory")
    parser.add_argument("--hold-limit", type=int, help="most hold cells that the layout may hold")
    arguments = parser.parse_args()
    failures = []
    try:
        run(arguments, failures)
    except (InputError, OSError) as error:
        failures.append(str(error))
    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        sys.exit(1)
    say("passed")


def run(arguments, failures):
    flow = arguments.flow_dir
    lef_dir = os.path.join(arguments.platform_dir, "lef")
    inputs = {
        "def": arguments.def_file or os.path.join(flow, "6_final.def"),
        "guide": os.path.join(flow, "5_1_global_route.guide"),
        "congestion": os.path.join(flow, "5_1_congestion.rpt"),
        "route log": os.path.join(flow, "5_1_global_route.log"),
        "scopes": os.path.join(flow, "scopes.txt"),
        "arrivals": arguments.arrivals,
        "settings": arguments.settings,
        "intent": arguments.intent,
        "tech lef": os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
        "sram lef": os.path.join(lef_dir, "fakeram_256x64.lef"),
        "wide sram lef": os.path.join(lef_dir, "fakeram_256x128.lef"),
    }
    for flavour in ("R", "L", "SL"):
        inputs[f"{flavour} lef"] = os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    missing = [f"{kind} {path}" for kind, path in inputs.items() if not os.path.isfile(path)]
    if missing:
        raise InputError("missing input: " + ", ".join(missing))
    os.makedirs(arguments.out, exist_ok=True)
    report = []

    # Read the cells and the layout
    masters = {}
    sites = {}
    for kind in ("R lef", "L lef", "SL lef", "sram lef", "wide sram lef"):
        read_cell_lef(inputs[kind], masters, sites)
    layers, layer_order, tech_vias = read_tech_lef(inputs["tech lef"])
    routing_layers = [layer for layer in layer_order if layers[layer]["type"] == "ROUTING"]
    say(f"{len(masters)} masters from the LEFs")
    layout = Layout()
    route = Route(layout, sites, layers, layer_order, tech_vias)
    read_def(inputs["def"], layout, masters, route)
    upm = layout.units_per_micron
    core = core_box(layout, sites)
    grid = route.grid or Grid(core)
    say(f"{inputs['def']}: {len(layout.names)} components, {len(layout.ports)} pins, {len(layout.nets)} nets")
    if layout.component_count != len(layout.names):
        failures.append(f"COMPONENTS line gives {layout.component_count} components, the section lists "
                        f"{len(layout.names)}")
    if layout.net_count != len(layout.nets):
        failures.append(f"NETS line gives {layout.net_count} nets, the section lists {len(layout.nets)}")
    if layout.port_count != len(layout.ports):
        failures.append(f"PINS line gives {layout.port_count} pins, the section lists {len(layout.ports)}")
    netlist = Netlist(layout, masters)
    if netlist.extra_drivers:
        failures.append(f"{netlist.extra_drivers} nets have more than one driver")

    # Sort the cells into classes
    count = len(layout.names)
    clock_network = find_clock_network(layout, masters, netlist)
    area_of = {name: macro["width"] * macro["height"] for name, macro in masters.items()}
    classes = [cell_class(layout.names[index], layout.masters[index], masters[layout.masters[index]],
                          index in clock_network) for index in range(count)]
    class_count = collections.Counter(classes)
    class_area = collections.defaultdict(float)
    for index in range(count):
        class_area[classes[index]] += area_of[layout.masters[index]]
    total_area = math.fsum(area_of[master] for master in layout.masters)
    if sum(class_count.values()) != layout.component_count:
        failures.append(f"the classes hold {sum(class_count.values())} cells, COMPONENTS gives "
                        f"{layout.component_count}")
    if abs(math.fsum(class_area.values()) - total_area) > 0.01:
        failures.append(f"class areas sum to {math.fsum(class_area.values()):.2f} um2, the cells to "
                        f"{total_area:.2f} um2")
    placed_count = sum(class_count[name] for name in PLACED_CLASSES)
    placed_area = math.fsum(class_area[name] for name in PLACED_CLASSES)
    die_width = (layout.die[2] - layout.die[0]) / upm
    die_height = (layout.die[3] - layout.die[1]) / upm
    core_width = (core[2] - core[0]) / upm
    core_height = (core[3] - core[1]) / upm
    core_area = core_width * core_height
    say(f"die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um "
        f"({core_area:,.2f} um2)")
    say(f"{placed_count:,} placed cells take {placed_area:,.0f} um2")
    for name in CLASSES:
        say(f"{name}: {class_count[name]:,} cells, {class_area[name]:,.1f} um2")

    # Split the classes by how their members were found
    detail = collections.Counter()
    detail_area = collections.defaultdict(float)
    for index in range(count):
        name = layout.names[index]
        master = layout.masters[index]
        kind = classes[index]
        if kind == "hold":
            key = ("hold", "named hold*" + (", HB delay cell" if DELAY_CELL.match(master) else ", other master"))
            if not name.startswith("hold"):
                key = ("hold", f"HB delay cell named {name_prefix(name)}*")
        elif kind == "clock buffer":
            key = (kind, "named clkbuf_*" if name.startswith("clkbuf_") else f"{name_prefix(name)}* in the clock network")
        elif kind == "flop":
            key = (kind, master.split("x")[0])
        elif kind == "spare":
            key = (kind, "flop" if SEQUENTIAL.match(master) else ("tie" if master.startswith("TIE") else "gate"))
        elif kind in ("port buffer", "repair buffer", "filler", "tap"):
            key = (kind, f"{name_prefix(name)}* {master.split('_')[0]}" if kind == "filler" else f"{name_prefix(name)}*")
        else:
            continue
        detail[key] += 1
        detail_area[key] += area_of[master]

    # Hold the core to its rows, cells, filler and the SRAMs with their halos
    halo = read_setting(inputs["settings"], "macro_halo")
    row_height = {site: round(size[1] * upm) for site, size in sites.items()}
    fragments = collections.defaultdict(list)
    for site, x, y, columns, step in layout.rows:
        fragments[y].append((x, x + columns * step, row_height[site]))
    row_area = math.fsum((end - start) * height for parts in fragments.values() for start, end, height in parts) / upm ** 2
    occupied = collections.defaultdict(list)
    outside = []
    sram_boxes = []
    halo_boxes = []
    for index in range(count):
        macro = masters[layout.masters[index]]
        width = round(macro["width"] * upm)
        height = round(macro["height"] * upm)
        if layout.orient[index] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = layout.x[index], layout.y[index]
        if classes[index] == "sram":
            sram_boxes.append((x, y, x + width, y + height, index))
            margin = round(halo * upm)
            halo_boxes.append((max(core[0], x - margin), max(core[1], y - margin),
                               min(core[2], x + width + margin), min(core[3], y + height + margin)))
            continue
        placed = False
        for start, end, line_height in fragments.get(y, ()):
            if start <= x and x + width <= end and height <= line_height:
                occupied[y].append((x, x + width, index))
                placed = True
                break
        if not placed:
            outside.append(layout.names[index])
    if outside:
        failures.append(f"{len(outside)} cells stand outside the rows, such as {outside[0]}")
    overlaps = 0
    covered = 0
    for y, spans in occupied.items():
        spans.sort()
        reach = None
        for start, end, index in spans:
            if reach is not None and start < reach:
                overlaps += 1
            reach = end if reach is None else max(reach, end)
            covered += (end - start) * fragments[y][0][2]
    if overlaps:
        failures.append(f"{overlaps} cells overlap in the rows")
    in_row_area = covered / upm ** 2
    free_area = row_area - in_row_area
    halo_area = (union_area([box for box in halo_boxes]) - union_area([box[:4] for box in sram_boxes])) / upm ** 2
    sram_area = class_area["sram"]
    sliver_area = core_area - row_area - sram_area - halo_area
    sliver_bound = 0.0
    site_width = max(size[0] for size in sites.values())
    for box in halo_boxes:
        width = (box[2] - box[0]) / upm
        height = (box[3] - box[1]) / upm
        sliver_bound += (width + 2 * site_width) * (height + 2 * max(row_height.values()) / upm) - width * height
    std_area = in_row_area - class_area["filler"]
    say(f"core {core_area:,.2f} um2 = cells {std_area:,.2f} + filler {class_area['filler']:,.2f} + free "
        f"{free_area:,.2f} + SRAMs {sram_area:,.2f} + halos {halo_area:,.2f} + row-cut slivers {sliver_area:,.2f}")
    if abs(std_area - (total_area - class_area["filler"] - sram_area)) > 0.01:
        failures.append(f"cells in rows take {std_area:.2f} um2, the cells' LEF sizes {total_area - sram_area - class_area['filler']:.2f} um2")
    if not -0.01 <= sliver_area <= sliver_bound:
        failures.append(f"core area {core_area:.2f} um2 is not cells, filler, free rows, SRAMs and halos: "
                        f"{sliver_area:.2f} um2 left over, more than the {sliver_bound:.2f} um2 that cutting rows at "
                        f"the halos can leave")
    if free_area < -0.01:
        failures.append(f"the rows hold {-free_area:.2f} um2 more than their area")

    # Attribute every cell to a unit
    scope_units = read_scopes(inputs["scopes"])
    unit, method = assign_units(layout, netlist, classes, scope_units)
    methods = collections.Counter(method[index] for index in range(count) if classes[index] not in ("filler", "tap"))
    say("units by " + ", ".join(f"{kind} {methods[kind]:,}" for kind in ("name", "module", "fan-out", "fan-in", "none")))
    unit_table = collections.defaultdict(lambda: [0, 0.0])
    for index in range(count):
        if classes[index] in ("filler", "tap"):
            continue
        entry = unit_table[(unit[index], classes[index])]
        entry[0] += 1
        entry[1] += area_of[layout.masters[index]]
    unit_names = sorted({key[0] for key in unit_table}, key=lambda name: (name == "unassigned", name))

    # Trace the hold cells to their drivers and sinks
    causes, links, mixed, paths = trace_holds(layout, netlist, classes, unit)
    cause_table = collections.defaultdict(lambda: [set(), 0, 0.0])
    unresolved = [index for index, cause in causes.items() if cause is None]
    for index, cause in causes.items():
        if cause is None:
            continue
        entry = cause_table[cause[:2]]
        entry[0].add(cause[2])
        entry[1] += 1
        entry[2] += area_of[layout.masters[index]]
    cause_cells = sum(entry[1] for entry in cause_table.values())
    cause_area = math.fsum(entry[2] for entry in cause_table.values())
    say(f"hold causes cover {cause_cells:,} of {class_count['hold']:,} hold cells, {cause_area:,.1f} of "
        f"{class_area['hold']:,.1f} um2")
    if unresolved:
        failures.append(f"hold cells that are no single-input buffers take no cause: {len(unresolved)}, such as "
                        f"{layout.names[unresolved[0]]} ({layout.masters[unresolved[0]]})")
    for (cause_kind, cause_detail), entry in sorted(cause_table.items(), key=lambda item: -item[1][1]):
        say(f"hold cause {cause_kind} {cause_detail}: {entry[1]:,} cells, {entry[2]:,.1f} um2")
    if arguments.hold_limit is not None:
        if class_count["hold"] > arguments.hold_limit:
            failures.append(f"{class_count['hold']:,} hold cells, more than the plan's {arguments.hold_limit:,}")
        else:
            say(f"{class_count['hold']:,} hold cells, within the plan's {arguments.hold_limit:,}")
    if cause_cells != class_count["hold"] or abs(cause_area - class_area["hold"]) > 0.01:
        failures.append(f"hold causes sum to {cause_cells} cells and {cause_area:.2f} um2, the hold class holds "
                        f"{class_count['hold']} cells and {class_area['hold']:.2f} um2")

    # Read the clock arrivals of the scan link ends and of the tree above them
    arrivals = {}
    tree = {}
    fields = ["instance", "pin", "master", "early", "late", "driver", "driver_master"]
    for row_number, row in enumerate(read_csv(inputs["arrivals"], fields), 1):
        name = row["instance"].replace("\\", "")
        row["driver"] = row["driver"].replace("\\", "")
        if name not in layout.index:
            raise InputError(f"{inputs['arrivals']}: {name} is not in the layout")
        try:
            row["times"] = (float(row["early"]), float(row["late"])) if row["early"] and row["late"] else None
        except ValueError:
            raise InputError(f"{inputs['arrivals']}: data row {row_number} has no numeric arrivals")
        direction = masters[layout.masters[layout.index[name]]]["pins"].get(row["pin"], ["?"])[0]
        if direction == "OUTPUT":
            tree[name] = row
        else:
            arrivals[name] = row
    mismatched = 0
    for name, row in arrivals.items():
        net = netlist.input_net(layout.index[name], row["pin"])
        source = netlist.driver[net] if net is not None else None
        driver = "" if source is None else (source[1] if source[0] < 0 else layout.names[source[0]])
        if driver != row["driver"]:
            mismatched += 1
    if mismatched:
        failures.append(f"{mismatched} clock pins in {inputs['arrivals']} have another driver than in the layout")
    say(f"{len(arrivals):,} clock pins and {len(tree):,} clock tree cells with arrivals at FF")

    def ancestors(name):
        chain = []
        while name in tree and name not in chain:
            chain.append(name)
            name = tree[name]["driver"]
        return chain

    link_rows = []
    scan_stats = collections.defaultdict(list)
    gates = {}
    for key in sorted(set(paths) | set(links), key=lambda key: (layout.names[key[1]], layout.names[key[0]])):
        ends = []
        for index in key:
            row = arrivals.get(layout.names[index])
            if row is None or row["times"] is None:
                failures.append(f"scan link end {layout.names[index]} has no clock arrival")
                ends = None
                break
            if index not in gates:
                gates[index] = clock_gate_of(layout, netlist, index)
            ends.append((row["times"], row["driver"], gates[index]))
        if ends is None:
            continue
        if ends[0][1] == ends[1][1]:
            category = "same leaf or gate"
        elif ends[0][2] == ends[1][2]:
            category = "same gate, other leaf"
        else:
            category = "different gates"
        skew = ends[1][0][0] - ends[0][0][0]
        capture_chain = set(ancestors(ends[1][1]))
        common = next((name for name in ancestors(ends[0][1]) if name in capture_chain), None)
        pessimism = tree[common]["times"][1] - tree[common]["times"][0] if common and tree[common]["times"] else 0.0
        hold_skew = ends[1][0][1] - ends[0][0][0] - pessimism
        cells = links.get(key, [])
        scan_stats[(category, bool(cells))].append((skew, len(cells),
                                                   math.fsum(area_of[layout.masters[index]] for index in cells),
                                                   hold_skew))
        if cells:
            link_rows.append([layout.names[key[0]], layout.names[key[1]], len(cells),
                              round(math.fsum(area_of[layout.masters[index]] for index in cells), 4),
                              ends[0][1], ends[1][1], ends[0][2], ends[1][2], category,
                              ends[0][0][0], ends[1][0][0], round(skew, 2), common or "", round(hold_skew, 2)])
    say(f"{len(paths):,} scan links, {len(link_rows):,} with hold cells")
    for category in ("same leaf or gate", "same gate, other leaf", "different gates"):
        held = scan_stats[(category, True)]
        free = scan_stats[(category, False)]
        if held or free:
            say(f"scan links {category}: {len(held):,} with {sum(item[1] for item in held):,} hold cells, mean skew "
                f"{sum(item[0] for item in held) / max(1, len(held)):+.1f} ps, derated "
                f"{sum(item[3] for item in held) / max(1, len(held)):+.1f} ps; {len(free):,} without, mean skew "
                f"{sum(item[0] for item in free) / max(1, len(free)):+.1f} ps, derated "
                f"{sum(item[3] for item in free) / max(1, len(free)):+.1f} ps")

    # Box each unit's cells and flops against the intent
    intent = read_csv(inputs["intent"], ["unit", "zone", "xmin", "ymin", "xmax", "ymax"])
    members = collections.defaultdict(list)
    for index in range(count):
        if classes[index] not in ("filler", "tap"):
            members[unit[index]].append(index)
    for row in intent:
        if "." in row["unit"]:
            members[row["unit"]] = [index for index in members[row["unit"].split(".")[0]]
                                    if layout.names[index].startswith(row["unit"])]
    box_rows = []
    intent_by_unit = {row["unit"]: row for row in intent}
    outside_intent = []

    def fraction_x(value):
        return (value - core[0]) / (core[2] - core[0])

    def fraction_y(value):
        return (value - core[1]) / (core[3] - core[1])

    for name in sorted(set(members) | set(intent_by_unit), key=lambda name: (name == "unassigned", name)):
        cells = members.get(name, [])
        flops = [index for index in cells if classes[index] == "flop"]
        row = intent_by_unit.get(name)
        if not cells:
            box_rows.append([name, row["zone"] if row else "", 0, 0] + [""] * 17 + ["absent"])
            continue
        extents = []
        for index in cells:
            macro = masters[layout.masters[index]]
            extents.append((layout.x[index], layout.y[index], layout.x[index] + round(macro["width"] * upm),
                            layout.y[index] + round(macro["height"] * upm)))
        bbox = (min(e[0] for e in extents), min(e[1] for e in extents), max(e[2] for e in extents),
                max(e[3] for e in extents))
        if flops:
            xs = [layout.x[index] + masters[layout.masters[index]]["width"] * upm / 2 for index in flops]
            ys = [layout.y[index] + masters[layout.masters[index]]["height"] * upm / 2 for index in flops]
            flop_box = (quantile(xs, 0.025), quantile(ys, 0.025), quantile(xs, 0.975), quantile(ys, 0.975))
            held = sum(1 for x, y in zip(xs, ys) if flop_box[0] <= x <= flop_box[2]
                       and flop_box[1] <= y <= flop_box[3]) / len(flops)
        else:
            flop_box = bbox
            held = 1.0
        fractions = [fraction_x(bbox[0]), fraction_y(bbox[1]), fraction_x(bbox[2]), fraction_y(bbox[3])]
        fractions90 = [fraction_x(flop_box[0]), fraction_y(flop_box[1]), fraction_x(flop_box[2]),
                       fraction_y(flop_box[3])]
        if row is None:
            verdict = "no intent"
        else:
            limit = [float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax")]
            inside = (fractions90[0] >= limit[0] - 1e-3 and fractions90[1] >= limit[1] - 1e-3
                      and fractions90[2] <= limit[2] + 1e-3 and fractions90[3] <= limit[3] + 1e-3)
            verdict = "inside" if inside else "outside"
            if not inside:
                outside_intent.append(name)
        box_rows.append([name, row["zone"] if row else "", len(cells), len(flops)]
                        + [round(value / upm, 2) for value in bbox] + [round(value / upm, 2) for value in flop_box]
                        + [round(value, 3) for value in fractions] + [round(value, 3) for value in fractions90]
                        + [round(held, 3), verdict])
    say(f"{len(box_rows)} unit boxes, {len(outside_intent)} outside their intent: {' '.join(outside_intent) or 'none'}")

    # Read the global route
    covered_guide, guide_nets = read_guide(inputs["guide"], grid, layout.gcell or 1, set(routing_layers))
    congestion = read_congestion(inputs["congestion"], grid, upm)
    for entry in congestion:
        entry["near"] = ""
        for box, halo_box in zip(sram_boxes, halo_boxes):
            x, y = entry["centre"]
            if halo_box[0] - 2 * upm <= x <= halo_box[2] + 2 * upm and halo_box[1] - 2 * upm <= y <= halo_box[3] + 2 * upm:
                entry["near"] = short_name(layout.names[box[4]])
    overflows, layer_tables = read_route_log(inputs["route log"])
    if layer_tables:
        last = layer_tables[-1]
        say("global route by layer: " + ", ".join(f"{name} {usage:.1f}% overflow {total}"
                                                  for name, _, _, usage, _, _, total in last))
        with open(os.path.join(arguments.out, "global_route_layers.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["run", "layer", "resource", "demand", "usage_pct", "max_h", "max_v", "overflow"])
            for number, rows in enumerate(layer_tables, 1):
                for entry in rows:
                    writer.writerow([number, *entry])
    say(f"{guide_nets:,} nets in the guide, {len(congestion)} congested gcell edges in the report, "
        f"global route overflow by run: {', '.join(f'{tracks} tracks' for tracks in overflows) or 'not in the log'}")

    # Count the tracks of each layer in its own direction
    positions = collections.defaultdict(set)
    for layer, axis, start, number_of, step in layout.tracks:
        if layer not in layers:
            continue
        horizontal = layers[layer]["direction"] == "HORIZONTAL"
        if (axis == "Y") == horizontal:
            positions[layer].update(start + k * step for k in range(number_of))

    def track_length(layer, region=None):
        horizontal = layers[layer]["direction"] == "HORIZONTAL"
        if region is None:
            low, high = (core[1], core[3]) if horizontal else (core[0], core[2])
            span = (core[2] - core[0]) if horizontal else (core[3] - core[1])
        else:
            row, column = region
            if horizontal:
                low, high = grid.y_edges[row], grid.y_edges[row + 1]
                span = grid.x_edges[column + 1] - grid.x_edges[column]
            else:
                low, high = grid.x_edges[column], grid.x_edges[column + 1]
                span = grid.y_edges[row + 1] - grid.y_edges[row]
        tracks = sum(1 for value in positions[layer] if low <= value < high)
        return tracks * span / upm

    signal_layers = [layer for layer in routing_layers if any(key[0] == layer for key in route.wire)
                     or any(key[0] == layer for key in covered_guide)]
    wire_total = collections.defaultdict(float)
    for (layer, region), length in route.wire.items():
        wire_total[layer] += length / upm
    via_total = collections.Counter()
    for (cut, region), number_of in route.vias.items():
        via_total[cut] += number_of
    gcell_um = (layout.gcell or 0) / upm
    guide_total = collections.defaultdict(float)
    for (layer, region), number_of in covered_guide.items():
        guide_total[layer] += number_of * gcell_um
    say("wire " + ", ".join(f"{layer} {wire_total[layer]:,.0f} um" for layer in signal_layers)
        + f", total {math.fsum(wire_total.values()):,.0f} um")
    say("vias " + ", ".join(f"{cut} {via_total[cut]:,}" for cut in sorted(via_total)))
    router_figures = read_router_wire(os.path.join(flow, "5_3_eco.log"))
    if router_figures:
        worst = max(abs(wire_total.get(layer, 0.0) - length) for layer, length in router_figures[0].items())
        say(f"the router's last wire report differs by at most {worst:.1f} um a layer and "
            f"{sum(via_total.values()) - router_figures[1]:+,} vias")

    # Measure the density of each region and channel
    def density_in(box):
        cells = {"placed": 0.0, "tap": 0.0, "filler": 0.0}
        rows_in = 0.0
        for y, parts in fragments.items():
            height = parts[0][2]
            if not box[1] <= y + height / 2 < box[3]:
                continue
            for start, end, line_height in parts:
                rows_in += clip(box[0], box[2], start, end) * line_height
            for start, end, index in occupied.get(y, ()):
                length = clip(box[0], box[2], start, end)
                if length:
                    kind = classes[index]
                    group = kind if kind in ("tap", "filler") else "placed"
                    cells[group] += length * height
        scale = upm ** 2
        return rows_in / scale, cells["placed"] / scale, cells["tap"] / scale, cells["filler"] / scale

    density_rows = []
    for region in grid.regions():
        box = (grid.x_edges[region[1]], grid.y_edges[region[0]], grid.x_edges[region[1] + 1],
               grid.y_edges[region[0] + 1])
        rows_in, placed_in, tap_in, filler_in = density_in(box)
        density_rows.append(["region", grid.label(region)] + [round(value / upm, 2) for value in box]
                            + [round(rows_in, 1), round(placed_in, 1), round(tap_in, 1), round(filler_in, 1),
                               round(placed_in / rows_in, 3) if rows_in else ""])
    srams = sorted(sram_boxes, key=lambda box: (box[1], box[0]))
    for first, second in zip(srams, srams[1:]):
        if first[1] != second[1]:
            continue
        facing = layout.orient[first[4]] in ("FN", "FS", "MY") and layout.orient[second[4]] in ("N", "S", "R0")
        box = (first[2], first[1], second[0], first[3])
        rows_in, placed_in, tap_in, filler_in = density_in(box)
        if not rows_in:
            continue
        label = "pair channel" if facing else "between pairs"
        density_rows.append([label, f"{short_name(layout.names[first[4]])}/{short_name(layout.names[second[4]])}"]
                            + [round(value / upm, 2) for value in box]
                            + [round(rows_in, 1), round(placed_in, 1), round(tap_in, 1), round(filler_in, 1),
                               round(placed_in / rows_in, 3) if rows_in else ""])
    sram_rows = sorted({box[1] for box in srams})
    for lower, upper in zip(sram_rows, sram_rows[1:]):
        below = [box for box in srams if box[1] == lower]
        above = [box for box in srams if box[1] == upper]
        box = (min(b[0] for b in srams), max(b[3] for b in below), max(b[2] for b in srams), min(b[1] for b in above))
        rows_in, placed_in, tap_in, filler_in = density_in(box)
        density_rows.append(["middle channel", "between SRAM rows"] + [round(value / upm, 2) for value in box]
                            + [round(rows_in, 1), round(placed_in, 1), round(tap_in, 1), round(filler_in, 1),
                               round(placed_in / rows_in, 3) if rows_in else ""])
    say("density " + ", ".join(f"{row[1]} {row[-1]}" for row in density_rows if row[0] == "region"))
    pair_density = [row[-1] for row in density_rows if row[0] == "pair channel"]
    if pair_density:
        say(f"pair channel density {min(pair_density)} to {max(pair_density)} over {len(pair_density)} channels")

    # Write the tables
    out = arguments.out
    write_csv(os.path.join(out, "classes.csv"), ["class", "detail", "cells", "area_um2"],
              [[name, "", class_count[name], round(class_area[name], 3)] for name in CLASSES]
              + [[key[0], key[1], detail[key], round(detail_area[key], 3)] for key in sorted(detail)])
    write_csv(os.path.join(out, "units.csv"), ["unit", "class", "cells", "area_um2"],
              [[key[0], key[1], value[0], round(value[1], 3)] for key, value in sorted(unit_table.items())])
    write_csv(os.path.join(out, "hold_causes.csv"), ["cause", "group", "chains", "cells", "area_um2"],
              [[key[0], key[1], len(value[0]), value[1], round(value[2], 3)] for key, value in sorted(cause_table.items())])
    write_csv(os.path.join(out, "scan_links.csv"),
              ["launch", "capture", "cells", "area_um2", "launch_clock_driver", "capture_clock_driver", "launch_gate",
               "capture_gate", "category", "launch_early_ps", "capture_early_ps", "skew_ps", "last_shared_cell",
               "derated_skew_ps"], link_rows)
    write_csv(os.path.join(out, "unit_boxes.csv"),
              ["unit", "intent", "cells", "flops", "xmin_um", "ymin_um", "xmax_um", "ymax_um", "flop90_xmin_um",
               "flop90_ymin_um", "flop90_xmax_um", "flop90_ymax_um", "xmin", "ymin", "xmax", "ymax", "flop90_xmin",
               "flop90_ymin", "flop90_xmax", "flop90_ymax", "flop90_share", "verdict"], box_rows)
    write_csv(os.path.join(out, "routing.csv"), ["layer", "region", "wire_um", "vias", "guide_um", "track_um"],
              [[layer, "core", round(wire_total[layer], 1), "", round(guide_total[layer], 1),
                round(track_length(layer), 1)] for layer in signal_layers]
              + [[cut, "core", "", via_total[cut], "", ""] for cut in sorted(via_total)]
              + [[layer, grid.label(region), round(route.wire.get((layer, region), 0.0) / upm, 1), "",
                  round(covered_guide.get((layer, region), 0) * gcell_um, 1), round(track_length(layer, region), 1)]
                 for layer in signal_layers for region in grid.regions()]
              + [[cut, grid.label(region), "", route.vias.get((cut, region), 0), "", ""]
                 for cut in sorted(via_total) for region in grid.regions()])
    write_csv(os.path.join(out, "congestion.csv"),
              ["direction", "x_um", "y_um", "region", "near_sram", "layer", "capacity", "usage", "nets"],
              [[entry["direction"], round(entry["centre"][0] / upm, 3), round(entry["centre"][1] / upm, 3),
                grid.label(entry["region"]), entry["near"], entry["layer"], entry["capacity"], entry["usage"],
                entry["nets"]] for entry in congestion])
    write_csv(os.path.join(out, "density.csv"),
              ["kind", "name", "xmin_um", "ymin_um", "xmax_um", "ymax_um", "row_um2", "placed_um2", "tap_um2",
               "filler_um2", "density"], density_rows)

    # Write the report
    def total(indices):
        return len(indices), math.fsum(area_of[layout.masters[index]] for index in indices)

    def share(part, whole):
        return f"{100 * part / whole:.1f}%" if whole else ""

    ties = [index for index in range(count) if classes[index] == "logic" and layout.masters[index].startswith("TIE")]
    spare_flops = [index for index in range(count)
                   if classes[index] == "spare" and SEQUENTIAL.match(layout.masters[index])]
    delay_cells = [index for index in range(count) if DELAY_CELL.match(layout.masters[index])]
    odd_holds = [index for index in range(count) if classes[index] == "hold" and not DELAY_CELL.match(layout.masters[index])]
    flops_all = total([index for index in range(count) if classes[index] == "flop"] + spare_flops)
    logic_wide = total([index for index in range(count)
                        if classes[index] in ("logic", "port buffer", "repair buffer") and index not in set(ties)])
    spare_rest = total([index for index in range(count) if classes[index] == "spare" and index not in set(spare_flops)])
    quote_rules = {
        "placed cells": ((placed_count, placed_area), "every cell but filler, taps and SRAMs"),
        "flop": (flops_all, f"flops with the {len(spare_flops)} spare flops"),
        "logic": (logic_wide, f"logic with the port and repair buffers, without the {len(ties)} tie cells"),
        "hold": (total(delay_cells), f"HB delay cells alone, without the {len(odd_holds)} hold* cells on other masters"),
        "clock buffer": ((class_count["clock buffer"], class_area["clock buffer"]), "as this report"),
        "clock gate": ((class_count["clock gate"], class_area["clock gate"]), "as this report"),
        "spare": (spare_rest, "spare gates and ties, without the spare flops"),
        "sram": ((class_count["sram"], class_area["sram"]), "as this report"),
        "filler": ((class_count["filler"], class_area["filler"]), "FILLER* and DECAP* cells, as this report"),
    }
    report += [f"Area analysis of {inputs['def']}", "", "Layout", "------", ""]
    report.append(f"The die is {die_width:.3f} x {die_height:.3f} um and the core {core_width:.3f} x {core_height:.3f} um "
                  f"({core_area:,.2f} um2), with {len(fragments)} rows in {len(layout.rows)} pieces, {class_count['sram']} "
                  f"SRAMs and a halo of "
                  f"{halo:g} um around each.")
    report.append("")
    report += table(["Core part", "um2", "share"], [
        ["placed cells", f"{placed_area:,.2f}", share(placed_area, core_area)],
        ["taps and end caps", f"{class_area['tap']:,.2f}", share(class_area["tap"], core_area)],
        ["filler and decaps", f"{class_area['filler']:,.2f}", share(class_area["filler"], core_area)],
        ["free row area", f"{free_area:,.2f}", share(free_area, core_area)],
        ["SRAMs", f"{sram_area:,.2f}", share(sram_area, core_area)],
        ["SRAM halos", f"{halo_area:,.2f}", share(halo_area, core_area)],
        ["rows cut beside the halos", f"{sliver_area:,.2f}", share(sliver_area, core_area)],
        ["core", f"{core_area:,.2f}", "100.0%"]])
    report += ["", "Rows are cut at whole sites and rows around each halo, so the strip between a halo and the",
               "nearest row belongs to neither.", ""]

    report += ["Cells by class", "--------------", ""]
    report += table(["Class", "cells", "um2", "share of placed"],
                    [[name, f"{class_count[name]:,}", f"{class_area[name]:,.1f}",
                      share(class_area[name], placed_area) if name in PLACED_CLASSES else ""] for name in CLASSES])
    report += ["", "A flop has a DFF, SDF, DHL, DLL or ASYNC_DFF master and is no spare. A hold cell is named hold* or",
               "has an HB*xp67 delay master, which only hold repair may use. A clock buffer is named clkbuf_* or drives",
               "a clock pin through buffers and inverters, and a clock gate has an ICG master. Port buffers are named",
               "input* or output*, or scan_*buffer* for the scan stitch's buffers on scan ports and chain ends. Repair",
               "buffers are named " + ", ".join(f"{prefix}*" for prefix in REPAIR_PREFIXES) + ". Everything else,",
               "tie cells included, is logic.", ""]
    report += table(["Class", "found as", "cells", "um2"],
                    [[key[0], key[1], f"{detail[key]:,}", f"{detail_area[key]:,.1f}"] for key in sorted(detail)])
    report += ["", "Against the figures quoted for release 2.2, with the layout's cells sorted by the quote's rule where",
               "it differs:", ""]
    rows = []
    for name, (quoted_count, quoted_area) in QUOTED.items():
        (cells, area), rule = quote_rules[name]
        mine = (placed_count, placed_area) if name == "placed cells" else (class_count[name], class_area[name])
        rows.append([name, f"{quoted_count:,}" if quoted_count else "-", f"{quoted_area:,.0f}", f"{cells:,}",
                     f"{area:,.1f}", f"{cells - quoted_count:+,}" if quoted_count else "", f"{mine[0]:,}",
                     f"{mine[1]:,.1f}", rule])
    report += table(["Item", "quoted", "um2", "by its rule", "um2", "cells off", "this report", "um2", "quote's rule"],
                    rows, ["<", ">", ">", ">", ">", ">", ">", ">", "<"])
    report += ["", f"The quoted die is {QUOTED_DIE[0]:.3f} x {QUOTED_DIE[1]:.3f} um, this layout's "
               f"{die_width:.3f} x {die_height:.3f} um. The quote leaves {len(ties)} tie cells",
               f"({total(ties)[1]:.1f} um2) and the {len(odd_holds)} hold* cells on other masters out of every class, "
               "which this report keeps in logic and hold."]
    for name, (quoted_count, quoted_area) in QUOTED.items():
        (cells, area), rule = quote_rules[name]
        if quoted_count and cells != quoted_count:
            report.append(f"By its rule the quote's {name} class holds {cells:,} cells ({area:,.1f} um2), "
                          f"{cells - quoted_count:+,} against the quoted {quoted_count:,} ({quoted_area:,.0f} um2).")
    report.append("")

    report += ["Units", "-----", ""]
    report.append("A cell named u_<unit>.* belongs to that unit, and a spare group to the unit of its module (the nearer")
    report.append("instance where the module has two). Every other cell takes the unit that most of its loads belong")
    report.append("to, resolved from the registers backwards through unnamed cells. A cell whose loads reach no unit takes")
    report.append("the unit of most of its drivers. By method: " + ", ".join(
        f"{kind} {methods[kind]:,}" for kind in ("name", "module", "fan-out", "fan-in", "none")) + ".")
    report.append("")
    columns = ["flop", "logic", "hold", "clock buffer", "clock gate", "spare", "port buffer", "repair buffer", "sram"]
    rows = []
    for name in unit_names:
        if name == "-":
            continue
        cells = sum(unit_table[(name, kind)][0] for kind in CLASSES)
        area = math.fsum(unit_table[(name, kind)][1] for kind in CLASSES)
        rows.append([name, f"{cells:,}", f"{area:,.1f}"] + [f"{unit_table[(name, kind)][1]:,.1f}"
                                                             if unit_table[(name, kind)][0] else "" for kind in columns])
    report += table(["Unit", "cells", "um2"] + [f"{kind} um2" for kind in columns], rows)
    report += ["", "The same units by cell count:", ""]
    report += table(["Unit", "cells"] + columns,
                    [[name, f"{sum(unit_table[(name, kind)][0] for kind in CLASSES):,}"]
                     + [f"{unit_table[(name, kind)][0]:,}" if unit_table[(name, kind)][0] else "" for kind in columns]
                     for name in unit_names if name != "-"])
    strays = collections.Counter(layout.masters[index].split("_")[0] for index in range(count) if unit[index] == "unassigned")
    if strays:
        report += ["", "Unassigned cells reach no unit through their loads or their drivers: "
                   + ", ".join(f"{number_of} {master}" for master, number_of in sorted(strays.items())) + "."]
    report += ["", "Both tables are in units.csv.", ""]

    report += ["Hold cells by cause", "-------------------", ""]
    report.append("Each hold cell is traced back through hold cells and port and repair buffers to its real driver, and")
    report.append("forward through the same cells to its real sinks. A cell driven from a port repairs a port input. A")
    report.append("cell whose sinks are all scan inputs (SI) and whose driver is a flop repairs a scan link. Of the rest,")
    report.append("a cell with a sink on an SRAM repairs an SRAM input, one with only ports as sinks a port output, and")
    report.append("any other a functional path of the unit most of its sinks belong to. A chain is one real driver.")
    report.append("")
    rows = [[key[0], key[1], f"{len(value[0]):,}", f"{value[1]:,}", f"{value[2]:,.1f}", share(value[2], class_area["hold"])]
            for key, value in sorted(cause_table.items())]
    rows.append(["total", "", "", f"{cause_cells:,}", f"{cause_area:,.1f}", ""])
    report += table(["Cause", "interface or unit", "chains", "cells", "um2", "share"], rows,
                    ["<", "<", ">", ">", ">", ">"])
    if mixed:
        report += ["", f"{mixed:,} hold cells feed scan inputs together with other sinks, and are counted by those sinks."]
    report += ["", "Scan links. The skew is the capture flop's early rise clock arrival less the launch flop's, at FF on",
               "the extracted wires. The derated skew is what the hold check sees: the capture flop's late arrival less",
               "the launch flop's early one, less the late and early difference at the last clock cell both share. The",
               "ends are on the same leaf or gate when one cell drives both clock pins, and under the same gate when the",
               "nearest clock gate above both (or the root) is the same.", ""]
    rows = []
    for category in ("same leaf or gate", "same gate, other leaf", "different gates"):
        for held in (True, False):
            items = scan_stats[(category, held)]
            if not items:
                continue
            skews = sorted(item[0] for item in items)
            derated = sorted(item[3] for item in items)
            rows.append([category, "with hold cells" if held else "without", f"{len(items):,}",
                         f"{sum(item[1] for item in items):,}", f"{math.fsum(item[2] for item in items):,.1f}",
                         f"{sum(skews) / len(skews):+.1f}", f"{skews[0]:+.1f} to {skews[-1]:+.1f}",
                         f"{sum(derated) / len(derated):+.1f}", f"{derated[0]:+.1f} to {derated[-1]:+.1f}"])
    report += table(["Ends", "links", "count", "cells", "um2", "skew ps", "range", "derated ps", "range"], rows,
                    ["<", "<", ">", ">", ">", ">", ">", ">", ">"])
    report.append("")
    labels = [skew_bin(edge - 0.5) for edge in SKEW_BINS] + [skew_bin(SKEW_BINS[-1])]
    histogram = collections.Counter()
    for (category, held), items in scan_stats.items():
        for item in items:
            histogram[("skew", held, skew_bin(item[0]))] += 1
            histogram[("derated", held, skew_bin(item[3]))] += 1
            if held:
                histogram[("skew cells", held, skew_bin(item[0]))] += item[1]
                histogram[("derated cells", held, skew_bin(item[3]))] += item[1]
    report += table(["Skew", "links with hold cells", "their cells", "links without", "by derated skew: with",
                     "their cells", "without"],
                    [[label, f"{histogram[('skew', True, label)]:,}", f"{histogram[('skew cells', True, label)]:,}",
                      f"{histogram[('skew', False, label)]:,}", f"{histogram[('derated', True, label)]:,}",
                      f"{histogram[('derated cells', True, label)]:,}", f"{histogram[('derated', False, label)]:,}"]
                     for label in labels])
    report += ["", "Each link with hold cells, with the cells driving both clock pins, is in scan_links.csv.", ""]

    report += ["Unit boxes against the floorplan's intent", "-----------------------------------------", ""]
    report.append("The box of a unit holds all its cells. The flop box holds the central 95% of its flops' centres on")
    report.append("each axis, so at least 90% of them; a unit is inside when its flop box lies in the intent box. Fractions")
    report.append(f"are of the core from its south-west corner ({core[0] / upm:g}, {core[1] / upm:g} um).")
    report.append("")
    rows = []
    for row in box_rows:
        if row[-1] == "absent":
            rows.append([row[0], row[1], "0", "", "", "", "", "absent"])
            continue
        rows.append([row[0], row[1], f"{row[3]:,}",
                     "({:.1f}, {:.1f}) to ({:.1f}, {:.1f})".format(*row[8:12]),
                     "{:.2f}-{:.2f} x {:.2f}-{:.2f}".format(row[12], row[14], row[13], row[15]),
                     "{:.2f}-{:.2f} x {:.2f}-{:.2f}".format(row[16], row[18], row[17], row[19]),
                     "{:.2f}-{:.2f} x {:.2f}-{:.2f}".format(*[float(intent_by_unit[row[0]][key]) for key in
                                                            ("xmin", "xmax", "ymin", "ymax")]) if row[0] in intent_by_unit else "",
                     row[-1]])
    report += table(["Unit", "intent", "flops", "flop box um", "all cells x, y", "flop box x, y", "intent x, y",
                     "verdict"], rows, ["<", "<", ">", "<", "<", "<", "<", "<"])
    report += ["", "All-cell boxes in um are in unit_boxes.csv.", ""]

    report += ["Routing", "-------", ""]
    report.append("Wire length counts every segment of the NETS section's routes, and vias are counted by cut layer. Track")
    report.append("length is each layer's tracks in its own direction across the core, before blockages and the grid. The")
    report.append("guide length is the global route's guide, in gcells of each net on each layer times the gcell size.")
    report.append("")
    rows = []
    cut_below = {layer_order[k + 1]: layer_order[k] for k in range(len(layer_order) - 1)}
    for layer in signal_layers:
        tracks = track_length(layer)
        cut = cut_below.get(layer, "")
        rows.append([layer, layers[layer]["direction"].lower(), f"{wire_total[layer]:,.0f}", share(wire_total[layer], tracks),
                     f"{guide_total[layer]:,.0f}", share(guide_total[layer], tracks),
                     f"{cut} {via_total[cut]:,}" if cut in via_total else ""])
    rows.append(["total", "", f"{math.fsum(wire_total.values()):,.0f}", "", f"{math.fsum(guide_total.values()):,.0f}",
                 "", f"{sum(via_total.values()):,}"])
    report += table(["Layer", "direction", "wire um", "of tracks", "guide um", "of tracks", "vias below"], rows,
                    ["<", "<", ">", ">", ">", ">", ">"])
    report += ["", "Wire length by region, in um, with the guide's share of the tracks on the same layers (columns 1 to 4",
               "run west to east):", ""]
    rows = []
    wired = [layer for layer in signal_layers if wire_total[layer] > 0]
    for region in sorted(grid.regions(), key=lambda region: (-region[0], region[1])):
        wires = [route.wire.get((layer, region), 0.0) / upm for layer in wired]
        rows.append([grid.label(region)] + [f"{value:,.0f}" for value in wires] + [f"{sum(wires):,.0f}"]
                    + [share(sum(covered_guide.get((layer, region), 0) for layer in wired) * gcell_um,
                             sum(track_length(layer, region) for layer in wired))])
    report += table(["Region"] + wired + ["total", "guide of tracks"], rows)
    report += ["", "Vias by region and cut layer:", ""]
    cuts = sorted(via_total)
    report += table(["Region"] + cuts + ["total"],
                    [[grid.label(region)] + [f"{route.vias.get((cut, region), 0):,}" for cut in cuts]
                     + [f"{sum(route.vias.get((cut, region), 0) for cut in cuts):,}"]
                     for region in sorted(grid.regions(), key=lambda region: (-region[0], region[1]))])
    report.append("")
    report.append("Global route overflow, as the route log's congestion tables give it for each run of the stage:")
    report.append(("; ".join(f"{tracks} tracks" for tracks in overflows) + ".") if overflows
                  else "the log holds no congestion table.")
    layers_named = sorted({entry["layer"] for entry in congestion} - {"-"})
    report.append(f"The congestion report of the last run lists {len(congestion)} edges"
                  + (f" on {', '.join(layers_named)}." if layers_named else ", and names no layer for them (Layer -)."))
    if layer_tables:
        report.append("The route log's last congestion table gives usage and overflow by layer (all runs in")
        report.append("global_route_layers.csv):")
        report.append("")
        report += table(["Layer", "resource", "demand", "usage", "max H", "max V", "overflow"],
                        [[name, f"{resource:,}", f"{demand:,}", f"{usage:.2f}%", high, vertical, total]
                         for name, resource, demand, usage, high, vertical, total in layer_tables[-1]],
                        ["<", ">", ">", ">", ">", ">", ">"])
        report.append("")
        report.append("The congestion report's edges are summed by direction and region:")
    else:
        report.append("Neither file gives usage by layer, so the guide's share of the tracks above stands for it, and the")
        report.append("overflow is summed by direction and region:")
    report.append("")
    summary = collections.defaultdict(lambda: [0, 0, set()])
    for entry in congestion:
        item = summary[(entry["direction"], grid.label(entry["region"]))]
        item[0] += 1
        item[1] += entry["usage"] - entry["capacity"]
        if entry["near"]:
            item[2].add(entry["near"])
    report += table(["Direction", "region", "edges", "overflow tracks", "beside SRAMs"],
                    [[key[0], key[1], value[0], value[1], " ".join(sorted(value[2]))] for key, value in sorted(summary.items())],
                    ["<", "<", ">", ">", "<"])
    report += ["", "Edges with their positions are in congestion.csv, and lengths by layer and region in routing.csv.", ""]

    report += ["Placement density", "-----------------", ""]
    report.append("Density is the placed cells' area (taps, filler and SRAMs left out) over the row area of the region.")
    report.append("A pair channel runs between the facing SRAMs of a pair, and the middle channel between the SRAM rows.")
    report.append("")
    report += table(["Area", "name", "x um", "y um", "row um2", "cells um2", "density"],
                    [[row[0], row[1], f"{row[2]:.1f}-{row[4]:.1f}", f"{row[3]:.1f}-{row[5]:.1f}", f"{row[6]:,.1f}",
                      f"{row[7]:,.1f}", f"{row[10]:.3f}"] for row in density_rows],
                    ["<", "<", "<", "<", ">", ">", ">"])
    report.append("")
    if failures:
        report += ["Failures", "--------", ""] + [f"FAIL {failure}" for failure in failures]
    else:
        report.append("Every component is counted once, the classes add up to the cells' area, the core balances and the")
        report.append("hold causes cover the hold class.")
    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    say(f"report in {os.path.join(out, 'report.txt')}")


if __name__ == "__main__":
    main()
