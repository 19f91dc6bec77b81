#!/usr/bin/env python3
"""Scan shift simulation of a gate netlist"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

CHAINS = 17
CORE_CHAINS = 16


def parse_netlist(path):
    text = open(path).read()
    instance_re = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin_re = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    instances = {}
    for match in instance_re.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name] = (cell, dict(pin_re.findall(body)))
    return instances


def trace_chains(instances):
    drivers = {}
    scan_flops = 0
    for name, (cell, pins) in instances.items():
        if cell.startswith("SDF"):
            scan_flops += 1
        for pin in ("Y", "QN", "Q", "GCLK"):
            if pins.get(pin):
                drivers[pins[pin]] = (name, cell, pins)

    chains = []
    for index in range(CHAINS):
        net = f"scan_out[{index}]"
        flops = []
        inverted = False
        error = None
        for _ in range(200000):
            if net == f"scan_in[{index}]":
                break
            if net not in drivers:
                error = f"net {net} has no driver"
                break
            name, cell, pins = drivers[net]
            if cell.startswith(("BUF", "HB")):
                net = pins["A"]
            elif cell.startswith(("INV", "CKINV")):
                inverted = not inverted
                net = pins["A"]
            elif cell.startswith("SDF"):
                flops.append(name)
                inverted = not inverted
                net = pins["SI"]
            else:
                error = f"path passes through {cell} {name}"
                break
        else:
            error = "no end found"
        chains.append({"length": len(flops), "inverted": inverted, "error": error, "flops": flops})
    return chains, scan_flops


def flow_lengths(log_path):
    lengths = {}
    if log_path and os.path.exists(log_path):
        for line in open(log_path):
            match = re.match(r"scan_stitch: chain (\d+) has (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def write_bench(work, cycles):
    ports_in = [
        ("rst_n", 1, "1'b1"), ("apb_presetn", 1, "1'b1"), ("apb_psel", 1, "1'b0"), ("apb_penable", 1, "1'b0"),
        ("apb_pwrite", 1, "1'b0"), ("apb_paddr", 12, "'0"), ("apb_pwdata", 32, "'0"),
        ("axi_arready", 1, "1'b0"), ("axi_rvalid", 1, "1'b0"), ("axi_rid", 5, "'0"), ("axi_rdata", 256, "'0"),
        ("axi_rresp", 2, "'0"), ("axi_rlast", 1, "1'b0"), ("out_ready", 1, "1'b0"), ("ref_in", 512, "'0"),
        ("scan_en", 1, "1'b1"), ("scan_mode", 1, "1'b1"),
    ]
    ports_out = [
        ("apb_prdata", 32), ("apb_pready", 1), ("apb_pslverr", 1), ("axi_arvalid", 1), ("axi_arid", 5),
        ("axi_araddr", 40), ("axi_arlen", 8), ("axi_arsize", 3), ("axi_arburst", 2), ("axi_rready", 1),
        ("out_valid", 1), ("out_data", 64), ("ref_out", 512),
    ]
    lines = ["// Scan shift bench", "", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  logic clk = 0;")
    lines.append("  logic apb_pclk = 0;")
    lines.append("  logic [16:0] scan_in = '0;")
    lines.append("  wire [16:0] scan_out;")
    for name, width, value in ports_in:
        lines.append(f"  wire [{width - 1}:0] {name} = {value};")
    for name, width in ports_out:
        lines.append(f"  wire [{width - 1}:0] {name};")
    lines.append("  logic [16:0] pattern [0:%d];" % (cycles - 1))
    lines.append("  integer handle;")
    lines.append("")
    connections = ["clk", "apb_pclk", "scan_in", "scan_out"] + [p[0] for p in ports_in] + [p[0] for p in ports_out]
    lines.append("  parnaiba_erc dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // Shift with both clocks at 10 ns, in phase")
    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.txt", pattern);')
    lines.append('    handle = $fopen("scan_out.txt", "w");')
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #2;")
    lines.append("      clk = 1;")
    lines.append("      apb_pclk = 1;")
    lines.append("      #3;")
    lines.append('      $fdisplay(handle, "%b", scan_out);')
    lines.append("      clk = 0;")
    lines.append("      apb_pclk = 0;")
    lines.append("      #5;")
    lines.append("      if (cycle % 500 == 0)")
    lines.append('        $display("shifted %0d of %0d cycles", cycle, ' + str(cycles) + ");")
    lines.append("    end")
    lines.append("    $fclose(handle);")
    lines.append('    $display("shift done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("  // Stop a stuck run")
    lines.append("  initial begin")
    lines.append(f"    #({cycles + 100} * 10);")
    lines.append('    $display("watchdog: the shift did not finish");')
    lines.append("    $fatal(1);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(os.path.join(work, "scan_shift_tb.sv"), "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", help="the flow's log with the chain lengths, when there is one")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect-length", action="append", default=[], metavar="CHAIN=LENGTH",
                        help="expected length of a chain, in place of the flow's figure")
    parser.add_argument("--joined-log", help="log of a metal ECO whose flops joined chains, one more flop each")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # Trace the chains
    if not os.path.exists(args.netlist):
        print(f"scan: no netlist at {args.netlist}")
        print("SCAN FAIL")
        return 1
    print(f"scan: tracing chains in {args.netlist}", flush=True)
    instances = parse_netlist(args.netlist)
    chains, scan_flops = trace_chains(instances)
    on_chains = sum(chain["length"] for chain in chains)
    print(f"scan: {len(instances)} instances, {scan_flops} scan flops, {on_chains} on chains", flush=True)

    # Compare with the flow's lengths
    expected = flow_lengths(args.stitch_log)
    if args.joined_log:
        joined = 0
        for line in open(args.joined_log):
            match = re.search(r"joins scan chain (\d+) ", line)
            if match:
                expected[int(match.group(1))] = expected.get(int(match.group(1)), 0) + 1
                joined += 1
        print(f"scan: {joined} flops of the ECO joined chains")
    for item in args.expect_length:
        chain, length = item.split("=")
        expected[int(chain)] = int(length)
    failures = 0
    for index, chain in enumerate(chains):
        if chain["error"]:
            print(f"scan: chain {index} does not trace: {chain['error']}")
            failures += 1
        elif index in expected and expected[index] != chain["length"]:
            print(f"scan: chain {index} traces to {chain['length']} flops, the flow reports {expected[index]}")
            failures += 1
        if chain["length"] == 0:
            print(f"scan: chain {index} has no flops")
            failures += 1
    if expected:
        print(f"scan: lengths checked against {len(expected)} figures of the flow")
    else:
        print("scan: no flow figures for the lengths, the traced lengths are used")

    # Map the low- and super-low-threshold cells onto the kit's models, which exist only for RVT
    # Cells without pins (taps, fill and decaps) are left out, since not all of them have a model.
    netlist_copy = os.path.join(work, "netlist.v")
    pinless = re.compile(r"^\s*[A-Za-z]\w*\s+\S+\s*\(\s*\);\s*$")
    dropped = 0
    with open(args.netlist) as source, open(netlist_copy, "w") as target:
        for line in source:
            if pinless.match(line):
                dropped += 1
                continue
            target.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", line))
    print(f"scan: {dropped} cells without pins left out of the simulation", flush=True)

    # Draw the patterns, twice each chain's length
    rng = random.Random(args.seed)
    longest = max(chain["length"] for chain in chains)
    cycles = 3 * longest + 8
    bits = [[rng.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    with open(os.path.join(work, "pattern.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(bits[index][cycle]) for index in reversed(range(CHAINS))) + "\n")

    # Write the bench and its file list
    write_bench(work, cycles)
    models = sorted(
        os.path.join(args.cell_models, name) for name in os.listdir(args.cell_models)
        if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    # The kit's dff.v repeats the DFFHQN cells of the sequential file, so only empty.v is added to it
    models.append(os.path.join(args.cell_models, "empty.v"))
    with open(os.path.join(work, "files.f"), "w") as handle:
        for path in models + [os.path.abspath(args.sram_model), netlist_copy, os.path.join(work, "scan_shift_tb.sv")]:
            handle.write(path + "\n")

    # Simulate
    output_path = os.path.join(work, "scan_out.txt")
    if os.path.exists(output_path):
        os.remove(output_path)
    simulator = shlex.split(args.simulator)
    if os.path.exists(simulator[0]):
        simulator[0] = os.path.abspath(simulator[0])
    command = ["timeout", str(args.timeout)] + simulator + [
        "--netlist", "--seed", str(args.seed), "scan_shift_tb", os.path.join(work, "files.f")]
    print(f"scan: simulating {cycles} shift cycles", flush=True)
    start = time.time()
    with open(os.path.join(work, "simulation.log"), "w") as log:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("shifted", "shift done", "watchdog")):
                print("scan: " + line.strip(), flush=True)
        status = process.wait()
    print(f"scan: simulation ended with status {status} after {time.time() - start:.0f} s", flush=True)
    if status != 0 or not os.path.exists(output_path):
        print(f"scan: the simulator could not run the netlist, see {work}/simulation.log")
        os.system(f"grep -i -m 5 error {shlex.quote(os.path.join(work, 'simulation.log'))}")
        print("SCAN FAIL")
        return 1

    # Compare each chain's output with its pattern, delayed by its length
    observed = [line.strip() for line in open(output_path)]
    if len(observed) != cycles:
        print(f"scan: {len(observed)} output samples, expected {cycles}")
        failures += 1
    print(f"{'chain':>5} {'clock':>9} {'length':>6} {'inverted':>8}  verdict")
    for index, chain in enumerate(chains):
        length = expected.get(index, chain["length"])
        clock = "apb_pclk" if index >= CORE_CHAINS else "clk"
        samples = [row[CHAINS - 1 - index] if len(row) == CHAINS else "x" for row in observed]
        pattern = bits[index][:2 * length]
        first = samples[length - 1] if length > 0 and len(samples) >= length else "x"
        if length == 0 or first not in "01":
            print(f"{index:>5} {clock:>9} {length:>6} {'?':>8}  FAIL: unknown output after {length} edges")
            failures += 1
            continue
        inversion = int(first) ^ pattern[0]
        wrong = 0
        unknown = 0
        for position, bit in enumerate(pattern):
            sample = samples[position + length - 1] if position + length - 1 < len(samples) else "x"
            if sample not in "01":
                unknown += 1
            elif int(sample) != bit ^ inversion:
                wrong += 1
        if wrong == 0 and unknown == 0:
            print(f"{index:>5} {clock:>9} {length:>6} {'yes' if inversion else 'no':>8}  PASS")
            continue

        # Find the delay at which the pattern does come out, to name the fault
        found = None
        for delay in range(1, len(samples) - len(pattern) + 1):
            window = samples[delay - 1:delay - 1 + len(pattern)]
            for flip in (0, 1):
                if all(s in "01" and int(s) == b ^ flip for s, b in zip(window, pattern)):
                    found = delay
        where = f", the pattern comes out after {found} edges" if found else ""
        print(f"{index:>5} {clock:>9} {length:>6} {'yes' if inversion else 'no':>8}  "
              f"FAIL: {wrong} flipped and {unknown} unknown bits of {len(pattern)}{where}")
        failures += 1

    print(f"scan: {CHAINS} chains, {failures} failures")
    print("SCAN PASS" if failures == 0 else "SCAN FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
