#!/usr/bin/env python3
# Spare-cell map of a metal-only ECO

import argparse
import hashlib
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "tests", "scan_shift"))
sys.path.insert(0, HERE)
from eco_logic import CellError, Design, NetlistError, Simulation, macro_pins, read_cells  # noqa: E402
from netlist import Instance  # noqa: E402


def progress(message):
    print(f"eco spares: {message}", flush=True)


# Read the spare kinds and their masters from the flow's settings
def spare_masters(settings_path):
    with open(settings_path) as handle:
        text = handle.read()
    block = re.search(r"set spare_mix \{(.*?)\n\}", text, re.S)
    if not block:
        raise NetlistError(f"{settings_path} has no spare_mix")
    masters = {}
    for kind, _count, names in re.findall(r"^\s*(\w+)\s+(\d+)\s+\{([^}]*)\}", block.group(1), re.M):
        names = names.split()
        masters[kind] = names[0]
        if len(names) > 1:
            for name in names:
                function = re.match(r"^([A-Z0-9]+?)x", name).group(1).lower()
                masters.setdefault(function, name)
    return masters


# Read the map: flops, gates and rewired pins
def read_map(path):
    flops, gates, rewires = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "flop" and len(words) == 5:
                flops.append({"name": words[1], "register": words[2], "D": words[3], "QN": words[4]})
            elif words[0] == "gate" and len(words) >= 5:
                pins = dict(word.split("=", 1) for word in words[4:])
                gates.append({"name": words[1], "kind": words[2], "output": words[3], "pins": pins})
            elif words[0] == "rewire" and len(words) == 4:
                rewires.append({"instance": words[1], "pin": words[2], "net": words[3]})
            else:
                raise NetlistError(f"{where}: cannot read '{line.strip()}'")
    return flops, gates, rewires


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="Check a spare-cell map against the patched netlist")
    parser.add_argument("--map", required=True)
    parser.add_argument("--start", required=True, help="final netlist of the released layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--settings", default=os.path.join(HERE, "settings.tcl"))
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that only the layout drives")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--bias", nargs="*", default=[],
                        help="BUS[HIGH:LOW]=V1,V2: drive a bus in two thirds of the patterns to these values, "
                             "or to one of them with one bit flipped")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    flops, gates, rewires = read_map(arguments.map)
    masters = spare_masters(arguments.settings)
    progress(f"{len(flops)} flops, {len(gates)} gates and {len(rewires)} rewired pins in {arguments.map}")
    held = dict((item.split("=")[0], int(item.split("=")[1])) for item in arguments.hold)
    names = set(masters.values())
    for path in (arguments.start, arguments.new):
        with open(path) as handle:
            names |= set(re.findall(r"\b\w+_ASAP7_75t_(?:R|L|SL)\b", handle.read()))
    cells, missing = read_cells(names, os.environ["FLOW_HOME"])
    macros = macro_pins(arguments.lef)
    progress(f"reading {arguments.start} and {arguments.new}")
    start = Design(arguments.start, cells, macros, held, arguments.ignore, True)
    new = Design(arguments.new, cells, macros, held, arguments.ignore, False)

    # Name the map's nets: a net of the start netlist keeps its name, any other is new
    known = set(start.driver) | set(start.leaf) | set(start.loads)
    outputs = {gate["output"] for gate in gates} | {flop["QN"] for flop in flops}
    new_nets = {}

    def net_of(name, driven=False):
        if name in known:
            if driven:
                raise NetlistError(f"net {name} already has a driver in the start netlist")
            return name
        if name not in outputs:
            raise NetlistError(f"net {name} is neither in the start netlist nor driven by the map")
        new_nets.setdefault(name, f"{arguments.prefix}_{name}")
        return new_nets[name]

    # Add the flops, each a leaf under the patched RTL's register name
    by_plain = {plain(name): name for name in new.instances}
    for flop in flops:
        register = by_plain.get(flop["register"])
        if register is None:
            raise NetlistError(f"register {flop['register']} is not in {arguments.new}")
        if ("flop", register, "D") in start.endpoints:
            raise NetlistError(f"register {flop['register']} is already in the start netlist")
        start.leaf[net_of(flop["QN"], True)] = ("flop", register, "QN")
        start.endpoints[("flop", register, "D")] = net_of(flop["D"])

    # Add the gates
    for gate in gates:
        master = masters.get(gate["kind"])
        if master is None or gate["kind"] == "sdfh":
            raise NetlistError(f"gate {gate['name']}: no spare logic kind {gate['kind']}")
        cell = cells[master]
        if len(cell.outputs) != 1 or set(gate["pins"]) != set(cell.inputs):
            raise NetlistError(f"gate {gate['name']}: {master} has inputs {cell.inputs}, the map gives {sorted(gate['pins'])}")
        pins = {pin: net_of(net) for pin, net in gate["pins"].items()}
        pins[cell.outputs[0]] = net_of(gate["output"], True)
        instance = Instance(master, f"{arguments.prefix}_{gate['name']}", pins)
        start.driver[pins[cell.outputs[0]]] = (instance, cell.outputs[0])
        gate["master"] = master
        gate["output_pin"] = cell.outputs[0]

    # Rewire the named pins
    by_plain = {plain(name): instance for name, instance in start.instances.items()}
    cut = {}
    for rewire in rewires:
        instance = by_plain.get(rewire["instance"])
        if instance is None or rewire["pin"] not in instance.pins:
            raise NetlistError(f"no pin {rewire['instance']}/{rewire['pin']} in the start netlist")
        cut.setdefault(instance.pins[rewire["pin"]], []).append(f"{rewire['instance']}/{rewire['pin']}")
        instance.pins[rewire["pin"]] = net_of(rewire["net"])

    # Compare every endpoint of the patched start netlist with the patched RTL's
    # The weighted patterns seldom reach a full address decode, so a biased bus drives both netlists' ports
    # to the decoded words in most patterns.
    start_simulation = Simulation(start, arguments.patterns)
    new_simulation = Simulation(new, arguments.patterns)
    for item in arguments.bias:
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]=([\d,]+)$", item)
        if not match:
            raise NetlistError(f"cannot read the bias {item}")
        bus, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        values = [int(value) for value in match.group(4).split(",")]
        width = high - low + 1
        bits = [start_simulation.value(f"{bus}[{low + index}]") for index in range(width)]
        for pattern in range(arguments.patterns):
            digest = hashlib.sha256(f"{item}/{pattern}".encode()).digest()
            if digest[0] % 3 == 0:
                continue
            word = values[digest[1] % len(values)]
            if digest[0] % 3 == 2:
                word ^= 1 << (digest[2] % width)
            for index in range(width):
                if (word >> index) & 1:
                    bits[index] |= 1 << pattern
                else:
                    bits[index] &= ~(1 << pattern)
        for index in range(width):
            start_simulation.values[f"{bus}[{low + index}]"] = bits[index]
            new_simulation.values[f"{bus}[{low + index}]"] = bits[index]
        progress(f"{bus}[{high}:{low}] driven to {item.split('=')[1]} or a bit away in about two thirds of the patterns")
    # Spare flops that the map leaves unused stay tied and are no endpoints
    mapped = {flop["register"] for flop in flops}
    for key in [key for key in start.endpoints if key[0] == "flop" and plain(key[1]).startswith("spare")]:
        if plain(key[1]) not in mapped:
            del start.endpoints[key]
    only_new = sorted(set(new.endpoints) - set(start.endpoints), key=repr)
    only_start = sorted(set(start.endpoints) - set(new.endpoints), key=repr)
    for key in only_new:
        progress(f"only in the patched RTL's netlist: {key}")
    for key in only_start:
        progress(f"only in the patched start netlist: {key}")
    differ = [key for key in sorted(set(new.endpoints) & set(start.endpoints), key=repr)
              if new_simulation.value(new.endpoints[key]) != start_simulation.value(start.endpoints[key])]
    for key in differ:
        progress(f"differs: {key}")
    progress(f"{len(new.endpoints)} endpoints compared on {arguments.patterns} patterns, {len(differ)} differ")
    if only_new or only_start or differ:
        raise NetlistError("the patched start netlist does not match the patched RTL's netlist")

    # Write the patch for the layout
    reused = sorted({net for gate in gates for net in gate["pins"].values() if net in known}
                    | {net for net in cut} | {flop["D"] for flop in flops if flop["D"] in known})
    with open(arguments.tcl, "w") as handle:
        handle.write(f"# Spare-cell patch written by flow/eco_spares.py from {arguments.map}\n")
        handle.write("set eco_flops {\n")
        for flop in flops:
            handle.write(f"  {{{flop['name']} {{{flop['register']}}} {net_of(flop['D'])} {net_of(flop['QN'])}}}\n")
        handle.write("}\nset eco_gates {\n")
        for gate in gates:
            pins = " ".join(f"{pin} {net_of(net)}" for pin, net in sorted(gate["pins"].items()))
            handle.write(f"  {{{gate['name']} {gate['kind']} {gate['output_pin']} {net_of(gate['output'])} {{{pins}}}}}\n")
        handle.write("}\nset eco_rewires {\n")
        for rewire in rewires:
            handle.write(f"  {{{{{rewire['instance']}}} {rewire['pin']} {net_of(rewire['net'])}}}\n")
        handle.write("}\n")
        handle.write(f"set eco_new_nets {{{' '.join(sorted(new_nets.values()))}}}\n")
        handle.write(f"set eco_start_nets {{{' '.join(reused)}}}\n")
    report = {"patterns": arguments.patterns, "endpoints": len(new.endpoints),
              "new_nets": sorted(new_nets.values()), "start_nets": reused,
              "cut": cut, "gates": [{key: gate[key] for key in ("name", "kind", "master", "output", "pins")} for gate in gates],
              "flops": flops, "rewires": rewires}
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    progress(f"{len(new_nets)} new nets, {len(reused)} nets of the start netlist reused")
    progress(f"wrote {arguments.tcl} and {arguments.report}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CellError, NetlistError, OSError, KeyError) as error:
        print(f"eco spares: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
