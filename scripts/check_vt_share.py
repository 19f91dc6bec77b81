#!/usr/bin/env python3
"""Threshold-flavour share of the standard cells in a DEF."""

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def count_flavours(def_path):
    counts = {name: 0 for name in FLAVOURS.values()}
    in_components = False
    pattern = re.compile(r"^\s*-\s+\S+\s+(\S+)")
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
            suffix = re.search(r"_ASAP7_75t_(\w+)$", match.group(1))
            if suffix and suffix.group(1) in FLAVOURS:
                counts[FLAVOURS[suffix.group(1)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    args = parser.parse_args()

    # Count the cells of each flavour
    print(f"vt_share: reading {args.def_file}")
    counts = count_flavours(args.def_file)
    total = sum(counts.values())
    if total == 0:
        print("vt_share: FAIL no standard cells found")
        return 1
    for name, count in counts.items():
        print(f"vt_share: {name:5s} {count:7d} cells, {100.0 * count / total:5.1f}%")

    # Judge the SLVT share
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
    print(f"vt_share: {verdict} SLVT {share:.1f}% of {total} cells, limit {args.max_slvt_pct:.1f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
