#!/usr/bin/env python3
"""Abstract with the supply pins uncovered."""

import argparse
import sys

SUPPLY_USES = ("POWER", "GROUND")


def report(message):
    print(f"uncover_supply_pins: {message}", flush=True)


def supply_layers(lines):
    """Names of the supply pins and the layers of their shapes."""
    pins = []
    layers = set()
    pin = None
    supply = False
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin, supply = words[1], False
        elif pin is not None and words == ["END", pin]:
            pin = None
        elif pin is not None and words[:1] == ["USE"] and words[1] in SUPPLY_USES:
            pins.append(pin)
            supply = True
        elif pin is not None and supply and words[:1] == ["LAYER"]:
            layers.add(words[1])
    return pins, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="abstract as the router wrote it")
    parser.add_argument("output", help="abstract to hand off")
    arguments = parser.parse_args()

    with open(arguments.abstract) as handle:
        lines = handle.readlines()

    # Find the layer of the supply pins
    pins, layers = supply_layers(lines)
    if not pins or len(layers) != 1:
        report(f"FAIL supply pins {', '.join(pins) or 'none'} on layers {', '.join(sorted(layers)) or 'none'}, "
               f"not on one layer")
        return 1
    layer = layers.pop()

    # Drop the obstruction on that layer and keep every other
    # The router's abstract covers each layer in use over the whole die, the supply layer too, which would keep
    # the top from connecting to the supply pins. The layers below stay covered, so the top keeps its signals
    # off the block's own wiring.
    kept = []
    in_obstruction = False
    dropping = False
    dropped = 0
    covered = []
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = dropping = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            dropping = words[1] == layer
            if not dropping:
                covered.append(words[1])
        if dropping:
            dropped += words[:1] in (["RECT"], ["POLYGON"])
            continue
        kept.append(line)

    with open(arguments.output, "w") as handle:
        handle.writelines(kept)
    report(f"took the obstruction on {layer} ({dropped} {'shape' if dropped == 1 else 'shapes'}) off the supply "
           f"pins {', '.join(pins)}; obstructions stay on {', '.join(covered)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
