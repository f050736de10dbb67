#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of ldpcd, for a routed database.

The registers, clock gates, macros and ports of the two netlists are matched by
name. Every net gets a structural signature that runs back to those boundaries
through the combinational gates, with buffers passed through. An input pin of a
sequential cell or an output port is changed where its signature differs. Its
new cone is copied gate by gate, except where the old netlist already has a net
of the same signature whose driver is still in the routed database: that net is
reused. The patch is written as JSON for eco/eco.tcl. The start cells that
the patch leaves without a load, on the start database's own netlist, are
written as a report of their own, for the edit to be checked against.
"""
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict


# LIBERTY
def read_liberty(paths):
    """Output pins and the kind of each cell: comb, buffer, sequential or tie."""
    cells = {}
    for path in paths:
        cell = None
        depth = 0
        group = None
        with open(path) as file:
            for line in file:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
                if match and depth == 1:
                    cell = {"outputs": set(), "sequential": False, "function": {}}
                    cells[match.group(1)] = cell
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
                if match and cell is not None and depth == 2:
                    group = match.group(2)
                if cell is not None and depth == 2 and re.match(r'(ff|ff_bank|latch|latch_bank|statetable|clock_gating_integrated_cell)\b', stripped):
                    cell["sequential"] = True
                if cell is not None and depth == 3 and group is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match and match.group(1) == "output":
                        cell["outputs"].add(group)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        cell["function"][group] = match.group(1).strip()
                depth += line.count("{") - line.count("}")
                if depth <= 1:
                    cell = None
                if depth <= 2:
                    group = None
    return cells


GENERIC_OUTPUTS = {"Y", "Q"}


def generic_cell(master):
    """Yosys's internal gates and flops, as left by synthesis without ABC."""
    sequential = re.match(r"\$_(S?DFF|DFFE|SDFFE|SDFFCE|ALDFF|DFFSR|DLATCH|SR)", master) is not None
    function = {"Y": "A"} if master == "$_BUF_" else {}
    return {"outputs": GENERIC_OUTPUTS, "sequential": sequential, "function": function}


def cell_kind(library, master):
    if master.startswith("$_") and master not in library:
        library[master] = generic_cell(master)
    cell = library.get(master)
    if cell is None:
        raise SystemExit(f"cone_patch: no Liberty for cell {master}")
    if cell["sequential"] or master.startswith("RM_"):
        return "sequential"
    if not cell["outputs"]:
        return "physical"
    functions = set(cell["function"].values())
    if functions == {"0"} or functions == {"1"}:
        return "tie"
    if len(cell["outputs"]) == 1 and functions == {"A"}:
        return "buffer"
    return "comb"


