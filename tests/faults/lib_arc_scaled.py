#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Scale one arc of a Liberty model in a build folder, "
                                 "the clock-to-output delay tables of dec_valid by default.")
parser.add_argument("build")
parser.add_argument("--corner", default="slow")
parser.add_argument("--mode", choices=["func", "shift"], default="func")
parser.add_argument("--pin", default="dec_valid")
parser.add_argument("--arc", choices=["delay", "setup", "hold"], default="delay",
                    help="delay tables, or the setup or hold values")
parser.add_argument("--clock", help="only the arcs related to this clock")
parser.add_argument("--factor", type=float, default=1.1)
args = parser.parse_args()

model = f"ldpcd_{args.corner}.lib" if args.mode == "func" else f"ldpcd_shift_{args.corner}.lib"
path = os.path.join(args.build, "views", model)
with open(path) as liberty:
    lines = liberty.read().split("\n")

if args.arc == "delay":
    tables = ("cell_rise", "cell_fall")
    timing_type = "rising_edge"
else:
    tables = ("rise_constraint", "fall_constraint")
    timing_type = f"{args.arc}_rising"

pin = None
clock = None
kind = None
table = None
scaled = 0
for index, line in enumerate(lines):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin, clock, kind, table = match.group(1), None, None, None
        continue
    match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
    if match:
        clock = match.group(1)
        continue
    match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
    if match:
        kind = match.group(1)
        continue
    match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|\w+_constraint)\(", line)
    if match:
        table = match.group(1)
        continue
    match = re.match(r'(\s*values\(")([^"]*)("\).*)$', line)
    if (match and pin == args.pin and kind == timing_type and table in tables
            and (args.clock is None or clock == args.clock)):
        values = ",".join(f"{float(value) * args.factor:.5f}" for value in match.group(2).split(","))
        lines[index] = match.group(1) + values + match.group(3)
        scaled += 1
if scaled == 0:
    where = f" against {args.clock}" if args.clock else ""
    sys.exit(f"lib_arc_scaled: no {args.arc} table of {args.pin}{where} in {path}")

with open(path + ".tmp", "w") as liberty:
    liberty.write("\n".join(lines))
os.replace(path + ".tmp", path)
print(f"lib_arc_scaled: {scaled} {args.arc} tables of {args.pin} scaled by {args.factor} in {path}")
