#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Remove the timing groups of one pin from a Liberty model in a build folder, "
                                 "those of scan_en in the shift model by default.")
parser.add_argument("build")
parser.add_argument("--corner", default="slow")
parser.add_argument("--mode", choices=["func", "shift"], default="shift")
parser.add_argument("--pin", default="scan_en")
parser.add_argument("--clock", help="only the groups related to this clock")
args = parser.parse_args()

model = f"ldpcd_{args.corner}.lib" if args.mode == "func" else f"ldpcd_shift_{args.corner}.lib"
path = os.path.join(args.build, "views", model)
with open(path) as liberty:
    lines = liberty.read().split("\n")

# The model writes one group or attribute per line, so braces are counted per line.
kept = []
group = None
depth = 0
pin = None
removed = 0
for line in lines:
    if group is not None:
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            related = [re.match(r'\s*related_pin\s*:\s*"([^"]+)"', text) for text in group]
            clocks = {match.group(1) for match in related if match}
            if args.clock is None or args.clock in clocks:
                removed += 1
            else:
                kept.extend(group)
            group = None
        continue
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    if pin == args.pin and re.match(r"\s*timing\(\)\s*\{", line):
        group = [line]
        depth = line.count("{") - line.count("}")
        continue
    kept.append(line)
if group is not None:
    sys.exit(f"lib_arc_removed: unterminated timing group of {args.pin} in {path}")
if removed == 0:
    where = f" against {args.clock}" if args.clock else ""
    sys.exit(f"lib_arc_removed: no timing group of {args.pin}{where} in {path}")

with open(path + ".tmp", "w") as liberty:
    liberty.write("\n".join(kept))
os.replace(path + ".tmp", path)
print(f"lib_arc_removed: {removed} timing groups of {args.pin} removed from {path}")
