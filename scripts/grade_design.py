#!/usr/bin/env python3
# ============================================================================
# grade_design.py : design description of a speed grade
# ============================================================================
"""Write the design description of a speed grade from design.json.

The grade's clk period replaces the period and target of clk, and the
workload run of the testbench gets the same period, so that the sign-off
command times, simulates and powers the grade at its own clock.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    period_ns = args.period_ps / 1000.0

    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("grade_design: %s has %d entries for clk" % (args.source, len(clocks)))
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns

    runs = design["bench"]["plusargs"]
    workload = [index for index, run in enumerate(runs) if run.split()[0] == "+test=workload"]
    if len(workload) != 1:
        sys.exit("grade_design: %s has %d workload runs" % (args.source, len(workload)))
    runs[workload[0]] = "+test=workload +period_ns=%g" % period_ns

    with open(args.target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("grade_design: %s at clk %g ns" % (args.target, period_ns))


if __name__ == "__main__":
    main()
