#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(
    description="Make the ECO's sweep of dead gates take a net with one load left for a net without loads, "
    "so that the edit removes start cells that still drive logic.")
parser.add_argument("script", nargs="?", default="eco/edit.tcl")
args = parser.parse_args()

with open(args.script) as file:
    text = file.read()

# Only the test of the sweep's loop changes.
sweep = text.find("# Gates that drive nothing any more are removed")
test = "[llength [load_pins $net]] > 0"
position = text.find(test, sweep)
if sweep < 0 or position < 0:
    sys.exit(f"eco_sweep_live_cell: no sweep of dead gates in {args.script}")
text = text[:position] + test[:-1] + "1" + text[position + len(test):]

with open(args.script, "w") as file:
    file.write(text)
print(f"eco_sweep_live_cell: the sweep in {args.script} now removes the driver of a net with one load left")
