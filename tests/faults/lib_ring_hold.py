#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Raise the hold requirement of one input, a ring input by default, in a Liberty model in a build folder.")
parser.add_argument("build")
parser.add_argument("--corner", default="fast")
parser.add_argument("--mode", choices=["func", "shift"], default="func")
parser.add_argument("--pin", default="ring_in_valid")
parser.add_argument("--add", type=float, default=1.0, help="ns")
args = parser.parse_args()

model = f"ldpcd_{args.corner}.lib" if args.mode == "func" else f"ldpcd_shift_{args.corner}.lib"
path = os.path.join(args.build, "views", model)
with open(path) as liberty:
    lines = liberty.read().split("\n")

pin = None
check = None
raised = 0
for index, line in enumerate(lines):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
        continue
    match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
    if match:
        check = match.group(1)
        continue
    match = re.match(r'(\s*values\(")([-0-9.]+)("\).*)$', line)
    if match and pin == args.pin and check == "hold_rising":
        lines[index] = f"{match.group(1)}{float(match.group(2)) + args.add:.5f}{match.group(3)}"
        raised += 1
if raised == 0:
    sys.exit(f"lib_ring_hold: no hold value of {args.pin} in {path}")

with open(path + ".tmp", "w") as liberty:
    liberty.write("\n".join(lines))
os.replace(path + ".tmp", path)
print(f"lib_ring_hold: {raised} hold values of {args.pin} raised by {args.add} ns in {path}")
