#!/usr/bin/env python3
"""Utilization check of a routed layout."""

import argparse
import glob
import os
import re
import sys

RAM_MASTER = "fakeram_256x128"
RAM_COUNT = 8
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tolerance", type=float, default=0.08,
                        help="points over the starting utilization that the routed layout may reach")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    target = float(settings["target_utilization"])
    margin = float(settings["core_margin"])
    platform_dir = os.environ["PLATFORM_DIR"]
    sizes = read_sizes(os.path.join(platform_dir, "lef"))
    print(f"utilization: reading {args.def_path}", flush=True)

    # Read the outline and the components
    with open(args.def_path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    left, bottom, right, top = (float(value) / dbu for value in corners)
    core_area = (right - left - 2 * margin) * (top - bottom - 2 * margin)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

    # Add up the areas
    cell_area = macro_area = tap_area = 0.0
    cells = rams = 0
    other_rams = set()
    unknown = set()
    for match in re.finditer(r"^\s*- (\S+) (\S+)", components, re.M):
        master = match.group(2)
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master == RAM_MASTER:
            macro_area += width * height
            rams += 1
        elif master.startswith("fakeram"):
            other_rams.add(master)
        elif master.startswith("TAPCELL"):
            tap_area += width * height
        elif not master.startswith(NOT_LOGIC):
            cell_area += width * height
            cells += 1
    if unknown:
        print(f"utilization: FAIL no LEF size for {', '.join(sorted(unknown)[:5])}", flush=True)
        return 1

    # Count the tile cache's SRAMs
    if rams != RAM_COUNT or other_rams:
        print(f"utilization: FAIL {rams} {RAM_MASTER} placed, {RAM_COUNT} expected"
              + (f", and {', '.join(sorted(other_rams))} in the field" if other_rams else ""), flush=True)
        return 1

    # Judge against the start
    utilization = (cell_area + macro_area) / core_area
    with_taps = (cell_area + macro_area + tap_area) / core_area
    limit = target + args.tolerance
    passed = utilization <= limit
    print(f"utilization: {cells} cells, {cell_area:.1f} um2, SRAMs {macro_area:.1f} um2, taps {tap_area:.1f} um2, "
          f"core {core_area:.1f} um2", flush=True)
    print(f"utilization: {'pass' if passed else 'FAIL'} {100 * utilization:.1f}% "
          f"({100 * with_taps:.1f}% with taps), at most {100 * limit:.0f}% "
          f"from the {100 * target:.0f}% start", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
