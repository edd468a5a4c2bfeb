# Netlist logic for ECOs

import fnmatch
import hashlib
import re

from liberty_cells import CellError, read_cells  # noqa: F401
from netlist import Netlist, NetlistError

CLONE_SUFFIX = re.compile(r"_clone\d+$")
GROUPS = 8
# Terms per weighted bit: n > 0 ANDs n uniform words (1 in 2^n), n < 0 ORs them
WEIGHTS = (1, 2, 3, -2, -3)
CONSTANT = re.compile(r"^1'b([01])$")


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
