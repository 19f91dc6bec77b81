#!/usr/bin/env python3
"""Port timing of the hand-off models by interface and corner."""

import argparse
import csv
import fnmatch
import os
import sys

CORNERS = ("SS", "TT", "FF")
PERIODS_PS = {"core_clk": 750.0, "apb_clk": 10000.0}
INTERFACES = [
    ("Reference bus in", ["ref_in*"], "core_clk"),
    ("Reference bus out", ["ref_out*"], "core_clk"),
    ("AXI inputs", ["axi_arready", "axi_r*"], "core_clk"),
    ("AXI outputs", ["axi_ar*"], "core_clk"),
    ("Output stream ready", ["out_ready"], "core_clk"),
    ("Output stream", ["out_valid", "out_data*"], "core_clk"),
    ("APB inputs", ["apb_paddr*", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata*"], "apb_clk"),
    ("APB outputs", ["apb_pready", "apb_prdata*", "apb_pslverr"], "apb_clk"),
]


def read_model(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="folder of the view check's timing sessions")
    args = parser.parse_args()

    # Read the model figures of every corner
    rows = {}
    for corner in CORNERS:
        path = os.path.join(args.work, f"model_{corner}.csv")
        if not os.path.exists(path):
            print(f"port_timing: FAIL no {path}")
            return 1
        rows[corner] = read_model(path)
        print(f"port_timing: {len(rows[corner])} ports at {corner} from {path}")

    # Group the ports by interface
    # An input's setup requirement is the period less its setup slack at zero input delay, and its hold
    # requirement the negative of its hold slack. Outputs give their clock-to-output range.
    print()
    print("=====================  ======  ==========  ==========  ==========  ==========")
    print("Interface              Corner  Setup (ps)  Hold (ps)   Late (ps)   Early (ps)")
    print("=====================  ======  ==========  ==========  ==========  ==========")
    for name, patterns, clock in INTERFACES:
        direction = "output" if name.endswith(("out", "outputs", "stream")) else "input"
        for corner in CORNERS:
            selected = [row for row in rows[corner] if row["direction"] == direction
                        and any(fnmatch.fnmatch(row["port"], pattern) for pattern in patterns)
                        and row["late"] not in ("none", "constant")]
            if not selected:
                print(f"port_timing: FAIL no timed {direction} in {name} at {corner}")
                return 1
            if direction == "input":
                setup = max(PERIODS_PS[clock] - float(row["late"]) for row in selected)
                holds = [-float(row["early"]) for row in selected if row["early"] not in ("none", "constant")]
                hold = f"{max(holds):10.1f}" if holds else "         -"
                print(f"{name:21s}  {corner:6s}  {setup:10.1f}  {hold}  {'-':>10s}  {'-':>10s}")
            else:
                late = max(float(row["late"]) for row in selected)
                early = min(float(row["early"]) for row in selected if row["early"] not in ("none", "constant"))
                print(f"{name:21s}  {corner:6s}  {'-':>10s}  {'-':>10s}  {late:10.1f}  {early:10.1f}")
    print("=====================  ======  ==========  ==========  ==========  ==========")
    return 0


if __name__ == "__main__":
    sys.exit(main())
