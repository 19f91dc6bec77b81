#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import os
import re
import sys
from collections import defaultdict

RAM_MASTER = "fakeram_256x128"
RAM_COUNT = 8
UTILIZATION_TOLERANCE = 0.08
ASPECT_TOLERANCE = 0.01
SLVT_LIMIT = 0.28
EDGE_OF_PORT = [
    ("ref_in*", "west"),
    ("ref_out*", "east"),
    ("axi_*", "north"),
    ("*", "south"),
]


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, text):
        print(("pass " if passed else "FAIL ") + text, flush=True)
        if not passed:
            self.misses += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def plain(name):
    return name.replace("\\", "")


def read_lef_macro(path, macro):
    """Size and signal pin centres of one macro in a LEF."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"MACRO %s\b(.*?)END %s" % (macro, macro), text, re.S).group(1)
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins = []
    names = []
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
        if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
            continue
        rect = re.search(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2))
        x1, y1, x2, y2 = map(float, rect.groups())
        pins.append(((x1 + x2) / 2, (y1 + y2) / 2))
        names.append(pin.group(1))
    return width, height, pins, names


def read_lef_sizes(paths):
    """Width and height of every macro and site in the LEFs."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            for match in re.finditer(r"(?:MACRO|SITE) (\S+)\s(.*?)END \1\s", handle.read(), re.S):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
                if size:
                    sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--scopes", required=True)
    parser.add_argument("--patch", help="gate patch whose spare flops must stand on chains like any register")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    args = parser.parse_args()
    report = Report()
    settings = read_settings(args.settings)
    print("check_floorplan: reading %s" % args.def_file, flush=True)
    with open(args.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # Components
    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
        else:
            name, master = statement.split()[1:3]
            components[name] = (master, None, None, None)
    unplaced = [name for name, entry in components.items() if entry[1] is None]
    report.check(not unplaced, "every instance is placed (%d unplaced)" % len(unplaced))

    platform = args.platform
    lef_dir = os.path.join(platform, "lef")
    lef_files = [os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                 if name.startswith("asap7sc7p5t_28_") or name == RAM_MASTER + ".lef"]
    sizes = read_lef_sizes(lef_files)

    # Rows and core
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    site_height = sizes["asap7sc7p5t"][1]
    row_boxes = [(int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units, int(y) / units + site_height)
                 for x, y, count, step in rows]
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Frozen outline
    frozen_die = (float(settings["die_width"]), float(settings["die_height"]))
    frozen_core = (margin, margin, margin + float(settings["core_width"]), margin + float(settings["core_height"]))
    report.check(die[:2] == [0.0, 0.0] and abs(die_width - frozen_die[0]) < 0.0005 and abs(die_height - frozen_die[1]) < 0.0005,
                 "die %.3f x %.3f um at (%.3f, %.3f), frozen %.3f x %.3f um at the origin"
                 % (die_width, die_height, die[0], die[1], frozen_die[0], frozen_die[1]))
    row_core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
                max(box[2] for box in row_boxes), max(box[3] for box in row_boxes)) if row_boxes else (0, 0, 0, 0)
    report.check(all(abs(row_core[index] - frozen_core[index]) < 0.0005 for index in range(4)),
                 "rows span the core (%.3f, %.3f) to (%.3f, %.3f), frozen (%.3f, %.3f) to (%.3f, %.3f)"
                 % (row_core + frozen_core))

    # Utilization and outline
    cell_area = 0.0
    macro_area = 0.0
    slvt = 0
    logic_cells = 0
    for name, (master, _, _, _) in components.items():
        width, height = sizes.get(master, (0.0, 0.0))
        area = width * height
        if master == RAM_MASTER:
            macro_area += area
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += area
            logic_cells += 1
            if master.endswith("_SL"):
                slvt += 1
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["target_utilization"])
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 "utilization %.1f%% within %.0f points of the %.0f%% start (cells %.1f um2, SRAMs %.1f um2, core %.1f um2)"
                 % (100 * utilization, 100 * UTILIZATION_TOLERANCE, 100 * target, cell_area, macro_area, core_area))
    aspect = die_width / die_height
    report.check(abs(aspect / float(settings["aspect_ratio"]) - 1) <= ASPECT_TOLERANCE,
                 "die %.3f x %.3f um, aspect %.3f against %s, long side east-west"
                 % (die_width, die_height, aspect, settings["aspect_ratio"]))
    report.check(slvt <= SLVT_LIMIT * logic_cells,
                 "SLVT cells %d of %d (%.1f%%, at most %.0f%%)" % (slvt, logic_cells, 100.0 * slvt / max(logic_cells, 1), 100 * SLVT_LIMIT))

    # Macros, halos and orientation
    ram_width, ram_height, ram_pins, ram_pin_names = read_lef_macro(os.path.join(lef_dir, RAM_MASTER + ".lef"), RAM_MASTER)
    pins_west = sum(x for x, _ in ram_pins) / len(ram_pins) < ram_width / 2
    other_rams = sorted({master for master, x, _, _ in components.values() if master.startswith("fakeram") and master != RAM_MASTER})
    report.check(not other_rams, "no SRAM other than %s is placed (%s are)" % (RAM_MASTER, ", ".join(other_rams) or "none"))
    halo = float(settings["macro_halo"])
    rams = []
    for name, (master, x, y, orient) in components.items():
        if master != RAM_MASTER or x is None:
            continue
        mirrored = orient in ("FN", "S")
        faces_west = pins_west != mirrored
        if orient not in ("N", "FN"):
            report.check(False, "%s stands upright with its read data at the foot of its pin edge (orientation %s)" % (plain(name), orient))
        rams.append((plain(name), x, y, faces_west))
    report.check(len(rams) == RAM_COUNT, "%d SRAMs placed, %d expected" % (len(rams), RAM_COUNT))
    for name, x, y, _ in rams:
        inside = core[0] <= x and core[1] <= y and x + ram_width <= core[2] and y + ram_height <= core[3]
        if not inside:
            report.check(False, "%s lies inside the core" % name)
    keepout = [(x - halo, y - halo, x + ram_width + halo, y + ram_height + halo) for _, x, y, _ in rams]

    def overlaps(box, other):
        return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6

    rows_in_halo = sum(1 for row in row_boxes for box in keepout if overlaps(row, box))
    report.check(rows_in_halo == 0, "no row enters a SRAM or its %.1f um halo (%d do)" % (halo, rows_in_halo))
    cells_in_halo = []
    for name, (master, x, y, _) in components.items():
        if master == RAM_MASTER or x is None or master not in sizes:
            continue
        box = (x, y, x + sizes[master][0], y + sizes[master][1])
        if any(overlaps(box, other) for other in keepout):
            cells_in_halo.append(plain(name))
    report.check(not cells_in_halo, "no cell stands in a SRAM halo (%d do, such as %s)" % (len(cells_in_halo), cells_in_halo[:3]))
    ram_rows = defaultdict(list)
    for ram in rams:
        ram_rows[round(ram[2], 1)].append(ram)
    report.check(len(ram_rows) == 1 and all(len(row) == RAM_COUNT for row in ram_rows.values()),
                 "SRAMs stand in one row of %d (%s)" % (RAM_COUNT, [len(row) for row in ram_rows.values()]))
    for row_y, row in sorted(ram_rows.items()):
        row.sort(key=lambda ram: ram[1])
        for index in range(0, len(row) - 1, 2):
            west, east = row[index], row[index + 1]
            channel = east[1] - (west[1] + ram_width)
            facing = not west[3] and east[3]
            report.check(facing and channel >= 2 * halo,
                         "pair %s and %s face a %.2f um channel at y %.1f" % (west[0], east[0], channel, row_y))
    # Supply straps over the pair channels
    # Each channel's rows join the grid only through the M5 straps that cross them.
    stripes = defaultdict(list)
    for statement in statements(text, "SPECIALNETS"):
        net = statement.split()[1]
        for x in re.findall(r"M5 \d+ \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) \( \1 -?\d+ \)", statement):
            stripes[net].append(int(x) / units)
    for row_y, row in sorted(ram_rows.items()):
        for index in range(0, len(row) - 1, 2):
            left, right = row[index][1] + ram_width + halo, row[index + 1][1] - halo
            counts = {net: sum(1 for x in stripes[net] if left <= x <= right) for net in ("VDD", "VSS")}
            report.check(all(counts.values()),
                         "channel %.2f to %.2f um has M5 straps of VDD (%d) and VSS (%d) over its rows"
                         % (left, right, counts["VDD"], counts["VSS"]))

    # Bands beside the row
    # The filter inputs stand in the south band, facing the read data, and the fill engine in the north band.
    row_y = min(ram_rows) if ram_rows else core[1]
    south = row_y - core[1]
    north = core[3] - (row_y + ram_height)
    report.check(min(south, north) >= 2 * halo and abs(south - north) <= 1.0,
                 "south band %.2f um and north band %.2f um beside the row, within 1 um of each other" % (south, north))
    read_pins = [y for (_, y), pin in zip(ram_pins, ram_pin_names) if pin.startswith("rd_out")]
    report.check(bool(read_pins) and max(read_pins) < ram_height / 2,
                 "read data on the lowest %.1f um of each SRAM's pin edge, facing the south band" % (max(read_pins) if read_pins else 0.0))

    # Pins
    signal_layers = settings["signal_layers"].split("-")
    top_signal = int(signal_layers[1][1:])
    wrong_edge = []
    wrong_layer = []
    supply_pins = defaultdict(set)
    for statement in statements(text, "PINS"):
        name = plain(statement.split()[1])
        layers = re.findall(r"\+ LAYER (M\d+)", statement)
        if "USE POWER" in statement or "USE GROUND" in statement:
            supply_pins[name].update(layers)
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not placed:
            wrong_edge.append(name + " unplaced")
            continue
        x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        expected = next(side for pattern, side in EDGE_OF_PORT if re.fullmatch(pattern.replace("*", ".*"), name))
        if edge != expected:
            wrong_edge.append("%s on %s, not %s" % (name, edge, expected))
        if any(int(layer[1:]) > top_signal for layer in layers):
            wrong_layer.append(name)
    report.check(not wrong_edge, "every signal pin on its edge (%d are not: %s)" % (len(wrong_edge), wrong_edge[:4]))
    report.check(not wrong_layer, "signal pins on %s to %s only (%d are not)" % (signal_layers[0], signal_layers[1], len(wrong_layer)))
    supply_layer = settings["supply_pin_layer"]
    report.check(all(supply_pins.get(net) == {supply_layer} for net in ("VDD", "VSS")),
                 "supply pins VDD and VSS on %s (%s)" % (supply_layer, dict(supply_pins)))

    # Routing layers
    signal_wires = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", "\n".join(statements(text, "NETS"))))
    high = [layer for layer in signal_wires if int(layer[1:]) > top_signal]
    report.check(not high, "signal wiring stays on %s to %s (found %s)" % (signal_layers[0], signal_layers[1], sorted(signal_wires)))
    special_nets = {plain(statement.split()[1]) for statement in statements(text, "SPECIALNETS")}
    report.check(special_nets <= {"VDD", "VSS"}, "only VDD and VSS are special nets (%s)" % sorted(special_nets))

    # Scan chains
    nets = {}
    pin_net = {}
    for statement in statements(text, "NETS"):
        name = plain(statement.split()[1])
        members = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
        nets[name] = members
        for member in members:
            pin_net[member] = name
    synchronizers = []
    module = None
    with open(args.scopes) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("@"):
                module = line[1:]
            elif "/" in line and module in ("bit_sync", "reset_sync"):
                synchronizers.append(line.split("/", 1)[1] + ".")
    master_of = {plain(name): entry[0] for name, entry in components.items()}
    # Spare flops stand on no chain, with their data and scan inputs held by tie cells
    spare_flops = {plain(name) for name, entry in components.items() if entry[0].startswith("SDF") and plain(name).startswith("spare_")}
    if args.patch:
        used = set()
        with open(args.patch) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 4 and fields[0] != "gate" and not line.startswith("#"):
                    module_group, cell = fields[1].rsplit("/", 1)
                    used.add("spare_%s_cell_%s" % (module_group.replace("/", "_"), cell))
        patch_flops = used & spare_flops
        report.check(bool(patch_flops), "the patch uses %d spare flops" % len(patch_flops))
        spare_flops -= patch_flops
    scan_flops = {plain(name) for name, entry in components.items() if entry[0].startswith("SDF")} - spare_flops
    untied = []
    for flop in sorted(spare_flops):
        for pin in ("D", "SI", "SE"):
            members = nets.get(pin_net.get((flop, pin)), [])
            if not any(pin_name == "L" and master_of.get(inst, "").startswith("TIELO") for inst, pin_name in members):
                untied.append("%s/%s" % (flop, pin))
    report.check(not untied, "every spare flop has D, SI and SE on a tie cell (%d spare flops, %d pins are not, such as %s)"
                 % (len(spare_flops), len(untied), untied[:3]))
    plain_flops = [plain(name) for name, entry in components.items() if entry[0].startswith("DFF")]
    stray = [name for name in plain_flops if not any(name.startswith(prefix) for prefix in synchronizers)]
    report.check(not stray, "every flop outside the synchronizers is a scan flop (%d are not, such as %s)" % (len(stray), stray[:3]))

    def clock_port(net):
        for _ in range(64):
            members = nets.get(net, [])
            ports = [pin for inst, pin in members if inst == "PIN"]
            if ports:
                return ports[0]
            drivers = [(inst, pin) for inst, pin in members if pin in ("GCLK", "Y")]
            if not drivers:
                return None
            inst = drivers[0][0]
            net = pin_net.get((inst, "CLK")) or pin_net.get((inst, "A"))
        return None

    def through_buffers(net):
        """Nets that a scan link reaches through the buffers and inverters that repair put on it."""
        reached = [net]
        for current in reached:
            if len(reached) > 64:
                break
            for inst, pin in nets.get(current, []):
                if pin == "A" and master_of.get(inst, "").startswith(("BUF", "INV", "CKINV", "HB")):
                    output = pin_net.get((inst, "Y"))
                    if output and output not in reached:
                        reached.append(output)
        return reached

    core_count = int(settings["core_chain_count"])
    apb_count = int(settings["apb_chain_count"])
    chained = set()
    for chain in range(core_count + apb_count):
        net = pin_net.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        clocks = set()
        ended = False
        while net is not None and length <= len(scan_flops):
            reached = through_buffers(net)
            loads = [inst for each in reached for inst, pin in nets.get(each, []) if pin == "SI" and inst in scan_flops]
            if len(loads) != 1:
                ended = not loads and any(("PIN", "scan_out[%d]" % chain) in nets.get(each, []) for each in reached)
                break
            inst = loads[0]
            if inst in chained:
                break
            chained.add(inst)
            length += 1
            clocks.add(clock_port(pin_net.get((inst, "CLK"))))
            net = pin_net.get((inst, "QN"))
        expected = "clk" if chain < core_count else "apb_pclk"
        report.check(ended and length > 0 and clocks == {expected},
                     "chain %d runs from scan_in to scan_out through %d flops on %s" % (chain, length, sorted(map(str, clocks))))
    missing = scan_flops - chained
    report.check(not missing, "every scan flop is in a chain (%d are not)" % len(missing))
    in_sync = [name for name in chained if any(name.startswith(prefix) for prefix in synchronizers)]
    report.check(not in_sync, "no synchronizer flop is in a chain (%d are)" % len(in_sync))

    print("check_floorplan: %d misses" % report.misses, flush=True)
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
