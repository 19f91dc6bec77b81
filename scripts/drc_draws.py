#!/usr/bin/env python3
"""DRC draws of the sign-off command: result of each draw and the windows covered"""

import argparse
import glob
import json
import os
import re
import statistics
import sys

import klayout.db as db

def windows_of(drc_dir):
    """Windows of a draw, each named by the lower left corner of its clip."""
    found = set()
    for path in glob.glob(os.path.join(drc_dir, "window*.gds")):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        lefts = []
        bottoms = []
        # Layers that run on past the clip, such as straps and rails, are no guide to it, and nor are the
        # device layers: over the macro field a clip can hold a single cell from outside the window. The
        # wires and vias (layers 20 to 99) are cut at the clip's edges.
        for layer in layout.layer_indexes():
            if not 20 <= layout.get_info(layer).layer < 100:
                continue
            box = top.dbbox_per_layer(layer)
            if box.empty():
                continue
            if box.width() < 15:
                lefts.append(box.left)
            if box.height() < 15:
                bottoms.append(box.bottom)
        if not lefts or not bottoms:
            raise SystemExit("drc_draws: FAIL no clip found in %s" % path)
        found.add((round(statistics.median(lefts)), round(statistics.median(bottoms))))
    return found


def report_changes(covered, start_def, final_def):
    """Share of the changed nets' wire points that lie in a checked window."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import eco_wire_diff

    start, _ = eco_wire_diff.read_nets(start_def)
    final, _ = eco_wire_diff.read_nets(final_def)
    changed = [name for name in final if name not in start or start[name] != final[name]]
    points = []
    for name in changed:
        for layer, coordinates, tail in final[name][1]:
            last_x = last_y = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", coordinates):
                x = last_x if x == "*" else int(x) / 1000.0
                y = last_y if y == "*" else int(y) / 1000.0
                points.append((name, x, y))
                last_x, last_y = x, y

    # A clip is a window of 10 um with a margin, named by its lower left corner
    def checked(x, y):
        return any(left - 0.3 <= x <= left + 10.7 and bottom - 0.3 <= y <= bottom + 10.7 for left, bottom in covered)

    inside = [point for point in points if checked(point[1], point[2])]
    unseen = set(point[0] for point in points) - set(point[0] for point in inside)
    print("drc_draws: %d of %d wire points of the %d changed nets lie in checked windows (%.1f%%), %d nets have none"
          % (len(inside), len(points), len(changed), 100.0 * len(inside) / max(1, len(points)), len(unseen)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("draws", help="folder with one seed_N output folder for each draw")
    parser.add_argument("seeds", nargs="+")
    parser.add_argument("--main", help="output folder of the whole sign-off run, whose draw counts too")
    parser.add_argument("--changes", nargs=2, metavar=("START_DEF", "FINAL_DEF"),
                        help="report how much of the wiring that changed between two DEFs the draws checked")
    args = parser.parse_args()

    runs = [("seed %s" % seed, os.path.join(args.draws, "seed_%s" % seed)) for seed in args.seeds]
    if args.main:
        runs.insert(0, ("sign-off run", args.main))
    covered = set()
    total = None
    failures = 0
    print("%-14s %-6s %10s %8s %12s" % ("draw", "result", "violations", "windows", "new windows"))
    for name, folder in runs:
        report_path = os.path.join(folder, "report.json")
        if not os.path.exists(report_path):
            print("%-14s FAIL   no report at %s" % (name, report_path))
            failures += 1
            continue
        check = json.load(open(report_path))["checks"].get("drc")
        if not check:
            print("%-14s FAIL   no drc check in %s" % (name, report_path))
            failures += 1
            continue
        violations = check.get("figures", {}).get("drc_violations", {}).get("value")
        notes = " ".join(check.get("notes", []))
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
        if not match or violations is None:
            print("%-14s FAIL   the report gives no window count or violation figure" % name)
            failures += 1
            continue
        total = int(match.group(2))
        windows = windows_of(os.path.join(folder, "drc"))
        if len(windows) != int(match.group(1)):
            print("%-14s FAIL   %d window clips found for %s windows" % (name, len(windows), match.group(1)))
            failures += 1
            continue
        new = windows - covered
        covered |= windows
        passed = check["status"] == "pass" and violations == 0
        failures += not passed
        print("%-14s %-6s %10d %8d %12d" % (name, "pass" if passed else "FAIL", violations, len(windows), len(new)))
    if total:
        print("drc_draws: %d of %d windows checked at least once (%.1f%%)" % (len(covered), total, 100.0 * len(covered) / total))
    if args.changes:
        report_changes(covered, *args.changes)
    if failures:
        print("drc_draws: FAIL %d draws failed or could not be read" % failures)
        return 1
    print("drc_draws: every draw passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
