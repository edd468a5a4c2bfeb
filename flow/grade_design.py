#!/usr/bin/env python3
"""Write the design file of a speed grade from design.json."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    # Set the core clock's period and target
    with open(args.design) as source:
        design = json.load(source)
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.design} has {len(clocks)} clocks on port {args.clock}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    text = json.dumps(design, indent=2) + "\n"

    # Write, or compare with the committed copy
    if args.check:
        with open(args.out) as committed:
            if committed.read() != text:
                sys.exit(f"grade_design: {args.out} differs from {args.design} at {args.period_ns} ns; run make design-grades")
        print(f"grade_design: {args.out} matches {args.design} at {args.period_ns} ns")
    else:
        with open(args.out, "w") as out:
            out.write(text)
        print(f"grade_design: wrote {args.out} at {args.period_ns} ns")


if __name__ == "__main__":
    main()