# NETLIST
class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.ports = {}          # port bit -> direction
        self.cells = {}          # name -> (master, {pin bit: net})
        self.driver = {}         # net -> (kind, name, pin)
        self.loads = defaultdict(list)
        self.read(path)

    @staticmethod
    def unescape(name):
        name = name.strip()
        return name[1:].strip() if name.startswith("\\") else name

    def expand(self, text, widths):
        """Nets of a connection, most significant first."""
        text = text.strip()
        if text.startswith("{"):
            parts = re.findall(r"\\\S+|[^,\s{}]+", text[1:-1])
            nets = []
            for part in parts:
                nets += self.expand(part, widths)
            return nets
        if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", text):
            width, value = text.split("'")
            if value[0] == "h":
                bits = "".join("xxxx" if digit in "xX" else "zzzz" if digit in "zZ" else bin(int(digit, 16))[2:].zfill(4)
                               for digit in value[1:])
            else:
                bits = value[1:].lower()
            bits = bits.rjust(int(width), "0")
            return ["1'b" + bit for bit in bits[-int(width):]]
        name = self.unescape(text)
        match = re.fullmatch(r"([^\s\[]+)\[(\d+):(\d+)\]", name)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        widths = {}
        for kind, high, low, names in re.findall(r"\b(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text):
            for name in names.split(","):
                name = self.unescape(name)
                if high:
                    widths[name] = (int(high), int(low))
                if kind in ("input", "output"):
                    for bit in self.expand(name, widths):
                        self.ports[bit] = kind
        # An assignment joins two nets, and is taken as a buffer.
        aliases = 0
        for target, source in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?);", text, flags=re.S):
            targets = self.expand(target, widths)
            sources = self.expand(source, widths)
            if len(targets) != len(sources):
                raise SystemExit(f"cone_patch: assignment of {len(sources)} bits to {len(targets)}")
            for target_net, source_net in zip(targets, sources):
                aliases += 1
                cell_kind(self.library, "$_BUF_")
                self.cells[f"$assign{aliases}"] = ("$_BUF_", {"A": source_net, "Y": target_net})
        text = re.sub(r"\bassign\s+.+?;", "", text, flags=re.S)
        for master, name, body in re.findall(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            master = self.unescape(master)
            cell_kind(self.library, master)
            name = self.unescape(name)
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                if not connection.strip():
                    continue
                nets = self.expand(connection, widths)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            self.cells[name] = (master, pins)
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit, None)
        for name, (master, pins) in self.cells.items():
            outputs = self.library[master]["outputs"]
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    if net in self.driver:
                        raise SystemExit(f"cone_patch: {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return cell_kind(self.library, self.cells[name][0])

    def inputs(self, name):
        master, pins = self.cells[name]
        outputs = self.library[master]["outputs"]
        return {pin: net for pin, net in pins.items() if pin.split("[")[0] not in outputs}

    def signatures(self):
        """Signature of every net, by an iterative walk from the boundaries."""
        signature = {}

        def base(master):
            return re.sub(r"_\d+$", "", master)

        def leaf(net):
            if net.startswith("1'b"):
                return "const " + net[3:]
            source = self.driver.get(net)
            if source is None:
                return "undriven " + net
            kind, name, pin = source
            if kind == "port":
                return "port " + name
            cell_type = self.kind(name)
            if cell_type == "sequential":
                return f"reg {name} {pin}"
            if cell_type == "tie":
                return "const " + self.library[self.cells[name][0]]["function"][pin.split("[")[0]]
            return None

        for start in list(self.driver) + [net for net in self.loads]:
            if start in signature:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in signature:
                    stack.pop()
                    continue
                value = leaf(net)
                if value is not None:
                    signature[net] = value
                    stack.pop()
                    continue
                _, name, pin = self.driver[net]
                inputs = self.inputs(name)
                missing = [source for source in inputs.values() if source not in signature]
                if missing:
                    if len(stack) > 200000:
                        raise SystemExit("cone_patch: combinational loop")
                    stack.extend(missing)
                    continue
                if self.kind(name) == "buffer":
                    signature[net] = signature[inputs["A"]]
                else:
                    words = [base(self.cells[name][0]), pin] + [f"{key}={signature[inputs[key]]}" for key in sorted(inputs)]
                    signature[net] = "gate " + hashlib.sha1(" ".join(words).encode()).hexdigest()
                stack.pop()
        return signature


# START CELLS THAT MAY LEAVE
def leaving_cells(netlist, released, reused):
    """Gates of NETLIST whose every load is a released pin or another leaving gate.

    RELEASED holds the (instance, pin) inputs that the patch connects anew and
    REUSED the (instance, pin) outputs that the new cones read.
    """
    outputs = defaultdict(list)
    for net, (kind, name, pin) in netlist.driver.items():
        if kind == "cell":
            outputs[name].append(net)
    leaving = set()

    def dead(net):
        if netlist.ports.get(net) == "output":
            return False
        kind, name, pin = netlist.driver[net]
        if (name, pin) in reused:
            return False
        return all((load, pin) in released or load in leaving for load, pin in netlist.loads.get(net, []))

    pending = [netlist.cells[name][1][pin] for name, pin in released
               if name in netlist.cells and pin in netlist.cells[name][1]]
    while pending:
        source = netlist.driver.get(pending.pop())
        if source is None or source[0] != "cell":
            continue
        name = source[1]
        if name in leaving or name.startswith("$assign") or netlist.kind(name) not in ("comb", "buffer", "tie"):
            continue
        if all(dead(net) for net in outputs[name]):
            leaving.add(name)
            pending.extend(netlist.inputs(name).values())
    return leaving


# PATCH
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the start database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old-generic", required=True, help="the start's netlist without ABC (eco/generic_synth.ys)")
    parser.add_argument("--new-generic", required=True, help="the changed RTL's netlist without ABC")
    parser.add_argument("--database-cells", required=True, help="instance and master per line, from the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--start-final", required=True, help="the start database's own netlist (6_final.v)")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--output", required=True)
    parser.add_argument("--may-remove", required=True, help="report of the start cells that may leave")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    old_signature = old.signatures()
    new_signature = new.signatures()

    database = {}
    for line in open(args.database_cells):
        name, master = line.rsplit(maxsplit=1)
        database[name] = master

    # Old nets whose driver is still in the database, by signature. A gate is
    # preferred to a buffer, and a cell to a port.
    reusable = {}
    for net, (kind, name, pin) in sorted(old.driver.items()):
        value = old_signature[net]
        if kind == "cell" and name not in database:
            continue
        rank = 0 if kind == "cell" and old.kind(name) != "buffer" else 1
        if value not in reusable or rank < reusable[value][0]:
            reusable[value] = (rank, ["port", name] if kind == "port" else ["pin", name, pin])

    # Endpoints: inputs of registers, clock gates and macros, and output ports.
    def endpoints(netlist):
        points = {}
        for name, (master, pins) in netlist.cells.items():
            if netlist.kind(name) == "sequential":
                for pin, net in netlist.inputs(name).items():
                    points[(name, pin)] = net
        for bit, direction in netlist.ports.items():
            if direction == "output":
                points[("port", bit)] = bit
        return points

    old_points = endpoints(old)
    new_points = endpoints(new)
    sequential_new = sorted(name for name in new.cells if new.kind(name) == "sequential" and name not in old.cells)
    sequential_removed = sorted(name for name in old.cells if old.kind(name) == "sequential" and name not in new.cells)
    for name in sequential_new + sequential_removed:
        if "u_macro" in name:
            raise SystemExit(f"cone_patch: macro {name} added or removed")
    missing = [name for name in old.cells if old.kind(name) == "sequential" and name in new.cells and name not in database]
    if missing:
        raise SystemExit(f"cone_patch: registers of the old netlist missing from the database: {missing[:5]}")

    # CHANGED ENDPOINTS
    # Decided on the netlists without ABC, whose unchanged logic keeps its
    # structure. A register that only the mapped netlists name is compared
    # there. Of a register that stays, only D and pins whose mapped cone
    # differs are connected again, so that no clock or reset pin leaves its
    # tree.
    old_generic = Netlist(args.old_generic, library)
    new_generic = Netlist(args.new_generic, library)
    old_generic_signature = old_generic.signatures()
    new_generic_signature = new_generic.signatures()
    old_generic_points = endpoints(old_generic)
    new_generic_points = endpoints(new_generic)
    generic_changed = set()
    for point, net in new_generic_points.items():
        if point not in old_generic_points:
            generic_changed.add(point[0] if point[0] != "port" else point)
        elif old_generic_signature[old_generic_points[point]] != new_generic_signature[net]:
            generic_changed.add(point[0] if point[0] != "port" else point)

    changed = []
    compared_mapped = []
    for point, net in sorted(new_points.items()):
        name, pin = point
        if name in sequential_new:
            changed.append(point)
            continue
        mapped_differs = point not in old_points or old_signature[old_points[point]] != new_signature[net]
        if name == "port":
            known = point in new_generic_points
            differs = point in generic_changed if known else mapped_differs
        elif name in new_generic.cells:
            differs = name in generic_changed and (pin == "D" or mapped_differs)
        else:
            compared_mapped.append(name)
            differs = mapped_differs
        if differs:
            changed.append(point)
    for name in sorted(set(compared_mapped)):
        print(f"cone_patch: {name} is not in the netlists without ABC, compared mapped")

    # Cone copy
    created = {}
    resolved = {}
    counter = [0]

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if net.startswith("1'b"):
            reference = ["const", net[3:]]
        else:
            source = new.driver.get(net)
            if source is None:
                raise SystemExit(f"cone_patch: {net} has no driver in the new netlist")
            kind, name, pin = source
            value = new_signature[net]
            if kind == "port":
                reference = ["port", name]
            elif value.startswith("const "):
                reference = ["const", value.split()[1]]
            elif new.kind(name) == "sequential":
                reference = ["pin", name, pin]
            elif value in reusable:
                reference = reusable[value][1]
            elif new.kind(name) == "buffer":
                reference = resolve(new.inputs(name)["A"])
            else:
                if name not in created:
                    counter[0] += 1
                    cell_name = f"{args.prefix}{counter[0]}"
                    created[name] = {"name": cell_name, "master": new.cells[name][0], "from": name, "pins": {}}
                    for input_pin, input_net in sorted(new.inputs(name).items()):
                        created[name]["pins"][input_pin] = resolve(input_net)
                reference = ["pin", created[name]["name"], pin]
        resolved[net] = reference
        return reference

    sys.setrecursionlimit(100000)
    connections = []
    for point in changed:
        name, pin = point
        reference = resolve(new_points[point])
        connections.append({"inst": name, "pin": pin, "ref": reference})

    registers = [{"name": name, "master": new.cells[name][0]} for name in sequential_new]
    changed_registers = sorted({point[0] for point in changed if point[0] != "port" and point[0] not in sequential_new})
    patch = {
        "new_registers": registers,
        "removed_registers": sequential_removed,
        "changed_registers": changed_registers,
        "changed_ports": sorted(point[1] for point in changed if point[0] == "port"),
        "cells": sorted(created.values(), key=lambda cell: int(cell["name"][len(args.prefix):])),
        "connections": connections,
    }
    with open(args.output, "w") as file:
        json.dump(patch, file, indent=1)
    print(f"cone_patch: {len(old.cells)} cells old, {len(new.cells)} new; "
          f"{len(registers)} registers added, {len(sequential_removed)} removed, "
          f"{len(changed_registers)} changed, {len(patch['changed_ports'])} output ports changed; "
          f"{len(created)} gates to copy, {len(connections)} endpoint pins to connect")
    for register in changed_registers:
        print(f"cone_patch: changed {register}")

    # START CELLS THAT MAY LEAVE
    # Found on the start database's own netlist, which holds the flow's
    # buffers too, so that the edit's removals can be checked against it.
    routed = Netlist(args.start_final, library)
    released = {(name, pin) for name, pin in changed if name != "port"}
    references = [cell["pins"][pin] for cell in created.values() for pin in cell["pins"]]
    references += [connection["ref"] for connection in connections]
    reused = {(reference[1], reference[2]) for reference in references if reference[0] == "pin"}
    leaving = leaving_cells(routed, released, reused)
    reused_cells = leaving_cells(routed, released, set()) - leaving
    with open(args.may_remove, "w") as file:
        for name in sorted(leaving):
            file.write(f"{name} {routed.cells[name][0]}\n")
    print(f"cone_patch: {len(leaving)} start cells may leave the database, "
          f"{len(reused_cells)} more stay because the new cones read them")


if __name__ == "__main__":
    main()
