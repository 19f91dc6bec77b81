#!/usr/bin/env python3
"""Stand-alone hand-off constraints of every mode and corner."""

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import time

DESIGN = "parnaiba_erc"
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "clock_arrival")


class RewriteError(Exception):
    pass


def report(message):
    print(f"handoff_sdc: {message}", flush=True)


def run_session(arguments, mode, corner, sdc_path):
    output = os.path.join(arguments.work, f"insertion_{mode}_{corner}.csv")
    log = os.path.join(arguments.work, f"insertion_{mode}_{corner}.log")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, PLATFORM_DIR=arguments.platform, MODE=mode, CORNER=corner, OUTPUT=output,
                       NETLIST=os.path.join(arguments.handoff, f"{DESIGN}.v"),
                       SPEF_FILE=os.path.join(arguments.handoff, f"{DESIGN}_{corner}.spef"),
                       SDC_FILE=os.path.abspath(sdc_path),
                       REFERENCE_PINS=";".join(f"{clock}={pin}" for clock, pin in
                                               sorted(arguments.references[mode, corner].items())))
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
    return mode, corner, output, log, status, time.time() - start


def read_references(path):
    """Register of each clock that the sign-off's port delays count from, from its effective constraints."""
    pattern = re.compile(r"set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*"
                         r"-reference_pin \[get_pins \{([^}]+)\}\]")
    references = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                clock, pin = match.groups()
                if references.setdefault(clock, pin) != pin:
                    raise RewriteError(f"{path}: {clock} counts from {references[clock]} and from {pin}")
    if not references:
        raise RewriteError(f"{path}: no port delay counts from a reference pin")
    return references


def read_arrivals(path):
    with open(path, newline="") as handle:
        return {row["clock"]: (row["register"], float(row["early"]), float(row["late"]))
                for row in csv.DictReader(handle)}


def insertion_block(corner, arrivals):
    width = max(len(register) for register, _, _ in arrivals.values())
    lines = [
        f"# Clock insertion delay at {corner}",
        "# The port budgets count from each clock's arrival at the register nearest the mean arrival of its",
        "# registers, the one that the sign-off's timing of this mode and corner took, early for -min and late",
        "# for -max. Each delay below is its budget with that arrival added at",
        "# an input and taken off at an output, so that it counts from the clock's edge at the port.",
        "#",
        f"#   {'Clock':10s}{'Register':{width}s}  Early (ps)   Late (ps)",
    ]
    for clock, (register, early, late) in sorted(arrivals.items()):
        lines.append(f"#   {clock:10s}{register:{width}s}  {early:10.3f}  {late:10.3f}")
    lines.append("set_propagated_clock [all_clocks]")
    return lines


