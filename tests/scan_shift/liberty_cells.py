# Kit cell models from Liberty

import glob
import gzip
import os
import re
import sys

KIT_SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


class CellError(Exception):
    pass


# Read the RVT cells' Liberty text at the slow corner
def library_texts(flow_home):
    texts = []
    for group in LIBRARY_GROUPS:
        pattern = os.path.join(flow_home, "platforms/asap7/lib/NLDM", f"asap7sc7p5t_{group}_RVT_SS_*.lib*")
        paths = sorted(glob.glob(pattern))
        if not paths:
            raise CellError(f"no Liberty file matches {pattern}")
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                texts.append(handle.read())
    return texts


# Index the cell groups of the library texts
CELL_START = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")


def cell_index(texts):
    index = {}
    for text in texts:
        for match in CELL_START.finditer(text):
            index.setdefault(match.group(1), (text, match.start(), match.end()))
    return index


# Cut one cell group out of its library text
def cell_text(index, name):
    if name not in index:
        return None
    text, start, body = index[name]
    depth = 0
    in_string = False
    for position in range(body - 1, len(text)):
        character = text[position]
        if in_string:
            if character == '"':
                in_string = False
        elif character == '"':
            in_string = True
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise CellError(f"unterminated cell group {name}")


# Split Liberty text into tokens
TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*"):
            continue
        if token.startswith('"'):
            token = token[1:-1]
        yield token


# Hold one Liberty group
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Parse one group and its statements
def parse_group(stream):
    kind = next(stream)
    if next(stream) != "(":
        raise CellError(f"group {kind} has no argument list")
    arguments = []
    for token in stream:
        if token == ")":
            break
        if token != ",":
            arguments.append(token)
    if next(stream) != "{":
        raise CellError(f"group {kind} has no body")
    group = Group(kind, arguments)
    parse_body(stream, group)
    return group


def parse_body(stream, group):
    pending = []
    for token in stream:
        if token == "}":
            return
        if token == ";":
            pending = []
            continue
        if token == ":":
            value = next(stream)
            if pending:
                group.attributes[pending[-1]] = value
            pending = []
            continue
        if token == "(":
            arguments = []
            for inner in stream:
                if inner == ")":
                    break
                if inner != ",":
                    arguments.append(inner)
            following = next(stream)
            if following == "{":
                child = Group(pending[-1] if pending else "", arguments)
                parse_body(stream, child)
                group.groups.append(child)
            pending = []
            continue
        if token == "{":
            child = Group(pending[-1] if pending else "", [])
            parse_body(stream, child)
            group.groups.append(child)
            pending = []
            continue
        pending.append(token)
    raise CellError(f"group {group.kind} is not closed")


