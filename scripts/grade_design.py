#!/usr/bin/env python3
"""Writes the design description of a speed grade from its release's.

Usage: grade_design.py SOURCE OUTPUT --period CLOCK=PS [--period ...] --sdc SDC

The grade's description is the release's (the same sources, bench, cases and
model), with the named clocks at the grade's period and the grade's
constraints for the flow. OUTPUT is written only where its content differs,
since a sign-off run may be reading it.
"""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--period", action="append", required=True, help="CLOCK=PS")
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()

    design = json.load(open(args.source))
    periods = {}
    for entry in args.period:
        port, picoseconds = entry.split("=")
        periods[port] = int(picoseconds) / 1000.0
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = periods.pop(clock["port"])
            clock["target_ns"] = clock["period_ns"]
    if periods:
        raise SystemExit(f"grade_design: no clock {', '.join(periods)} in {args.source}")
    design["flow"]["sdc"] = [args.sdc]

    text = json.dumps(design, indent=2) + "\n"
    if os.path.exists(args.output) and open(args.output).read() == text:
        return
    with open(args.output + ".new", "w") as file:
        file.write(text)
    os.replace(args.output + ".new", args.output)


if __name__ == "__main__":
    main()
