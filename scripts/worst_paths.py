#!/usr/bin/env python3
"""Worst setup and hold paths from the sign-off timing reports."""

import argparse
import re
import sys

UNIT = re.compile(r"^(u_[A-Za-z_]+)")


def read_locations(def_path):
    """Placement of every component, in um."""
    locations = {}
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body):
        locations[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return locations


def read_paths(report_path):
    """Paths of a report_checks file: start, end, slack, logic depth and the cells of the data path."""
    with open(report_path) as handle:
        text = handle.read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not slack:
            raise ValueError("no slack in the path from %s" % start)
        arrival = block.split("data arrival time")[0]
        lines = arrival.splitlines()

        # Skip the launch clock up to the start register's clock pin or the input port
        data = []
        launched = False
        for line in lines:
            pin = re.search(r"[\^v] (\S+) \((\S+)\)$", line.strip())
            if not pin:
                continue
            name, kind = pin.groups()
            if not launched:
                if name.startswith(start + "/") and not name.endswith("/CLK") or name == start:
                    launched = True
                    data.append((name, kind))
                continue
            data.append((name, kind))
        if not launched:
            raise ValueError("no launch found in the path from %s" % start)
        cells = [name.rsplit("/", 1)[0] for name, kind in data[1:-1] if kind not in ("in", "out")]
        paths.append({"start": start, "end": end, "slack": float(slack.group(1)), "depth": len(cells),
                      "cells": cells})
    return paths


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else "top"


def describe(path, locations):
    """Units at both ends and the distance between the end registers."""
    start = path["start"]
    end = path["end"].rsplit("/", 1)[0] if "/" in path["end"] else path["end"]
    units = sorted({unit_of(start), unit_of(end)})
    text = " to ".join(units) if len(units) > 1 else units[0]
    if start in locations and end in locations:
        (x1, y1), (x2, y2) = locations[start], locations[end]
        text += ", %.0f um apart at (%.0f, %.0f) and (%.0f, %.0f)" % (abs(x1 - x2) + abs(y1 - y2), x1, y1, x2, y2)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing_dir", help="the sign-off run's timing folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--reports", nargs="+", metavar="TITLE=FILE=REFERENCE",
                        help="report files to read in place of the sign-off run's, each with its title and the "
                             "sign-off report whose worst slack it must repeat")
    args = parser.parse_args()

    # Read the placement for the distances
    print("worst_paths: reading %s" % args.def_file, flush=True)
    locations = read_locations(args.def_file)

    # List the worst paths of each mode
    status = 0
    if args.reports:
        reports = [item.split("=") for item in args.reports]
    else:
        reports = [("%s, %s at %s" % (mode, kind, corner), "%s/%s/%s/%s.rpt" % (args.timing_dir, mode, corner, kind), "")
                   for mode in ("func", "shift") for corner, kind in (("SS", "setup"), ("FF", "hold"))]
    for title, report, reference in reports:
        try:
            paths = read_paths(report)
            reference_paths = read_paths(reference) if reference else []
        except (OSError, ValueError, AttributeError) as error:
            print("worst_paths: FAIL %s: %s" % (report, error))
            status = 1
            continue

        # Hold the session's worst slack to the sign-off's
        if reference:
            worst = min(path["slack"] for path in paths)
            signed = min(path["slack"] for path in reference_paths)
            agrees = abs(worst - signed) <= 0.0005
            print("worst_paths: %s %s worst slack %+.1f ps, the sign-off's %+.1f ps"
                  % ("pass" if agrees else "FAIL", title, 1000 * worst, 1000 * signed))
            status |= not agrees
        if len(paths) < args.count:
            print("worst_paths: FAIL %s holds %d paths, %d wanted" % (report, len(paths), args.count))
            status = 1
        paths.sort(key=lambda path: path["slack"])
        print()
        print(title)
        for path in paths[:args.count]:
            print("  %+7.1f ps  depth %2d  %s -> %s" % (1000 * path["slack"], path["depth"], path["start"], path["end"]))
            print("             %s" % describe(path, locations))
    return status


if __name__ == "__main__":
    sys.exit(main())
