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
        rights = []
        tops = []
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
                rights.append(box.right)
            if box.height() < 15:
                bottoms.append(box.bottom)
                tops.append(box.top)
        if not lefts or not bottoms:
            raise SystemExit("drc_draws: FAIL no clip found in %s" % path)
        left, bottom = round(statistics.median(lefts)), round(statistics.median(bottoms))
        found.add((left, bottom))
        CENTRES[(left, bottom)] = (list(zip(lefts, rights)), list(zip(bottoms, tops)))
    return found


# Spans of the cut layers of each clip on each axis, by the corner that names it
CENTRES = {}


def vote(spans, origin, step, count):
    """The window column or row that holds the most of a clip's cut spans."""
    def holds(index):
        low, high = origin + index * step - 0.8, origin + (index + 1) * step + 0.8
        return sum(1 for start, end in spans if low <= start and end <= high)
    return max(range(count), key=holds)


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


def report_unchecked(covered, def_path):
    """Where the windows that no draw checked lie, and the wiring that they hold."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import eco_wire_diff

    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    # The die is cut into whole columns and rows of windows of about 10 um
    columns = int(-(-(die[2] - die[0]) // 10))
    rows = int(-(-(die[3] - die[1]) // 10))
    step_x = (die[2] - die[0]) / columns
    step_y = (die[3] - die[1]) / rows
    windows = {(i, j) for i in range(columns) for j in range(rows)}
    # A clip's corner is read from its cut wires to the nearest um, so one window can be named by two corners
    # a um apart; the window that holds the clip's centre decides.
    seen = {}
    for left, bottom in sorted(covered):
        spans_x, spans_y = CENTRES[(left, bottom)]
        key = (vote(spans_x, die[0], step_x, columns), vote(spans_y, die[1], step_y, rows))
        if key not in windows:
            raise SystemExit("drc_draws: FAIL the clip at (%d, %d) lies off the die's windows" % (left, bottom))
        seen.setdefault(key, []).append((left, bottom))
    for key, corners in sorted(seen.items()):
        if len(corners) > 1:
            if max(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a in corners for b in corners) > 12:
                raise SystemExit("drc_draws: FAIL the clips at %s fall in one window of %.3f x %.3f um"
                                 % (corners, step_x, step_y))
            print("drc_draws: the clips named %s are one window" % " and ".join("(%d, %d)" % c for c in corners))
    print("drc_draws: %d of %d windows of %.3f x %.3f um checked at least once (%.1f%%)"
          % (len(seen), len(windows), step_x, step_y, 100.0 * len(seen) / len(windows)))
    unchecked = sorted(windows - set(seen))

    def corner(key):
        return die[0] + key[0] * step_x, die[1] + key[1] * step_y

    # Sort each window by the part of the floorplan at its centre
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    rams = []
    for x, y in re.findall(r"^\s*- \S+ fakeram\S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M):
        rams.append((int(x) / units, int(y) / units))
    if not rams:
        raise SystemExit("drc_draws: FAIL no SRAM in %s" % def_path)
    ram_width, ram_height = 16.72, 84.0
    field = (min(x for x, _ in rams), min(y for _, y in rams), max(x for x, _ in rams) + ram_width,
             max(y for _, y in rams) + ram_height)

    def place(key):
        left, bottom = corner(key)
        x, y = left + step_x / 2, bottom + step_y / 2
        if any(rx <= x <= rx + ram_width and ry <= y <= ry + ram_height for rx, ry in rams):
            return "over an SRAM"
        if field[0] <= x <= field[2] and field[1] <= y <= field[3]:
            return "pair channel or gap"
        if y < field[1]:
            return "south band"
        if y > field[3]:
            return "north band"
        return "west band" if x < field[0] else "east band"

    # Add up each window's signal wire by layer
    nets, _ = eco_wire_diff.read_nets(def_path)
    wire = {}
    for name, (_, elements) in nets.items():
        for layer, points, _ in elements:
            coordinates = []
            last_x = last_y = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                x = last_x if x == "*" else int(x) / units
                y = last_y if y == "*" else int(y) / units
                coordinates.append((x, y))
                last_x, last_y = x, y
            for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
                low_x, high_x, low_y, high_y = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
                for i in range(int((low_x - die[0]) // step_x), int((high_x - die[0]) // step_x) + 1):
                    for j in range(int((low_y - die[1]) // step_y), int((high_y - die[1]) // step_y) + 1):
                        left, bottom = corner((i, j))
                        span_x = max(0.0, min(high_x, left + step_x) - max(low_x, left))
                        span_y = max(0.0, min(high_y, bottom + step_y) - max(low_y, bottom))
                        length = span_x + span_y if (span_x > 0 or low_x == high_x) and (span_y > 0 or low_y == high_y) else 0.0
                        key = (i, j)
                        wire.setdefault(key, {})
                        wire[key][layer] = wire[key].get(layer, 0.0) + length
    layers = sorted({layer for by_layer in wire.values() for layer in by_layer})

    def totals(keys):
        return {layer: sum(wire.get(key, {}).get(layer, 0.0) for key in keys) for layer in layers}

    print("drc_draws: %d of %d windows never checked, by place (centre of the window):" % (len(unchecked), len(windows)))
    places = {}
    for key in unchecked:
        places.setdefault(place(key), []).append(key)
    all_places = {}
    for key in windows:
        all_places.setdefault(place(key), []).append(key)
    for name in sorted(all_places):
        keys = places.get(name, [])
        print("drc_draws:   %-20s %3d of %3d windows unchecked" % (name, len(keys), len(all_places[name])))
    unchecked_wire = totals(unchecked)
    all_wire = totals(windows)
    print("drc_draws: signal wire in the unchecked windows by layer, um (share of the layer's wire in the die):")
    for layer in layers:
        print("drc_draws:   %-4s %9.0f of %9.0f (%.1f%%)" % (layer, unchecked_wire[layer], all_wire[layer],
                                                           100.0 * unchecked_wire[layer] / max(all_wire[layer], 1e-9)))
    print("drc_draws: unchecked windows (lower left corner, um): %s"
          % " ".join("(%.0f,%.0f)" % corner(key) for key in unchecked))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("draws", help="folder with one seed_N output folder for each draw")
    parser.add_argument("seeds", nargs="+")
    parser.add_argument("--main", help="output folder of the whole sign-off run, whose draw counts too")
    parser.add_argument("--unchecked", metavar="DEF", help="report where the unchecked windows of this layout lie")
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
    if args.unchecked and total:
        report_unchecked(covered, args.unchecked)
    if failures:
        print("drc_draws: FAIL %d draws failed or could not be read" % failures)
        return 1
    print("drc_draws: every draw passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
