#!/usr/bin/env python3
# Functional ECO patch from two netlists

import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "tests", "scan_shift"))
from liberty_cells import CellError, read_cells  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

CLONE_SUFFIX = re.compile(r"_clone\d+$")
GROUPS = 8
# Terms per weighted bit: n > 0 ANDs n uniform words (1 in 2^n), n < 0 ORs them
WEIGHTS = (1, 2, 3, -2, -3)
CONSTANT = re.compile(r"^1'b([01])$")


def progress(message):
    print(f"eco cones: {message}", flush=True)


# Expand a connection into its bits, most significant first
def connection_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


# Name an object as the database holds it
# An escaped Verilog name keeps its brackets as plain characters, which the database marks with a backslash.
def database_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


# One netlist with its drivers, leaves and endpoints
class Design:
    def __init__(self, path, cells, macros, held, ignored, is_start):
        progress(f"reading {path}")
        self.netlist = Netlist(path, "cpt")
        self.cells = cells
        self.driver = {}
        self.leaf = {}
        self.loads = {}
        self.endpoints = {}
        self.instances = {}
        for port in self.netlist.inputs:
            self.leaf[port] = ("port", port)
        for name in held:
            self.leaf[name] = ("const", held[name])
        for instance in self.netlist.instances:
            self.instances[instance.name] = instance
            cell = cells.get(instance.cell)
            register = CLONE_SUFFIX.sub("", instance.name) if is_start else instance.name
            if instance.cell in macros:
                self.read_macro(instance, macros[instance.cell])
                continue
            if cell is None:
                if any(net for net in instance.pins.values()):
                    raise NetlistError(f"{instance.name}: cell {instance.cell} has connections but no model")
                continue
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is not None:
                    self.loads.setdefault(net, []).append((instance.name, pin))
            if cell.kind == "logic":
                for pin in cell.outputs:
                    net = instance.pins.get(pin)
                    if net is not None:
                        self.driver[net] = (instance, pin)
                continue
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    self.leaf[net] = (cell.kind, register, pin)
            if cell.kind == "flop" and not CLONE_SUFFIX.search(instance.name):
                self.endpoints[("flop", register, "D")] = instance.pins.get("D")
        for port in self.netlist.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored):
                self.endpoints[("port", port)] = port

    def read_macro(self, instance, pins):
        for pin, direction in pins.items():
            text = instance.pins.get(pin)
            if text is None:
                continue
            bits = connection_bits(text)
            for index, net in enumerate(bits):
                bit = f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin
                if direction == "output":
                    self.leaf[net] = ("macro", instance.name, bit)
                else:
                    self.endpoints[("macro", instance.name, bit)] = net


# Read the macros' pin directions from their LEFs
def macro_pins(lef_paths):
    macros = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1).upper() in ("POWER", "GROUND"):
                    continue
                bus = re.match(r"(\w+)\[(\d+)\]$", pin.group(1))
                name = bus.group(1) if bus else pin.group(1)
                pins[name] = direction.group(1).lower() if direction else "input"
            macros[match.group(1)] = pins
    return macros


