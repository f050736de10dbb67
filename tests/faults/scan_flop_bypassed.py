#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(
    description="Stitch one scan flop out of its chain in the final netlist of a build folder, "
    "so that the chain is one flop shorter than the chain description gives it.")
parser.add_argument("build", nargs="?", default="build/ldpcd")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=200, help="flop bypassed, counted from scan_in, from 0")
args = parser.parse_args()

chains_path = os.path.join(args.build, "views", "ldpcd_scan_chains.txt")
netlist_path = os.path.join(args.build, "6_final.v")

# CHAIN ORDER
flops = {}
current = None
with open(chains_path) as chains:
    for line in chains:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 7:
            current = int(fields[1])
            flops[current] = []
        elif len(fields) == 2 and current is not None and fields[0] == str(len(flops[current])):
            flops[current].append(fields[1])
        else:
            sys.exit(f"scan_flop_bypassed: unreadable line in {chains_path}: {line.rstrip()}")
chain = flops.get(args.chain, [])
if not 0 < args.position < len(chain) - 1:
    sys.exit(f"scan_flop_bypassed: chain {args.chain} has no flop {args.position} with flops on both sides")
bypassed, following = chain[args.position], chain[args.position + 1]

with open(netlist_path) as netlist:
    text = netlist.read()

# The chain description gives the netlist's escaped identifiers without their
# backslash.
def scan_input(name):
    start = text.find(f"\\{name} ")
    if start < 0:
        sys.exit(f"scan_flop_bypassed: no instance {name} in {netlist_path}")
    match = re.compile(r"\.SCD\((\\\S+ |[^\s()]+)\s*\)").search(text, start, text.find(";", start))
    if match is None:
        sys.exit(f"scan_flop_bypassed: {name} has no SCD connection")
    return match

net = scan_input(bypassed).group(1)
match = scan_input(following)
text = text[:match.start(1)] + net + text[match.end(1):]

with open(netlist_path, "w") as netlist:
    netlist.write(text)
print(f"scan_flop_bypassed: chain {args.chain} {following} now shifts from {net.strip()}, {bypassed} is out of the chain")
