#!/usr/bin/env python3
"""Check that two pin order tables give the same ports on the same edges in the same order."""

import argparse
import csv
import sys


def read_order(path):
    edges = {}
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or set(rows[0]) != {"pin", "direction", "edge", "layer", "x_um", "y_um"}:
        raise ValueError(f"{path} is not a pin order table")
    for row in rows:
        edges.setdefault(row["edge"], []).append((row["pin"], row["direction"], row["layer"]))
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="name of the reference release, for the messages")
    parser.add_argument("reference")
    parser.add_argument("new")
    args = parser.parse_args()
    try:
        reference = read_order(args.reference)
        new = read_order(args.new)
    except (OSError, ValueError) as error:
        print(f"same_pin_order: FAIL {error}")
        return 1

    # Compare edge by edge
    misses = 0
    for edge in sorted(set(reference) | set(new)):
        old_pins = reference.get(edge, [])
        new_pins = new.get(edge, [])
        if len(old_pins) != len(new_pins):
            print(f"same_pin_order: FAIL {edge} edge has {len(old_pins)} pins in release {args.release} "
                  f"and {len(new_pins)} in the new layout")
            misses += 1
            continue
        for position, (old, now) in enumerate(zip(old_pins, new_pins), 1):
            if old != now:
                print(f"same_pin_order: FAIL {edge} edge, place {position}: {' '.join(old)} in release "
                      f"{args.release}, {' '.join(now)} in the new layout")
                misses += 1
                break
        else:
            print(f"same_pin_order: {edge} edge, {len(new_pins)} pins in release {args.release}'s order")
    if misses:
        return 1
    print(f"same_pin_order: every edge keeps release {args.release}'s ports, layers and order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
