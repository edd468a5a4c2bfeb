# Flat netlist reader

import re

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


# Strip an escaped name to one form
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


# Read the top module of a flat structural netlist
class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
        if not start:
            raise NetlistError(f"{path} has no module {top}")
        end = text.find("endmodule", start.end())
        if end < 0:
            raise NetlistError(f"module {top} in {path} has no end")
        body = text[start.end():end]
        header_end = body.find(";")
        declarations = body[header_end + 1:]

        # Read the ports bit by bit
        self.inputs = set()
        self.outputs = set()
        for match in PORT.finditer(declarations):
            direction, high, low, names = match.groups()
            target = self.inputs if direction == "input" else self.outputs
            for name in names.split(","):
                name = net_name(name)
                if high is None:
                    target.add(name)
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        target.add(f"{name}[{bit}]")

        # Refuse continuous assignments, which the chain tracer does not follow
        if re.search(r"^\s*assign\b", declarations, re.M):
            raise NetlistError(f"module {top} has assign statements, which are not read")

        # Read the instances
        self.instances = []
        for match in INSTANCE.finditer(declarations):
            cell, name, connections = match.groups()
            if cell in KEYWORDS:
                continue
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections)}
            self.instances.append(Instance(cell, net_name(name), pins))
        if not self.instances:
            raise NetlistError(f"module {top} has no instances")

    def cells(self):
        return {instance.cell for instance in self.instances}
