#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Change the ring output budget in the delivered func SDC of a build folder.")
parser.add_argument("build")
parser.add_argument("--budget", type=float, default=37.0, help="ns")
args = parser.parse_args()

path = os.path.join(args.build, "views", "ldpcd_func.sdc")
with open(path) as sdc:
    lines = sdc.read().split("\n")

changed = 0
for index, line in enumerate(lines):
    if re.match(r"set_output_delay \S+ -clock \[get_clocks \{ring_clk\}\] -max .*\[get_ports \{ring_out_", line):
        lines[index] = re.sub(r"^set_output_delay \S+", f"set_output_delay {args.budget:.4f}", line)
        changed += 1
if changed == 0:
    sys.exit(f"sdc_ring_budget: no -max output delay of ring_out_* in {path}")

with open(path + ".tmp", "w") as sdc:
    sdc.write("\n".join(lines))
os.replace(path + ".tmp", path)
print(f"sdc_ring_budget: {changed} ring output budgets set to {args.budget} ns in {path}")