# Parse a Liberty Boolean function
class Expression:
    def __init__(self, text):
        self.text = text
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        leftover = re.sub(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\s", "", text)
        if leftover:
            raise CellError(f"function {text!r} has unknown characters {leftover!r}")
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.items):
            raise CellError(f"function {text!r} is not parsed to its end")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() in ("*", "&") or (self.peek() not in (None, ")", "+", "|", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        item = self.take()
        if item == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise CellError(f"function {self.text!r} has an unbalanced parenthesis")
            return node
        if item in ("0", "1"):
            return ("const", int(item))
        if item is None or not re.match(r"[A-Za-z_]", item):
            raise CellError(f"function {self.text!r} has {item!r} where a name belongs")
        return ("var", item)

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        if node[0] == "not":
            return self.names(node[1])
        return set().union(*(self.names(term) for term in node[1]))

    def verilog(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return node[1]
        if node[0] == "const":
            return f"1'b{node[1]}"
        if node[0] == "not":
            return f"~{self.verilog(node[1])}"
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[node[0]]
        return "(" + operator.join(self.verilog(term) for term in node[1]) + ")"

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return values[node[1]]
        if node[0] == "const":
            return node[1]
        if node[0] == "not":
            return 1 - self.evaluate(values, node[1])
        results = [self.evaluate(values, term) for term in node[1]]
        if node[0] == "and":
            return int(all(results))
        if node[0] == "or":
            return int(any(results))
        return sum(results) % 2


# Describe one kit cell by its pins, functions and state element
class Cell:
    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.state = None
        self.gate_roles = {}
        for pin in group.children("pin"):
            pin_name = pin.arguments[0]
            direction = pin.attributes.get("direction")
            if direction == "input":
                self.inputs.append(pin_name)
            elif direction == "output":
                self.outputs.append(pin_name)
                function = pin.attributes.get("function") or pin.attributes.get("state_function")
                if function is None:
                    raise CellError(f"{name}: output {pin_name} has no function")
                self.functions[pin_name] = Expression(function)
            elif direction != "internal":
                raise CellError(f"{name}: pin {pin_name} has direction {direction}")
            for role in ("clock", "enable", "test", "out"):
                if pin.attributes.get(f"clock_gate_{role}_pin") == "true":
                    self.gate_roles[role] = pin_name
        if group.children("bus") or group.children("bundle"):
            raise CellError(f"{name}: bus pins are not modelled")
        gating = group.attributes.get("clock_gating_integrated_cell")
        flops = group.children("ff")
        latches = group.children("latch")
        if gating is not None:
            if gating != "latch_posedge_precontrol" or set(self.gate_roles) != {"clock", "enable", "test", "out"}:
                raise CellError(f"{name}: clock gate kind {gating} is not modelled")
            self.state = ("gate", "IQ")
        elif flops:
            flop = flops[0]
            for unsupported in ("clear", "preset"):
                if unsupported in flop.attributes:
                    raise CellError(f"{name}: flop with {unsupported} is not modelled")
            clock = Expression(flop.attributes["clocked_on"]).tree
            if clock[0] == "var":
                edge = ("posedge", clock[1])
            elif clock[0] == "not" and clock[1][0] == "var":
                edge = ("negedge", clock[1][1])
            else:
                raise CellError(f"{name}: clock {flop.attributes['clocked_on']!r} is not modelled")
            self.state = ("flop", flop.arguments, edge, Expression(flop.attributes["next_state"]))
        elif latches:
            latch = latches[0]
            for unsupported in ("clear", "preset"):
                if unsupported in latch.attributes:
                    raise CellError(f"{name}: latch with {unsupported} is not modelled")
            self.state = ("latch", latch.arguments, Expression(latch.attributes["enable"]),
                          Expression(latch.attributes["data_in"]))
        elif group.children("statetable"):
            raise CellError(f"{name}: state table without a known cell kind")

    @property
    def kind(self):
        return "logic" if self.state is None else self.state[0]

    # Tell a buffer or an inverter from other logic
    def single_input_function(self):
        if self.state is not None or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.functions[self.outputs[0]]
        pin = self.inputs[0]
        if function.evaluate({pin: 0}) == 0 and function.evaluate({pin: 1}) == 1:
            return "buffer"
        if function.evaluate({pin: 0}) == 1 and function.evaluate({pin: 1}) == 0:
            return "inverter"
        return None

    # Write the cell as a Verilog module
    def verilog(self):
        ports = self.outputs + self.inputs
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  output {pin};" for pin in self.outputs]
        lines += [f"  input {pin};" for pin in self.inputs]
        if self.kind == "flop":
            names, (edge, clock), next_state = self.state[1:]
            lines.append(f"  reg {names[0]};")
            lines.append(f"  always @({edge} {clock}) {names[0]} <= {next_state.verilog()};")
            if len(names) > 1:
                lines.append(f"  wire {names[1]} = ~{names[0]};")
        elif self.kind == "latch":
            names, enable, data = self.state[1:]
            lines.append(f"  reg {names[0]};")
            lines.append(f"  always @* if ({enable.verilog()}) {names[0]} = {data.verilog()};")
            if len(names) > 1:
                lines.append(f"  wire {names[1]} = ~{names[0]};")
        elif self.kind == "gate":
            clock = self.gate_roles["clock"]
            lines.append("  reg IQ;")
            lines.append(f"  always @* if (!{clock}) IQ = {self.gate_roles['enable']} | {self.gate_roles['test']};")
        for pin in self.outputs:
            lines.append(f"  assign {pin} = {self.functions[pin].verilog()};")
        lines.append("endmodule")
        return "\n".join(lines)


# Read the named cells, each from the RVT cell of its name
def read_cells(names, flow_home):
    index = cell_index(library_texts(flow_home))
    cells = {}
    missing = []
    for name in sorted(names):
        match = KIT_SUFFIX.match(name)
        if not match:
            missing.append(name)
            continue
        text = cell_text(index, f"{match.group(1)}_ASAP7_75t_R")
        if text is None:
            missing.append(name)
            continue
        cells[name] = Cell(name, parse_group(tokens(text)))
    return cells, missing


# Write the models of used cells, and empty modules for physical cells
def write_models(cells, physical, path):
    with open(path, "w") as handle:
        handle.write("// Kit cell models generated from Liberty by tests/scan_shift/liberty_cells.py\n")
        handle.write("`timescale 1ns / 1ps\n\n")
        for name in sorted(cells):
            handle.write(cells[name].verilog() + "\n\n")
        for name in sorted(physical):
            handle.write(f"module {name} ();\nendmodule\n\n")


# Collect kit cell names from source files
def kit_cells_in(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names |= set(re.findall(r"\b\w+_ASAP7_75t_(?:R|L|SL)\b", handle.read()))
    return names

