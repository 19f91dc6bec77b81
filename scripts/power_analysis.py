#!/usr/bin/env python3
"""Power of a sign-off run by class, unit, SRAM bank and clock gate."""

import argparse
import collections
import csv
import glob
import json
import os
import re
import sys
import tomllib

SRAM = re.compile(r"^fakeram")
RAM_MASTER = "fakeram_256x128"
RAM_COUNT = 8
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkinv)")
UNIT = re.compile(r"^(u_[a-z_]+?)(?:\.|_\d+$|$)")


def fail(message):
    print(f"power_analysis: ERROR {message}")
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no power table {path}")
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            fail(f"{path}: columns {reader.fieldnames}, expected {expected}")
        for row in reader:
            try:
                values = [float(row[key]) for key in expected[2:]]
            except (TypeError, ValueError):
                fail(f"{path}: unparsed row {row}")
            rows.append((row["instance"], row["cell"], *values))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_activity(path):
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path}: unparsed line {line[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} has no activity")
    return activity


def read_netlist(path):
    """Instances with their master and pin connections, and the drivers and loads of each net."""
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    text = open(path).read()
    start = text.find(";", text.find("module "))
    body = text[start + 1:text.rfind("endmodule")]
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    cells = {}
    for match in instance.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\").replace("\\", "")
        cells[name] = (master, {p: (n or "").strip().lstrip("\\") for p, n in pin.findall(pins)})
    if len(cells) < 1000:
        fail(f"{path}: only {len(cells)} instances read")
    return cells


# Clock pin energy of each register master
# An estimate: the mean of the rise and fall internal energy at CLK, at an input transition of 20 ps and no load.
def liberty_clock_energy(lib_dir, masters):
    energy = {}
    files = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_SEQ_*_SS_nldm_*.lib")))
    if not files:
        fail(f"no sequential Liberty in {lib_dir}")
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"cell \((\w+)\) \{", text):
            master = match.group(1)
            if master not in masters:
                continue
            end = text.find("\n  cell (", match.end())
            cell = text[match.end():end if end > 0 else len(text)]
            clock = re.search(r"pin \(CLK\) \{(.*?)\n    \}", cell, re.S)
            if not clock:
                fail(f"{path}: {master} has no CLK pin")
            values = []
            for power in re.finditer(r"internal_power \(\) \{(.*?)\n      \}", clock.group(1), re.S):
                for kind in ("rise_power", "fall_power"):
                    table = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);(.*?)values \((.*?)\);",
                                      power.group(1), re.S)
                    if not table:
                        continue
                    index = [float(v) for v in table.group(1).split(",")]
                    rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", table.group(3))]
                    column = min(range(len(index)), key=lambda i: abs(index[i] - 20.0))
                    # One row when the table has only index_1, else the row of the lightest load
                    values.append(rows[0][column] if len(rows) == 1 else rows[column][0])
            if not values:
                fail(f"{path}: no CLK internal power for {master}")
            # Liberty energy in fJ (pW / GHz in this kit's units: femtojoules per transition)
            energy[master] = sum(values) / len(values) * 1e-15
    missing = sorted(set(masters) - set(energy))
    if missing:
        fail(f"no Liberty clock pin energy for {', '.join(missing)}")
    return energy


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


