#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Scale the delay tables of one clock-to-output arc of a Liberty model in a build folder.")
parser.add_argument("build")
parser.add_argument("--corner", default="slow")
parser.add_argument("--pin", default="dec_valid")
parser.add_argument("--factor", type=float, default=1.1)
args = parser.parse_args()

path = os.path.join(args.build, "views", f"ldpcd_{args.corner}.lib")
with open(path) as liberty:
    lines = liberty.read().split("\n")

pin = None
table = None
scaled = 0
for index, line in enumerate(lines):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
        continue
    match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|\w+_constraint)\(", line)
    if match:
        table = match.group(1)
        continue
    match = re.match(r'(\s*values\(")([^"]*)("\).*)$', line)
    if match and pin == args.pin and table in ("cell_rise", "cell_fall"):
        values = ",".join(f"{float(value) * args.factor:.5f}" for value in match.group(2).split(","))
        lines[index] = match.group(1) + values + match.group(3)
        scaled += 1
if scaled == 0:
    sys.exit(f"lib_arc_scaled: no delay table of {args.pin} in {path}")

with open(path + ".tmp", "w") as liberty:
    liberty.write("\n".join(lines))
os.replace(path + ".tmp", path)
print(f"lib_arc_scaled: {scaled} delay tables of {args.pin} scaled by {args.factor} in {path}")