# Simulate a netlist's logic on random leaf values, many patterns at once
class Simulation:
    def __init__(self, design, width):
        self.design = design
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}

    def uniform(self, seed, width):
        digest = hashlib.sha256(seed.encode()).digest()
        value = 0
        for _ in range(width // 256 + 1):
            value = (value << 256) | int.from_bytes(digest, "little")
            digest = hashlib.sha256(digest).digest()
        return value & ((1 << width) - 1)

    # Give a leaf uniform values in the first group and a weight of its own in each later one
    # Uniform patterns alone rarely reach a decoded address with a narrow condition behind it.
    def leaf_value(self, key):
        if key[0] == "const":
            return self.mask if key[1] else 0
        group_width = self.width // GROUPS
        value = 0
        for group in range(GROUPS):
            seed = f"{key!r}/{group}"
            weight = 0 if group == 0 else int(hashlib.sha256(seed.encode()).hexdigest(), 16) % len(WEIGHTS)
            terms = [self.uniform(f"{seed}/{index}", group_width) for index in range(abs(WEIGHTS[weight]))]
            bits = terms[0]
            for term in terms[1:]:
                bits = bits & term if WEIGHTS[weight] > 0 else bits | term
            value |= bits << (group * group_width)
        return value

    def evaluate(self, tree, inputs):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return self.mask if tree[1] else 0
        if kind == "not":
            return ~self.evaluate(tree[1], inputs) & self.mask
        results = [self.evaluate(term, inputs) for term in tree[1]]
        value = results[0]
        for other in results[1:]:
            if kind == "and":
                value &= other
            elif kind == "or":
                value |= other
            else:
                value ^= other
        return value

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = CONSTANT.match(current)
            if constant:
                self.values[current] = self.mask if constant.group(1) == "1" else 0
                stack.pop()
                continue
            if current in self.design.leaf:
                self.values[current] = self.leaf_value(self.design.leaf[current])
                stack.pop()
                continue
            if current not in self.design.driver:
                raise NetlistError(f"net {current} has no driver")
            instance, pin = self.design.driver[current]
            cell = self.design.cells[instance.cell]
            missing = [instance.pins[name] for name in cell.inputs
                       if instance.pins.get(name) is not None and instance.pins[name] not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise NetlistError(f"combinational loop through {current}")
                stack.extend(missing)
                continue
            inputs = {name: self.values[instance.pins[name]] for name in cell.inputs if instance.pins.get(name)}
            self.values[current] = self.evaluate(cell.functions[pin].tree, inputs)
            stack.pop()
        return self.values[net]


# Copy the changed cones, reusing start nets of equal value
class Patch:
    def __init__(self, new, new_simulation, start, start_simulation, prefix):
        self.new = new
        self.simulation = new_simulation
        self.prefix = prefix
        self.mapping = {}
        self.instances = []
        self.nets = []
        self.reused = {}
        self.count = 0
        self.by_value = {}
        ports = set(start.netlist.inputs) | set(start.netlist.outputs)
        for net in list(start.driver) + list(start.leaf):
            if CONSTANT.match(net) or start.leaf.get(net, ("",))[0] == "const":
                continue
            value = start_simulation.value(net)
            if value in (0, new_simulation.mask):
                continue
            # Prefer a cell's output to a port's own net, which only its port buffer may load
            if value not in self.by_value or (self.by_value[value] in ports and net not in ports):
                self.by_value[value] = net

    def net_for(self, net):
        if net in self.mapping:
            return self.mapping[net]
        constant = CONSTANT.match(net)
        if constant:
            raise NetlistError(f"the new cone needs the constant {net}, which the patch does not place")
        value = self.simulation.value(net)
        if value in self.by_value:
            self.mapping[net] = ("start", self.by_value[value])
            self.reused[net] = self.by_value[value]
            return self.mapping[net]
        if net in self.new.leaf:
            raise NetlistError(f"leaf {self.new.leaf[net]} of the new cone has no equal net in the start design")
        instance, pin = self.new.driver[net]
        cell = self.new.cells[instance.cell]
        index = self.count
        self.count += 1
        name = f"{self.prefix}_{index}"
        output = f"{self.prefix}_net_{index}"
        self.mapping[net] = ("new", output)
        self.nets.append(output)
        connections = {pin: ("new", output)}
        for input_pin in cell.inputs:
            if instance.pins.get(input_pin) is not None:
                connections[input_pin] = self.net_for(instance.pins[input_pin])
        self.instances.append({"name": name, "master": instance.cell, "from": instance.name,
                               "pins": connections})
        return self.mapping[net]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Find the registers whose next state changed and write the patch")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that only the layout drives")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = int(value)
    macros = macro_pins(arguments.lef)
    names = set()
    for path in (arguments.start, arguments.new):
        with open(path) as handle:
            names |= set(re.findall(r"\b\w+_ASAP7_75t_(?:R|L|SL)\b", handle.read()))
    cells, missing = read_cells(names, os.environ["FLOW_HOME"])
    progress(f"{len(cells)} cell models, {len(missing)} cells without logic")

    start = Design(arguments.start, cells, macros, held, arguments.ignore, True)
    new = Design(arguments.new, cells, macros, held, arguments.ignore, False)
    start_simulation = Simulation(start, arguments.patterns)
    new_simulation = Simulation(new, arguments.patterns)

    # Compare every endpoint's value
    changed = []
    only_new = sorted(set(new.endpoints) - set(start.endpoints), key=repr)
    only_start = sorted(set(start.endpoints) - set(new.endpoints), key=repr)
    for key in sorted(set(new.endpoints) & set(start.endpoints), key=repr):
        if new_simulation.value(new.endpoints[key]) != start_simulation.value(start.endpoints[key]):
            changed.append(key)
    progress(f"{len(new.endpoints)} endpoints compared on {arguments.patterns} patterns, {len(changed)} changed")
    for key in changed:
        progress(f"changed: {key}")
    if only_new or only_start:
        for key in only_new:
            progress(f"only in the new netlist: {key}")
        for key in only_start:
            progress(f"only in the start netlist: {key}")
        raise NetlistError("the endpoints differ, and this script patches only the next state of kept registers")
    unsupported = [key for key in changed if key[0] != "flop"]
    if unsupported:
        raise NetlistError(f"changed endpoints other than register inputs: {unsupported}")

    # Build the patch
    patch = Patch(new, new_simulation, start, start_simulation, arguments.prefix)
    connections = []
    for key in changed:
        connections.append({"register": key[1], "pin": key[2], "net": patch.net_for(new.endpoints[key])})
    progress(f"patch: {len(patch.instances)} new cells, {len(patch.reused)} start nets reused")

    # Write the patch as database commands
    with open(arguments.tcl, "w") as handle:
        handle.write("# Functional patch written by flow/eco_cones.py\n")
        handle.write(f"# start {arguments.start}, new {arguments.new}\n\n")
        handle.write("set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\n")
        handle.write("set eco_new_cells {}\nset eco_cut_nets {}\n\n")
        for net in patch.nets:
            handle.write(f"eco_net_create {tcl_word(net)}\n")
        for instance in patch.instances:
            handle.write(f"lappend eco_new_cells [eco_inst_create {instance['master']} {tcl_word(instance['name'])}]\n")
            for pin, (kind, net) in instance["pins"].items():
                target = net if kind == "new" else database_name(net)
                handle.write(f"eco_connect {tcl_word(instance['name'])} {pin} {tcl_word(target)}\n")
        for connection in connections:
            kind, net = connection["net"]
            target = net if kind == "new" else database_name(net)
            handle.write(f"lappend eco_cut_nets [eco_reconnect {tcl_word(database_name(connection['register']))} "
                         f"{connection['pin']} {tcl_word(target)}]\n")
    report = {
        "patterns": arguments.patterns,
        "endpoints": len(new.endpoints),
        "changed": [list(key) for key in changed],
        "new_cells": [{"name": item["name"], "master": item["master"], "from": item["from"]}
                      for item in patch.instances],
        "reused_nets": patch.reused,
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    progress(f"wrote {arguments.tcl} and {arguments.report}")


if __name__ == "__main__":
    try:
        main()
    except (CellError, NetlistError, OSError, KeyError) as error:
        print(f"eco cones: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