def attribute_units(cells):
    """Unit of each cell: its own name, or the unit of the first named cell its output reaches."""
    loads = collections.defaultdict(list)
    outputs = {}
    for name, (master, pins) in cells.items():
        for pin_name, net in pins.items():
            if not net:
                continue
            if pin_name in ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"):
                outputs.setdefault(name, []).append(net)
            else:
                loads[net].append(name)
    units = {}
    for name in cells:
        if CLOCK_TREE.match(name):
            units[name] = "clock tree"
        elif name.startswith("spare_"):
            units[name] = "spare cells"
        else:
            units[name] = unit_of(name)
    sys.setrecursionlimit(100000)
    visiting = set()

    def follow(name):
        if units.get(name):
            return units[name]
        if name in visiting:
            return None
        visiting.add(name)
        found = None
        for net in outputs.get(name, []):
            for load in loads.get(net, []):
                found = follow(load)
                if found:
                    break
            if found:
                break
        visiting.discard(name)
        if found is None:
            found = "ports"
        units[name] = found
        return found

    for name in list(cells):
        follow(name)
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--run", required=True, help="sign-off output folder with power/ and activity/")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--banks", required=True, help="bank table of the bank activity monitor")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--limits", required=True, help="sign-off limits, for the SRAM fixed term and the period")
    parser.add_argument("--ram-master", default=RAM_MASTER, help="the tile cache's SRAM")
    parser.add_argument("--ram-count", type=int, default=RAM_COUNT, help="the tile cache's SRAMs")
    args = parser.parse_args()

    # Fixed SRAM term, core period and the run's own figures
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        args.macro_mw = limits["power"]["macro_mw"][args.ram_master]
        args.period_ns = next(clock["period_ns"] for clock in limits["timing"]["clock"]
                              if "core_clk" in clock["name"] and "func" in clock["modes"])
    except (KeyError, StopIteration):
        fail(f"{args.limits} gives no SRAM fixed term or core period")
    report_path = os.path.join(args.run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no sign-off report {report_path}")
    figures = json.load(open(report_path)).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report_path} gives no power_mw")

    # Throughput of the workload run beside the bank table, which must be the sign-off's when it ran the bench
    workload_log = os.path.join(os.path.dirname(args.banks), "logs", "test_workload-seed_1.log")
    if not os.path.isfile(workload_log):
        fail(f"no workload log {workload_log}")
    found = re.findall(r"^FIGURE samples_per_cycle (\S+)$", open(workload_log).read(), re.M)
    if len(found) != 1:
        fail(f"{workload_log} gives {len(found)} samples_per_cycle figures")
    args.samples_per_cycle = float(found[0])
    if "bench_samples_per_cycle" in figures and abs(figures["bench_samples_per_cycle"] - args.samples_per_cycle) > 1e-4:
        fail(f"the sign-off ran {figures['bench_samples_per_cycle']} samples per cycle, the workload run {args.samples_per_cycle}")

    rows = read_table(os.path.join(args.run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    cells = read_netlist(args.netlist)
    clock_rate = 2.0 / (args.period_ns * 1e-9)

    # Power by class
    # The sign-off adds the SRAMs' fixed term to the table's sum, and the two must give the reported power.
    classes = collections.OrderedDict((key, [0.0, 0.0, 0.0]) for key in
                                      ("macro", "clock network", "sequential", "combinational"))
    counts = collections.Counter()
    srams = []
    table_total = 0.0
    for name, master, internal, switching, leakage, total in rows:
        table_total += total
        if PHYSICAL_ONLY.match(master):
            continue
        if SRAM.match(master):
            key = "macro"
            srams.append((name, internal, switching, leakage))
        elif CLOCK_GATE.match(master) or CLOCK_TREE.match(name):
            key = "clock network"
        elif SEQUENTIAL.match(master):
            key = "sequential"
        else:
            key = "combinational"
        counts[key] += 1
        for i, value in enumerate((internal, switching, leakage)):
            classes[key][i] += value
    if not srams:
        fail("no SRAM in the power table")
    fixed = args.macro_mw * len(srams)
    total_mw = table_total * 1e3 + fixed
    if abs(total_mw - figures["power_mw"]) > 0.01:
        fail(f"the table gives {total_mw:.3f} mW, the sign-off reported {figures['power_mw']:.3f} mW")
    print(f"power_analysis: total {total_mw:.2f} mW (table {table_total * 1e3:.2f} mW + SRAM fixed term {fixed:.2f} mW)")
    per_sample = total_mw / (1e3 / args.period_ns * 1e-3 * args.samples_per_cycle)
    print(f"power_analysis: energy per output sample {per_sample:.1f} pJ at {args.samples_per_cycle} samples per cycle")
    print()
    print("Power by class, mW")
    print(f"  {'class':24s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
    print(f"  {'SRAM fixed term':24s} {len(srams):7d} {'':>9s} {'':>9s} {'':>9s} {fixed:9.2f}")
    for key, (internal, switching, leakage) in classes.items():
        print(f"  {key:24s} {counts[key]:7d} {internal * 1e3:9.2f} {switching * 1e3:9.2f} {leakage * 1e3:9.2f}"
              f" {(internal + switching + leakage) * 1e3:9.2f}")

    # SRAMs: the clock pin's internal power apart from the other pins'
    print()
    print("SRAMs, mW each: fixed term, clock pin, other pins' internal power, switching, leakage; clock edges per cycle")
    clock_sum = 0.0
    pins_sum = 0.0
    for name, internal, switching, leakage in sorted(srams, key=lambda row: int(re.search(r"bank(\d+)", row[0]).group(1))):
        key = f"{name}.clk"
        if key not in activity:
            fail(f"no activity for {key}")
        toggles = activity[key][0]
        clock_w = toggles * 1.345e-12
        if clock_w > internal * 1.0001:
            fail(f"{name}: clock pin estimate {clock_w * 1e3:.3f} mW over its internal power {internal * 1e3:.3f} mW")
        clock_sum += clock_w
        pins_sum += internal - clock_w
        print(f"  {name:26s} {args.macro_mw:6.2f} {clock_w * 1e3:7.3f} {(internal - clock_w) * 1e3:7.4f}"
              f" {switching * 1e3:7.4f} {leakage * 1e3:7.4f}   {toggles / clock_rate:6.4f}")
    print(f"  sum: fixed {fixed:.2f}, clock pins {clock_sum * 1e3:.2f}, other pins {pins_sum * 1e3:.2f},"
          f" switching {sum(r[2] for r in srams) * 1e3:.2f}, leakage {sum(r[3] for r in srams) * 1e3:.2f}")

    # Banks on the workload, from the bank activity monitor
    print()
    print("Banks on the workload: cycles with a read, a write, neither, a read of the bank's previous read address")
    print("with no write between, and the edges at the macro's clock pin")
    if not os.path.isfile(args.banks):
        fail(f"no bank table {args.banks}")
    with open(args.banks) as handle:
        banks = list(csv.DictReader(handle, delimiter="\t"))
    if len(banks) != args.ram_count:
        fail(f"{args.banks}: {len(banks)} banks, expected {args.ram_count}")
    totals = collections.Counter()
    print(f"  {'bank':>4s} {'cycles':>8s} {'read':>7s} {'write':>7s} {'idle':>7s} {'repeat':>7s} {'edges':>7s}"
          f" {'access %':>8s} {'repeat % of reads':>17s}")
    for bank in banks:
        values = {key: int(bank[key]) for key in ("cycles", "read", "write", "idle", "repeat_read",
                                                  "clock_rising_edges")}
        if values["read"] + values["write"] + values["idle"] != values["cycles"]:
            fail(f"bank {bank['bank']}: read, write and idle do not add up to the cycles")
        totals.update(values)
        print(f"  {bank['bank']:>4s} {values['cycles']:8d} {values['read']:7d} {values['write']:7d} {values['idle']:7d}"
              f" {values['repeat_read']:7d} {values['clock_rising_edges']:7d}"
              f" {100.0 * (values['read'] + values['write']) / values['cycles']:8.1f}"
              f" {100.0 * values['repeat_read'] / max(values['read'], 1):17.1f}")
    # The power run's edges at each macro's clock pin must be the bench's
    for bank in banks:
        name = f"u_tile_cache.u_bank{bank['bank']}.u_ram"
        annotated = activity[f"{name}.clk"][0] / clock_rate
        counted = int(bank["clock_rising_edges"]) / int(bank["cycles"])
        if abs(annotated - counted) > 0.02 * max(counted, 0.01):
            fail(f"{name}: the power run clocks it in {100 * annotated:.2f}% of the cycles, the bench in {100 * counted:.2f}%")
    print("  the power run's clock edges at every macro agree with the bench's count within 2%")
    access = (totals["read"] + totals["write"]) / totals["cycles"]
    fresh = (totals["read"] - totals["repeat_read"] + totals["write"]) / totals["cycles"]
    edges = totals["clock_rising_edges"] / totals["cycles"]
    print(f"  all banks: access in {100 * access:.1f}% of bank cycles, {100 * fresh:.1f}% without repeated reads;"
          f" clock edges in {100 * edges:.1f}% of bank cycles")
    per_edge = clock_sum / (sum(activity[f'{name}.clk'][0] for name, *_ in srams) / 2.0)
    print(f"  SRAM clock pin power if clocked only on accesses: {clock_sum * 1e3 * access / edges:.2f} mW;"
          f" only on accesses that are not repeated reads: {clock_sum * 1e3 * fresh / edges:.2f} mW"
          f" (now {clock_sum * 1e3:.2f} mW, {per_edge * 1e12:.2f} pJ a cycle)")

    # Units
    units = attribute_units(cells)
    by_unit = collections.defaultdict(lambda: collections.Counter())
    unknown = 0
    for name, master, internal, switching, leakage, total in rows:
        if PHYSICAL_ONLY.match(master):
            continue
        unit = units.get(name)
        if unit is None:
            unknown += 1
            unit = "not in the netlist"
        if SRAM.match(master):
            key = "macro"
        elif CLOCK_GATE.match(master) or CLOCK_TREE.match(name):
            key = "clock network"
        elif SEQUENTIAL.match(master):
            key = "sequential"
        else:
            key = "combinational"
        by_unit[unit][key] += total
    if unknown:
        fail(f"{unknown} powered instances are not in the netlist {args.netlist}")
    print()
    print("Power by unit, mW (gates by the first register or SRAM that their output reaches; SRAM fixed term left out)")
    print(f"  {'unit':24s} {'macro':>8s} {'clock':>8s} {'seq':>8s} {'comb':>8s} {'total':>8s}")
    for unit, values in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        print(f"  {unit:24s} {values['macro'] * 1e3:8.3f} {values['clock network'] * 1e3:8.3f}"
              f" {values['sequential'] * 1e3:8.3f} {values['combinational'] * 1e3:8.3f}"
              f" {sum(values.values()) * 1e3:8.3f}")

    # Clock gates: share of cycles open, by unit, from the enable's share of time high
    print()
    print("Clock gates: share of cycles open on the workload, by unit (enable high), and the registers they clock")
    flop_clock = {}
    for name, (master, pins) in cells.items():
        if SEQUENTIAL.match(master) and "CLK" in pins:
            flop_clock[name] = pins["CLK"]
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin_name in ("Y", "GCLK"):
            if pins.get(pin_name):
                drivers[pins[pin_name]] = name

    # The clock gate that a clock net comes from, through the tree's buffers and inverters, or None for the root
    source_gate = {}

    def gate_of(net):
        seen = 0
        start = net
        while net in drivers and seen < 64:
            if net in source_gate:
                break
            driver = drivers[net]
            master, pins = cells[driver]
            if CLOCK_GATE.match(master):
                source_gate[start] = driver
                return driver
            if not re.match(r"^(BUF|INV|CKINV|HB)", master) or not pins.get("A"):
                fail(f"clock net {start} is driven through {driver} ({master}), neither a buffer nor a clock gate")
            net = pins["A"]
            seen += 1
        source_gate[start] = source_gate.get(net)
        return source_gate[start]

    gated_loads = collections.Counter()
    ungated = collections.Counter()
    for name, net in flop_clock.items():
        gate = gate_of(net)
        if gate:
            gated_loads[gate] += 1
        else:
            ungated[units.get(name) or "ports"] += 1
    gates = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        if not CLOCK_GATE.match(master):
            continue
        key = f"{name}.ENA"
        if key not in activity:
            fail(f"no activity for {key}")
        gates[units.get(name) or "ports"].append((activity[key][1], gated_loads.get(name, 0)))
    print(f"  {'unit':24s} {'gates':>5s} {'registers':>9s} {'open, mean':>10s} {'weighted':>9s} {'min':>6s} {'max':>6s}")
    for unit, values in sorted(gates.items()):
        registers = sum(v[1] for v in values)
        weighted = f"{100 * sum(v[0] * v[1] for v in values) / registers:8.1f}%" if registers else f"{'-':>9s}"
        print(f"  {unit:24s} {len(values):5d} {registers:9d} {100 * sum(v[0] for v in values) / len(values):9.1f}%"
              f" {weighted} {100 * min(v[0] for v in values):5.1f}% {100 * max(v[0] for v in values):5.1f}%")
    print("  registers clocked every cycle (not behind a gate), by unit: "
          + ", ".join(f"{unit} {count}" for unit, count in sorted(ungated.items(), key=lambda item: -item[1])))

    # Clock tree's own power
    masters = {cells[name][0] for name in flop_clock}
    energy = liberty_clock_energy(args.lib_dir, masters)
    free_power = collections.Counter()
    for name, net in flop_clock.items():
        if gate_of(net) is None:
            free_power[units.get(name) or "ports"] += activity[f"{name}.CLK"][0] * energy[cells[name][0]]
    print("  clock pin power of those registers (estimate), mW: "
          + ", ".join(f"{unit} {value * 1e3:.3f}" for unit, value in sorted(free_power.items(), key=lambda item: -item[1]))
          + f"; all {sum(free_power.values()) * 1e3:.3f}")
    pin_power = 0.0
    for name, net in flop_clock.items():
        key = f"{name}.CLK"
        if key not in activity:
            fail(f"no activity for {key}")
        pin_power += activity[key][0] * energy[cells[name][0]]
    buffers = sum(total for name, master, *_, total in rows if CLOCK_TREE.match(name))
    icgs = sum(total for name, master, *_, total in rows if CLOCK_GATE.match(master))
    print()
    print("Clock tree, mW: buffers and inverters {:.2f}, clock gates {:.2f}, register clock pins (estimate) {:.2f},"
          " SRAM clock pins {:.2f}; without the SRAM pins {:.2f}".format(
              buffers * 1e3, icgs * 1e3, pin_power * 1e3, clock_sum * 1e3, (buffers + icgs + pin_power) * 1e3))
    print("power_analysis: done")


if __name__ == "__main__":
    main()
