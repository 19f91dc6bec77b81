#!/usr/bin/env python3
"""Pin order of a placed block from its DEF, for the SoC integration."""

import argparse
import re
import sys


def read_pins(def_path):
    units = 1000
    die = None
    pins = []
    name = direction = layer = None
    in_pins = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                start = re.match(r"\s*- (\S+) \+ NET \S+(.*)", line)
                if start:
                    name = start.group(1)
                    special = "SPECIAL" in start.group(2)
                    direction = re.search(r"DIRECTION (\w+)", line)
                    direction = direction.group(1) if direction and not special else None
                    layer = None
                    continue
                shape = re.search(r"\+ LAYER (\w+)", line)
                if shape:
                    layer = shape.group(1)
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed and name and direction:
                    pins.append((name, direction, layer, int(placed.group(1)) / units, int(placed.group(2)) / units))
                    name = None
    return die, pins


def edge_of(x, y, die):
    distances = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    # Read the signal pins
    print(f"pin_order: reading {args.def_file}")
    die, pins = read_pins(args.def_file)
    if die is None or not pins:
        print("pin_order: FAIL no die area or no signal pins found")
        return 1

    # Sort by edge, then along the edge
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows = []
    for name, direction, layer, x, y in pins:
        edge = edge_of(x, y, die)
        along = x if edge in ("north", "south") else y
        rows.append((order[edge], along, edge, name, direction, layer, x, y))
    rows.sort()

    # Write the table
    with open(args.output, "w") as handle:
        handle.write("pin,direction,edge,layer,x_um,y_um\n")
        for _, _, edge, name, direction, layer, x, y in rows:
            handle.write(f"{name},{direction},{edge},{layer},{x:.3f},{y:.3f}\n")
    counts = {edge: sum(1 for row in rows if row[2] == edge) for edge in order}
    print("pin_order: " + ", ".join(f"{count} {edge}" for edge, count in counts.items()))
    print(f"pin_order: wrote {len(rows)} pins to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
