#!/usr/bin/env python3
"""Reset after scan on a gate netlist"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent
sys.path.insert(0, str(SCRIPTS))
sys.path.insert(0, str(ROOT / "model"))
from scan_shift_sim import CORE_CHAINS, parse_netlist, trace_chains  # noqa: E402
import erc_model as erc  # noqa: E402

BENCH = ROOT / "tb" / "reset_after_scan_tb.sv"
FABRIC = ROOT / "tb" / "axi_read_fabric.sv"
CASES = ("reference", "no_reset", "core_reset_only", "apb_reset_only", "reset_in_scan_mode", "both_resets")
PROBE_NAME = re.compile(r"^\\u_tile_cache\.(held_word|last_read_valid|out_window|out_valid)(?:\[(\d+)\])?\$")
# BUSY, PENDING and the error bits clear, DONE set and PASS_COUNT 1
DONE_STATUS = 0x0001_0004


def say(text):
    print(f"reset_after_scan: {text}", flush=True)


def net_reference(net):
    if net.startswith("\\"):
        return f"dut.{net} "
    return f"dut.{net}"


def find_probes(instances):
    probes = {}
    for name, (cell, pins) in instances.items():
        match = PROBE_NAME.match(name)
        if not match:
            continue
        if pins.get("Q"):
            value = net_reference(pins["Q"])
        elif pins.get("QN"):
            value = "~" + net_reference(pins["QN"])
        else:
            continue
        index = int(match.group(2)) if match.group(2) is not None else 0
        probes.setdefault(match.group(1), {})[index] = value
    return probes


def probe_group(lines, flag, width_name, signal, bits, width=None):
    present = bool(bits)
    size = width if width else (max(bits) + 1 if bits else 1)
    lines.append(f"localparam bit {flag} = {int(present)};")
    if width_name:
        lines.append(f"localparam int {width_name} = {size};")
    lines.append(f"wire [{size - 1}:0] {signal};")
    if not present:
        lines.append(f"assign {signal} = '0;")
    for index in sorted(bits):
        lines.append(f"assign {signal}[{index}] = {bits[index]};")
    return present


def write_probes(path, probes, netlist):
    lines = [f"// Tile cache probes of {os.path.basename(netlist)}", ""]
    probe_group(lines, "HAVE_HELD", "HELD_BITS", "held_word", probes.get("held_word", {}))
    lines.append("")
    probe_group(lines, "HAVE_VALID", "VALID_BITS", "last_read_valid", probes.get("last_read_valid", {}))
    lines.append("")
    window = probes.get("out_window", {})
    valid = probes.get("out_valid", {})
    if len(window) != 160 or not valid:
        window, valid = {}, {}
    have_window = probe_group(lines, "HAVE_WINDOW", None, "window_data", window, width=160)
    lines.append("wire window_valid;")
    lines.append(f"assign window_valid = {valid[0] if valid else chr(39) + '0'};")
    Path(path).write_text("\n".join(lines) + "\n")
    return have_window


def copy_netlist(source, target):
    # Map the low- and super-low-threshold cells onto the kit's models, which exist only for RVT, and leave out
    # the cells without pins, not all of which have a model
    pinless = re.compile(r"^\s*[A-Za-z]\w*\s+\S+\s*\(\s*\);\s*$")
    dropped = 0
    with open(source) as netlist, open(target, "w") as copy:
        for line in netlist:
            if pinless.match(line):
                dropped += 1
                continue
            copy.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", line))
    return dropped


def parse_results(log_path):
    results = {}
    for line in open(log_path, errors="replace"):
        if line.startswith("result:"):
            fields = dict(item.split("=", 1) for item in line.split()[1:] if "=" in item)
            results[fields["case"]] = fields
    return results


def as_int(fields, key):
    try:
        return int(fields.get(key, "-1"))
    except ValueError:
        return -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--ram-model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frame", default="luma", choices=sorted(erc.FRAMES))
    parser.add_argument("--face", type=int, default=1)
    parser.add_argument("--col0", type=int, default=40)
    parser.add_argument("--row0", type=int, default=40)
    parser.add_argument("--cols", type=int, default=1)
    parser.add_argument("--rows", type=int, default=1)
    parser.add_argument("--reset-ns", type=float, default=40.0, help="length of each reset pulse")
    parser.add_argument("--skip-reset", action="store_true", help="leave out the reset of the both_resets case")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    work = Path(args.work).resolve()
    log_path = work / "simulation.log"
    if log_path.exists():
        log_path.unlink()

    # Trace the chains
    if not os.path.exists(args.netlist):
        say(f"no netlist at {args.netlist}")
        print("RESET AFTER SCAN FAIL")
        return 1
    say(f"tracing chains in {args.netlist}")
    instances = parse_netlist(args.netlist)
    chains, scan_flops = trace_chains(instances)
    broken = [index for index, chain in enumerate(chains) if chain["error"] or chain["length"] == 0]
    for index in broken:
        say(f"chain {index} does not trace: {chains[index]['error'] or 'no flops'}")
    if broken:
        print("RESET AFTER SCAN FAIL")
        return 1
    core_chain = max(chain["length"] for chain in chains[:CORE_CHAINS])
    apb_chain = max(chain["length"] for chain in chains[CORE_CHAINS:])
    say(f"{len(instances)} instances, {scan_flops} scan flops; longest chain {core_chain} flops on clk, "
        f"{apb_chain} on apb_pclk")

    # Check that the SRAM model defines the netlist's macros
    if not os.path.exists(args.ram_model):
        say(f"no SRAM model at {args.ram_model}")
        print("RESET AFTER SCAN FAIL")
        return 1
    macros = sorted({cell for cell, _ in instances.values() if cell.startswith("fakeram")})
    defined = set(re.findall(r"^\s*module\s+(\w+)", Path(args.ram_model).read_text(), re.M))
    missing = [macro for macro in macros if macro not in defined]
    if missing:
        say(f"the netlist uses {', '.join(missing)}, which {args.ram_model} does not define")
        print("RESET AFTER SCAN FAIL")
        return 1
    say(f"SRAM macros {', '.join(macros) or 'none'} from {args.ram_model}")

    # Find the tile cache's flops
    probes = find_probes(instances)
    for group in ("held_word", "last_read_valid", "out_window", "out_valid"):
        say(f"probe {group}: {len(probes.get(group, {}))} flops")
    have_window = write_probes(work / "reset_after_scan_probes.svh", probes, args.netlist)
    netlist_copy = work / "netlist.v"
    dropped = copy_netlist(args.netlist, netlist_copy)
    say(f"{dropped} cells without pins left out of the simulation")

    # Write the pass and the model's beats
    pass_ = erc.frame_pass(args.frame, args.face, args.col0, args.row0, args.cols, args.rows)
    problem = pass_.check()
    if problem:
        say(f"the pass would be refused ({problem})")
        print("RESET AFTER SCAN FAIL")
        return 1
    beats = erc.pass_beats(pass_)
    with open(work / "pass.hex", "w") as handle:
        for value in pass_.registers():
            handle.write(f"{value:016x}\n")
        handle.write(f"{beats.size:016x}\n")
        for value in beats:
            handle.write(f"{int(value):016x}\n")
    say(f"pass: {args.frame} face {args.face}, tile columns {args.col0} to {args.col0 + args.cols - 1}, "
        f"tile rows {args.row0} to {args.row0 + args.rows - 1}, {beats.size} beats")

    # Write the file list
    models = sorted(
        os.path.join(args.cell_models, name) for name in os.listdir(args.cell_models)
        if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    # The kit's dff.v repeats the DFFHQN cells of the sequential file, so only empty.v is added to it
    models.append(os.path.join(args.cell_models, "empty.v"))
    with open(work / "files.f", "w") as handle:
        handle.write(f"+incdir+{work}\n")
        for path in models + [os.path.abspath(args.ram_model), str(netlist_copy), str(FABRIC), str(BENCH)]:
            handle.write(path + "\n")

    # Simulate
    simulator = shlex.split(args.simulator)
    if os.path.exists(simulator[0]):
        simulator[0] = os.path.abspath(simulator[0])
    command = ["timeout", str(args.timeout)] + simulator + [
        "--netlist", "--seed", str(args.seed), "reset_after_scan_tb", str(work / "files.f"),
        f"+pass={work / 'pass.hex'}", f"+core_chain={core_chain}", f"+apb_chain={apb_chain}",
        f"+seed={args.seed}", f"+reset_ns={args.reset_ns}"]
    if args.skip_reset:
        command.append("+skip_reset")
    say("simulating the reference run, the shifts and the passes after them")
    start = time.time()
    complete = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("step:"):
                say(line[5:].strip())
            elif line.startswith("ERROR"):
                say(line.strip())
            if line.startswith("step: run complete"):
                complete = True
        status = process.wait()
    say(f"simulation ended with status {status} after {time.time() - start:.0f} s")
    if status != 0 or not complete:
        say(f"the simulator did not complete the run, see {log_path}")
        os.system(f"grep -i -m 5 error {shlex.quote(str(log_path))}")
        print("RESET AFTER SCAN FAIL")
        return 1

    # Tabulate the cases
    results = parse_results(log_path)
    missing = [name for name in CASES if name not in results]
    if missing:
        say(f"no result for {', '.join(missing)}")
        print("RESET AFTER SCAN FAIL")
        return 1
    header = (f"{'case':<18} {'against':>9} {'beats':>6} {'compared':>8} {'mismatches':>10} {'unknowns':>8} "
              f"{'extra':>5} {'hang':>4} {'windows':>7} {'differ':>6} {'APB err':>7} {'AXI err':>7} {'STATUS':>8}")
    print(header)
    for name in CASES:
        fields = results[name]
        print(f"{name:<18} {'model' if name == 'reference' else 'reference':>9} {fields['beats']:>6} "
              f"{fields['compared']:>8} {fields['mismatches']:>10} {fields['unknowns']:>8} {fields['extra']:>5} "
              f"{fields['hang']:>4} {fields['windows']:>7} {fields['window_mismatches']:>6} "
              f"{as_int(fields, 'apb_errors') + as_int(fields, 'apb_stalls'):>7} {fields['fabric_errors']:>7} "
              f"{fields['status']:>8}")

    # Judge the reference run against the model and the run after both resets against the reference
    failures = 0
    for name, against in (("reference", "the model"), ("both_resets", "the reference")):
        fields = results[name]
        faults = []
        if as_int(fields, "compared") != as_int(fields, "expected"):
            faults.append(f"{fields['compared']} of {fields['expected']} beats arrived")
        for key, what in (("mismatches", "beats differ"), ("unknowns", "beats unknown"), ("extra", "extra beats"),
                          ("window_mismatches", "filter-input windows differ"),
                          ("window_unknowns", "windows unknown"), ("valid_unknown", "cycles of unknown out_valid"),
                          ("apb_errors", "APB errors"), ("apb_stalls", "APB stalls"),
                          ("fabric_errors", "AXI request errors")):
            if as_int(fields, key) != 0:
                faults.append(f"{fields[key]} {what}")
        if fields["hang"] != "no":
            faults.append("time-out")
        if fields["status"] != f"{DONE_STATUS:08x}":
            faults.append(f"STATUS {fields['status']}, expected {DONE_STATUS:08x}")
        if name == "reference" and have_window and as_int(fields, "windows") <= 0:
            faults.append("no filter-input window seen")
        if faults:
            say(f"FAIL {name} differs from {against}: {', '.join(faults)}")
            failures += 1
        else:
            say(f"{name} equals {against}, beat for beat")

    # Describe the other ways out of scan
    windows = results["reference"]["windows"]
    for name in ("no_reset", "core_reset_only", "apb_reset_only", "reset_in_scan_mode"):
        fields = results[name]
        say(f"{name}: {fields['beats']} beats, {fields['mismatches']} of {fields['compared']} compared differ, "
            f"{fields['unknowns']} unknown, {fields['extra']} extra, time-out {fields['hang']}; "
            f"{fields['windows']} filter-input windows, {fields['window_mismatches']} differing from or missing "
            f"against the reference's {windows}; {fields['fabric_errors']} AXI request errors; STATUS {fields['status']}")

    print("RESET AFTER SCAN PASS" if failures == 0 else "RESET AFTER SCAN FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
