#!/usr/bin/env python3
"""Check that an abstract's outline and signal pins are those of a routed layout."""

import argparse
import re
import sys


def read_lef(path, macro):
    text = open(path).read()
    body = re.search(r"MACRO %s\b(.*?)END %s" % (re.escape(macro), re.escape(macro)), text, re.S)
    if not body:
        raise ValueError(f"{path} has no macro {macro}")
    body = body.group(1)
    size = tuple(float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, block = pin.groups()
        if re.search(r"USE (POWER|GROUND)", block):
            continue
        direction = re.search(r"DIRECTION (\w+)", block).group(1)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT [^;]*;)+)", block):
            for rect in re.findall(r"RECT ([^;]*);", rects):
                shapes.append((layer,) + tuple(round(float(value), 3) for value in rect.split()))
        pins[name] = (direction, sorted(shapes))
    return size, pins


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", statement)
        if not match or re.search(r"USE (POWER|GROUND)", statement):
            continue
        name = match.group(1).replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", statement).group(1)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place or place.group(3) != "N":
            raise ValueError(f"pin {name} of {path} is not placed in orientation N")
        x, y = int(place.group(1)) - die[0], int(place.group(2)) - die[1]
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            shapes.append((layer, round((x + int(x1)) / units, 3), round((y + int(y1)) / units, 3),
                           round((x + int(x2)) / units, 3), round((y + int(y2)) / units, 3)))
        pins[name] = (direction, sorted(shapes))
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="parnaiba_erc")
    parser.add_argument("--def", dest="def_path", required=True, help="the reference layout")
    parser.add_argument("--release", required=True, help="name of the reference release, for the messages")
    args = parser.parse_args()
    try:
        lef_size, lef_pins = read_lef(args.lef, args.macro)
        def_size, def_pins = read_def(args.def_path)
    except (OSError, ValueError, AttributeError) as error:
        print(f"same_lef_pins: FAIL {error}")
        return 1
    print(f"same_lef_pins: {len(lef_pins)} signal pins in {args.lef}, {len(def_pins)} in release {args.release}'s layout")

    failures = []
    if any(abs(a - b) > 0.0005 for a, b in zip(lef_size, def_size)):
        failures.append("outline %.3f x %.3f um, release %s's %.3f x %.3f um" % (lef_size + (args.release,) + def_size))
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins:
            failures.append(f"{name} is missing from the abstract")
        elif name not in def_pins:
            failures.append(f"{name} is not a pin of release {args.release}")
        elif lef_pins[name] != def_pins[name]:
            failures.append(f"{name}: {lef_pins[name]} in the abstract, {def_pins[name]} in release {args.release}")
    for failure in failures[:20]:
        print(f"same_lef_pins: FAIL {failure}")
    if failures:
        print(f"same_lef_pins: FAIL {len(failures)} differences from release {args.release}")
        return 1
    print(f"same_lef_pins: PASS outline {lef_size[0]:.3f} x {lef_size[1]:.3f} um and {len(lef_pins)} pins "
          f"equal release {args.release}'s, shape by shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
