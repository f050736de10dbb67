#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Cut the load tables of one output, scan_out[0] by default, in a Liberty model "
                                 "in a build folder to their first load points, as if the model had been written for a smaller load.")
parser.add_argument("build")
parser.add_argument("--corner", default="slow")
parser.add_argument("--mode", choices=["func", "shift"], default="shift")
parser.add_argument("--pin", default="scan_out[0]")
parser.add_argument("--points", type=int, default=4)
args = parser.parse_args()

model = f"ldpcd_{args.corner}.lib" if args.mode == "func" else f"ldpcd_shift_{args.corner}.lib"
path = os.path.join(args.build, "views", model)
with open(path) as liberty:
    lines = liberty.read().split("\n")

pin = None
cut = 0
largest = None
for index, line in enumerate(lines):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
        continue
    match = re.match(r'(\s*(index_1|values)\(")([^"]+)("\).*)$', line)
    if not match or pin != args.pin:
        continue
    entries = [entry.strip() for entry in match.group(3).split(",")]
    if len(entries) <= args.points:
        sys.exit(f"lib_load_range: a table of {args.pin} has only {len(entries)} points in {path}")
    entries = entries[:args.points]
    lines[index] = f"{match.group(1)}{', '.join(entries)}{match.group(4)}"
    if match.group(2) == "index_1":
        largest = entries[-1]
        cut += 1
if cut == 0:
    sys.exit(f"lib_load_range: no load table of {args.pin} in {path}")

with open(path + ".tmp", "w") as liberty:
    liberty.write("\n".join(lines))
os.replace(path + ".tmp", path)
print(f"lib_load_range: {cut} tables of {args.pin} cut to {args.points} loads, up to {largest} pF, in {path}")
