#!/usr/bin/env python3
"""Threshold-flavour share of the standard cells in a DEF, physical-only cells left out."""

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Origin of a cell by its name
# Registers keep their RTL names, synthesis numbers its gates, and each layout step has its own prefix.
ORIGINS = [
    ("spare cells", re.compile(r"^spare_")),
    ("reference bus registers", re.compile(r"^u_ref_pipeline\.")),
    ("other registers and clock gates", re.compile(r"^u_\w+\.")),
    ("synthesis gates", re.compile(r"^_\d+_$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|clone)")),
    ("port buffers", re.compile(r"^(input|output)\d+$|_port_buffer$")),
    ("hold repair", re.compile(r"^hold")),
    ("design rule repair", re.compile(r"^(max_length|load_slew|max_cap|fanout|wire)\d*")),
    ("setup repair", re.compile(r"^(rebuffer|remap|split|gate_clone|place)\d*")),
]


def count_flavours(def_path):
    counts = {name: 0 for name in FLAVOURS.values()}
    units = {}
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = pattern.match(line)
            if not match:
                continue
            if PHYSICAL_ONLY.match(match.group(2)):
                continue
            suffix = re.search(r"_ASAP7_75t_(\w+)$", match.group(2))
            if suffix and suffix.group(1) in FLAVOURS:
                flavour = FLAVOURS[suffix.group(1)]
                counts[flavour] += 1
                name = match.group(1).replace("\\", "")
                origin = next((label for label, rule in ORIGINS if rule.search(name)), "other")
                units.setdefault(origin, {name: 0 for name in FLAVOURS.values()})[flavour] += 1
    return counts, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    parser.add_argument("--by-origin", action="store_true", help="also give the shares of synthesis and each layout step")
    args = parser.parse_args()

    # Count the cells of each flavour
    print(f"vt_share: reading {args.def_file}")
    counts, units = count_flavours(args.def_file)
    total = sum(counts.values())
    if total == 0:
        print("vt_share: FAIL no standard cells found")
        return 1
    for name, count in counts.items():
        print(f"vt_share: {name:5s} {count:7d} cells, {100.0 * count / total:5.1f}%")

    # Give the shares by origin, most SLVT cells first
    if args.by_origin:
        for unit, unit_counts in sorted(units.items(), key=lambda item: -item[1]["SLVT"]):
            unit_total = sum(unit_counts.values())
            print(f"vt_share: {unit:32s} {unit_total:6d} cells, RVT {100.0 * unit_counts['RVT'] / unit_total:5.1f}%, "
                  f"LVT {100.0 * unit_counts['LVT'] / unit_total:5.1f}%, SLVT {100.0 * unit_counts['SLVT'] / unit_total:5.1f}% "
                  f"({unit_counts['SLVT']} cells, {100.0 * unit_counts['SLVT'] / total:.1f}% of all)")

    # Judge the SLVT share
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
    print(f"vt_share: {verdict} SLVT {share:.1f}% of {total} cells, limit {args.max_slvt_pct:.1f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