def rewrite(sdc_path, mode, corner, arrivals, bounded_outputs=()):
    """The project's constraints with every port delay counted from the clock's edge at the port."""
    with open(sdc_path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise RewriteError(f"{sdc_path} has no title line")

    # Keep the title and say where the file comes from
    source = os.path.relpath(sdc_path)
    written = [
        f"{lines[0]} at {corner}",
        f"# Written by scripts/handoff_sdc.py from {source} and the clock arrival at {corner} in the routed",
        "# layout. Change the source and write the hand-off again rather than editing this file.",
    ]

    # Replace the helper and the delays that count from its arrival
    edges = {}
    helper_read = False
    bounds_written = set()
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{source} line {line_number}"
        if re.fullmatch(r"\s*source\s+\S*/sdc\.tcl\s*", line):
            written.extend(insertion_block(corner, arrivals))
            helper_read = True
            continue
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]\s*", line)
        if match:
            variable, clock = match.groups()
            if not helper_read or clock not in arrivals:
                raise RewriteError(f"{where}: no arrival of {clock} at {corner}")
            edges[variable] = clock
            continue
        match = re.fullmatch(r"(set_(input|output)_delay) \{\*\}\$(\w+) -(min|max) (\S+) (.+)", line)
        if match and match.group(3) in edges:
            command, direction, variable, side, budget, objects = match.groups()
            try:
                budget = float(budget)
            except ValueError:
                raise RewriteError(f"{where}: budget {budget} is no number")
            clock = edges[variable]
            _, early, late = arrivals[clock]
            arrival = late if side == "max" else early
            delay = budget + arrival if direction == "input" else budget - arrival
            written.append(f"{command} -clock {clock} -{side} {delay:.3f} {objects}")
            continue
        # Add the bound of each listed path from a bounded input to an output
        # The sign-off leaves the output delay's arrival out of a bound that ignores clock latency. The output
        # delay above has that arrival taken off, so the bound to that output loses it too.
        match = re.fullmatch(r"set_max_delay (\S+) -ignore_clock_latency -from \[get_ports \{?([^}\]]+)\}?\]\s*", line)
        if match:
            written.append(line)
            bound, ports = float(match.group(1)), match.group(2).split()
            for start, end, clock in bounded_outputs:
                if start in ports:
                    if clock not in arrivals:
                        raise RewriteError(f"{where}: no arrival of {clock} at {corner} for the bound to {end}")
                    written.append(f"# The bound from {start} to {end}, less the arrival of {clock}, which "
                                   f"{end}'s output delay has taken off")
                    written.append(f"set_max_delay {bound - arrivals[clock][2]:.3f} -ignore_clock_latency "
                                   f"-from [get_ports {start}] -to [get_ports {end}]")
                    bounds_written.add((start, end))
            continue
        used = [variable for variable in edges if re.search(rf"\${{?{variable}\b", line)]
        if used or any(word in line for word in HELPER_WORDS):
            raise RewriteError(f"{where}: cannot write without the helper: {line.strip()}")
        if re.match(r"\s*(source|include|read_sdc)\b", line):
            raise RewriteError(f"{where}: reads another file: {line.strip()}")
        written.append(line)
    for start, end, _ in bounded_outputs:
        if (start, end) not in bounds_written:
            raise RewriteError(f"{source}: no bound that ignores clock latency starts at {start} for {end}")
    return written, sorted(set(edges.values()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+", help="the project's constraints, one file per mode, named MODE.sdc")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--work", required=True, help="folder for the timing sessions")
    parser.add_argument("--helper", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "clock_insertion.tcl"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="the kit's platform folder")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--reference-timing", required=True,
                        help="the sign-off run's timing folder, whose MODE/CORNER/effective.sdc names each clock's register")
    parser.add_argument("--bounded-output", action="append", default=[], metavar="INPUT:OUTPUT:CLOCK",
                        help="a path from an input under a bound that ignores clock latency to an output whose delay "
                             "counts from CLOCK's arrival")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.handoff = os.path.abspath(arguments.handoff)
    start = time.time()
    bounded_outputs = []
    for entry in arguments.bounded_output:
        parts = entry.split(":")
        if len(parts) != 3:
            report(f"FAIL --bounded-output {entry} is not INPUT:OUTPUT:CLOCK")
            return 1
        bounded_outputs.append(tuple(parts))

    # Find the inputs
    needed = [arguments.helper, str(arguments.platform), os.path.join(arguments.handoff, f"{DESIGN}.v")]
    needed += [os.path.join(arguments.handoff, f"{DESIGN}_{corner}.spef") for corner in arguments.corners]
    needed += arguments.sdc
    missing = [path for path in needed if not os.path.exists(path)]
    for path in missing:
        report(f"FAIL {path} is missing")
    if missing:
        return 1
    modes = {os.path.splitext(os.path.basename(path))[0]: path for path in arguments.sdc}

    # Take each clock's register from the sign-off's timing of the same mode and corner
    # Several registers lie within a fraction of a picosecond of the mean arrival, with early and late arrivals
    # that differ by a few picoseconds, so a session of its own may pick another one.
    arguments.references = {}
    for mode in modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.reference_timing, mode, corner, "effective.sdc")
            if not os.path.isfile(path):
                report(f"FAIL {path} is missing")
                return 1
            try:
                arguments.references[mode, corner] = read_references(path)
            except RewriteError as error:
                report(f"FAIL {error}")
                return 1

    # Time every mode and corner in a session of its own
    os.makedirs(arguments.work, exist_ok=True)
    sessions = [(mode, corner, path) for mode, path in modes.items() for corner in arguments.corners]
    report(f"measuring the clock arrival in {len(sessions)} sessions, {arguments.jobs} at a time")
    arrivals = {}
    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_session, arguments, *session) for session in sessions]
        for future in concurrent.futures.as_completed(futures):
            mode, corner, output, log, status, seconds = future.result()
            if status != 0 or not os.path.exists(output):
                with open(log) as handle:
                    last = handle.read().strip().splitlines()[-1:]
                report(f"FAIL {mode} {corner} session ended with {status} after {seconds:.0f} s "
                       f"({' '.join(last)}), see {log}")
                failed = True
                continue
            arrivals[mode, corner] = read_arrivals(output)
            report(f"{mode} {corner} measured in {seconds:.0f} s")
    if failed:
        return 1

    # Write one file per mode and corner
    for mode, corner, path in sessions:
        try:
            lines, clocks = rewrite(path, mode, corner, arrivals[mode, corner], bounded_outputs)
        except RewriteError as error:
            report(f"FAIL {error}")
            return 1
        output = os.path.join(arguments.handoff, f"{DESIGN}_{mode}_{corner}.sdc")
        with open(output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        figures = ", ".join(f"{clock} {arrivals[mode, corner][clock][1]:.1f} to {arrivals[mode, corner][clock][2]:.1f} ps"
                            for clock in clocks)
        report(f"wrote {output}: {figures}")
    report(f"wall time {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
