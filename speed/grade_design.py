#!/usr/bin/env python3
"""Turn a release's design description into the 91 MHz grade's: clk_sys at
the grade's period, every bench run with that period, and the grade's
constraints. grade_design.py DESIGN_JSON PERIOD_NS SDC (rewritten in place)."""
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: grade_design.py DESIGN_JSON PERIOD_NS SDC")
    path, period, sdc = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    design = json.load(open(path))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_sys"]
    if len(clocks) != 1:
        sys.exit(f"grade design: {path} has {len(clocks)} clk_sys entries, not one")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    runs = design["bench"]["plusargs"]
    if not runs:
        sys.exit(f"grade design: {path} has no bench runs")
    for index, run in enumerate(runs):
        if "+period_ns=" in run:
            sys.exit(f"grade design: bench run '{run}' already sets a period")
        runs[index] = f"{run} +period_ns={period:g}"
    design["flow"]["sdc"] = [sdc]
    with open(path, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"grade design: clk_sys at {period:g} ns, {len(runs)} bench runs with +period_ns={period:g}, constraints {sdc}")


if __name__ == "__main__":
    main()
