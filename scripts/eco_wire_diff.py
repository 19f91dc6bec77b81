#!/usr/bin/env python3
"""Wiring changes of an ECO layout against its start"""

import argparse
import re
import sys

ELEMENT = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\))+)\s*(RECT\s*\([^)]*\)|(?!NEW\b)[A-Za-z]\w*)?")


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit("eco_wire_diff: FAIL no %s section" % name)
    return match.group(1)


def cut_layer(via):
    match = re.match(r"(?i)via(\d)_?(\d)", via)
    return "V%s" % match.group(1) if match else None


def read_nets(path):
    text = open(path).read()
    nets = {}
    for statement in section(text, "NETS").split(";\n"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        head, _, routing = statement.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\( (\S+ \S+) \)", head.split("+")[0]))
        elements = set()
        for match in ELEMENT.finditer("+ ROUTED" + routing if routing else ""):
            layer, points, tail = match.groups()
            points = " ".join(points.split())
            elements.add((layer, points, (tail or "").strip()))
        nets[name] = (pins, elements)
    return nets, section(text, "SPECIALNETS")


def layers_of(elements):
    layers = set()
    for layer, points, tail in elements:
        layers.add(layer)
        if tail and not tail.startswith("RECT"):
            cut = cut_layer(tail)
            if cut is None:
                raise SystemExit("eco_wire_diff: FAIL unknown via %s" % tail)
            layers.add(cut)
            layers.add("M%d" % (int(cut[1:]) + 1))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    print("eco_wire_diff: reading %s and %s" % (args.start, args.final), flush=True)
    start, start_special = read_nets(args.start)
    final, final_special = read_nets(args.final)

    # Compare the signal nets
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    rerouted = []
    reconnected = []
    changed_layers = set()
    for name in sorted(set(start) & set(final)):
        start_pins, start_elements = start[name]
        final_pins, final_elements = final[name]
        if start_pins != final_pins:
            reconnected.append(name)
        if start_elements != final_elements:
            rerouted.append(name)
            changed_layers |= layers_of(start_elements ^ final_elements)
    for name in added:
        changed_layers |= layers_of(final[name][1])

    order = lambda layer: (int(layer[1:]), layer[0] == "V")
    print("eco_wire_diff: %d nets added: %s" % (len(added), " ".join(added)))
    print("eco_wire_diff: %d nets removed: %s" % (len(removed), " ".join(removed)))
    print("eco_wire_diff: %d nets with changed pins: %s" % (len(reconnected), " ".join(reconnected)))
    print("eco_wire_diff: %d nets rerouted, %d of them with unchanged pins" %
          (len(rerouted), len(set(rerouted) - set(reconnected))))
    print("eco_wire_diff: layers changed: %s" % " ".join(sorted(changed_layers, key=order)))
    same_special = start_special == final_special
    print("eco_wire_diff: supply wiring %s" % ("unchanged" if same_special else "CHANGED"))
    held = {"M8", "M9", "V7", "V8"}
    if removed or not same_special or changed_layers & held:
        print("eco_wire_diff: FAIL the ECO removed nets, changed the supply wiring or touched M8, M9, V7 or V8")
        return 1
    print("eco_wire_diff: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
