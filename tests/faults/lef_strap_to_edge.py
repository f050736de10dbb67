#!/usr/bin/env python3
import argparse
import os
import sys

parser = argparse.ArgumentParser(description="Widen the easternmost supply strap of the LEF abstract in a build folder to the east edge.")
parser.add_argument("build")
parser.add_argument("--net", default="VDD")
args = parser.parse_args()

path = os.path.join(args.build, "views", "ldpcd.lef")
with open(path) as lef:
    lines = lef.read().split("\n")

width = None
east = None
in_pin = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["SIZE"]:
        width = float(words[1])
    elif words[:2] == ["PIN", args.net]:
        in_pin = True
    elif words[:2] == ["END", args.net]:
        in_pin = False
    elif in_pin and words[:1] == ["RECT"]:
        x1 = float(words[3])
        if east is None or x1 > float(lines[east].split()[3]):
            east = index
if width is None or east is None:
    sys.exit(f"lef_strap_to_edge: no SIZE or no RECT of {args.net} in {path}")

words = lines[east].split()
indent = lines[east][:len(lines[east]) - len(lines[east].lstrip())]
lines[east] = f"{indent}RECT  {words[1]} {words[2]} {width:g} {words[4]} ;"

with open(path + ".tmp", "w") as lef:
    lef.write("\n".join(lines))
os.replace(path + ".tmp", path)
print(f"lef_strap_to_edge: easternmost {args.net} strap widened to x = {width:g} um in {path}")
