#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Move one ring pin of the LEF abstract in a build folder.")
parser.add_argument("build")
parser.add_argument("--pin", default="ring_out_data[5]")
parser.add_argument("--dy", type=float, default=0.42, help="um")
args = parser.parse_args()

path = os.path.join(args.build, "views", "ldpcd.lef")
with open(path) as lef:
    lines = lef.read().split("\n")

moved = 0
in_pin = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", args.pin]:
        in_pin = True
    elif words[:2] == ["END", args.pin]:
        in_pin = False
    elif in_pin and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        lines[index] = re.sub(r"RECT.*;", f"RECT  {x0:g} {y0 + args.dy:g} {x1:g} {y1 + args.dy:g} ;", line)
        moved += 1
if moved == 0:
    sys.exit(f"lef_ring_pin_moved: no RECT of {args.pin} in {path}")

with open(path + ".tmp", "w") as lef:
    lef.write("\n".join(lines))
os.replace(path + ".tmp", path)
print(f"lef_ring_pin_moved: {args.pin} moved by {args.dy} um in y in {path}")
