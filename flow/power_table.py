# Power tables of a sign-off run

import argparse
import collections
import json
import math
import os
import re
import sys
import textwrap
import time
import tomllib
import types

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan_shift"))
from liberty_cells import KIT_SUFFIX, CellError, read_cells  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

CLOCK_PORTS = ("clk", "hclk")
TIED_OFF = "tied off"

# Clock pins of each SRAM macro, with the enable that marks an access on that port
SRAM_PORTS = {
    "fakeregfile_128x64": {"rclk": "ren_in", "wclk": "wen_in"},
    "fakeram_256x64": {"clk": "ce_in"},
    "fakeram7_128x64": {"clk": "ce_in"},
}

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "workload_ns")
VT_CLASSES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class TableError(Exception):
    pass


def progress(message):
    print(f"power-table: {message}", flush=True)


def number(text, where):
    if not NUMBER.match(text):
        raise TableError(f"{where}: {text!r} is not a number")
    return float(text)


# Read the power of each leaf instance, in watts
def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise TableError(f"{path}:1: header is {header}, expected {POWER_HEADER}")
        for line_number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != len(POWER_HEADER):
                raise TableError(f"{where}: {len(fields)} fields, expected {len(POWER_HEADER)}")
            instance, cell = fields[:2]
            if not instance or not cell:
                raise TableError(f"{where}: empty instance or cell name")
            if instance in power:
                raise TableError(f"{where}: instance {instance} is listed twice")
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise TableError(f"{where}: total {total} is not the sum of its parts")
            power[instance] = {"cell": cell, "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    if not power:
        raise TableError(f"{path} lists no instance")
    return power


# Read transitions per second and duty of each pin and port
def read_activity(path):
    activity = {}
    loop_depth = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            where = f"{path}:{line_number}"

            # Skip the loop that applies the table, which follows it
            if loop_depth is not None:
                loop_depth += len(re.findall(r"(?<!\\)\{", line)) - len(re.findall(r"(?<!\\)\}", line))
                continue
            if line.startswith("foreach "):
                loop_depth = len(re.findall(r"(?<!\\)\{", line)) - len(re.findall(r"(?<!\\)\}", line))
                continue
            if not line.strip():
                continue

            match = ACTIVITY_LINE.match(line)
            if not match:
                raise TableError(f"{where}: cannot read {line[:80]!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            rate = number(match.group(2), where)
            duty = number(match.group(3), where)
            if rate < 0 or not 0 <= duty <= 1:
                raise TableError(f"{where}: rate {rate} or duty {duty} is out of range")
            activity[name] = (rate, duty)

    # Refuse a file cut short, which would lack the loop or some of its braces
    if loop_depth is None:
        raise TableError(f"{path} ends without the loop that applies it, so it may be cut short")
    if loop_depth != 0:
        raise TableError(f"{path}: the closing loop has unbalanced braces")
    if not activity:
        raise TableError(f"{path} holds no activity")
    return activity


def read_report(path):
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise TableError(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in REPORT_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise TableError(f"{path} lacks the figures {', '.join(missing)}")
    return report


def read_fixed_figures(path):
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise TableError(f"{path}: {error}")
    fixed = limits.get("power", {}).get("macro_mw")
    if not isinstance(fixed, dict) or not fixed:
        raise TableError(f"{path} has no [power] macro_mw")
    for cell, value in fixed.items():
        if not isinstance(value, (int, float)):
            raise TableError(f"{path}: macro_mw of {cell} is not a number")
        if cell not in SRAM_PORTS:
            raise TableError(f"{path}: macro {cell} has no known clock pins")
    return fixed


# Join the netlist to the kit's cells and to the SRAM ports
class Design:
    def __init__(self, path, flow_home, macro_cells):
        with open(path) as handle:
            top = re.search(r"^\s*module\s+(\w+)", handle.read(), re.M)
        if not top:
            raise TableError(f"{path} has no module")
        try:
            netlist = Netlist(path, top.group(1))
        except NetlistError as error:
            raise TableError(f"{path}: {error}")
        self.inputs = netlist.inputs
        self.instances = {}
        for instance in netlist.instances:
            instance.name = instance.name.lstrip("\\")
            if instance.name in self.instances:
                raise TableError(f"{path}: instance {instance.name} is declared twice")
            self.instances[instance.name] = instance

        # Read the kit cells of every connected instance
        connected = {instance.cell for instance in netlist.instances if instance.pins}
        unknown = sorted(cell for cell in connected if cell not in macro_cells and not KIT_SUFFIX.match(cell))
        if unknown:
            raise TableError(f"{path}: cells {', '.join(unknown)} are neither kit cells nor listed macros")
        try:
            self.cells, missing = read_cells(connected - set(macro_cells), flow_home)
        except CellError as error:
            raise TableError(f"Liberty: {error}")
        if missing:
            raise TableError(f"no Liberty view for {', '.join(missing)}")

        # Index the driver and the loads of each net
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for instance in netlist.instances:
            cell = self.cells.get(instance.cell)
            for pin, net in instance.pins.items():
                if cell is None:
                    if pin in SRAM_PORTS[instance.cell]:
                        self.loads[net].append((instance, pin))
                elif pin in cell.outputs:
                    if net in self.drivers or net in self.inputs:
                        raise TableError(f"net {net} has more than one driver")
                    self.drivers[net] = (instance, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((instance, pin))

    def kind(self, instance):
        if instance.cell in SRAM_PORTS:
            return "sram"
        if not instance.pins:
            return "physical"
        cell = self.cells[instance.cell]
        if cell.kind in ("flop", "latch", "gate"):
            return cell.kind
        return cell.single_input_function() or "logic"

    # Name the clock pin of a flop or latch
    def clock_pin(self, instance):
        cell = self.cells[instance.cell]
        if cell.kind == "flop":
            return cell.state[2][1]
        names = cell.state[2].names()
        if len(names) != 1:
            raise TableError(f"latch {instance.name} ({instance.cell}) has enable {cell.state[2].text!r}")
        return names.pop()

    # Follow a clock pin back through buffers and inverters to a gate or a clock port
    def trace(self, instance, pin):
        net = instance.pins.get(pin)
        first_driver = None
        seen = set()
        while True:
            if net is None or net in seen:
                raise TableError(f"clock of {instance.name} pin {pin} cannot be traced")
            seen.add(net)
            if net in self.inputs:
                if net not in CLOCK_PORTS:
                    raise TableError(f"clock of {instance.name} pin {pin} comes from port {net}")
                return {"port": net, "gate": None, "driver": first_driver}
            if net not in self.drivers:
                raise TableError(f"clock of {instance.name} pin {pin}: net {net} has no kit cell driver")
            driver, _ = self.drivers[net]
            first_driver = first_driver or driver
            kind = self.kind(driver)
            if kind == "gate":
                return {"port": None, "gate": driver, "driver": first_driver}
            # A spare flop's clock is tied off, and it counts as a clock of its own
            if not self.cells[driver.cell].inputs and driver.name.startswith("spare"):
                return {"port": TIED_OFF, "gate": None, "driver": first_driver}
            if kind not in ("buffer", "inverter"):
                raise TableError(f"clock of {instance.name} pin {pin} passes through "
                                 f"{driver.name} ({driver.cell})")
            net = driver.pins.get(self.cells[driver.cell].inputs[0])

    # Find the clock port behind a pin, through any number of gates
    def domain(self, instance, pin):
        found = self.trace(instance, pin)
        gates = 0
        while found["gate"] is not None:
            gates += 1
            if gates > 16:
                raise TableError(f"clock of {instance.name} passes more than 16 gates")
            gate = found["gate"]
            found = self.trace(gate, self.cells[gate.cell].gate_roles["clock"])
        return found["port"]

    # Level every cell of the clock networks, from the port outwards
    def clock_levels(self):
        levels = {}
        for port in CLOCK_PORTS:
            if port not in self.inputs:
                raise TableError(f"netlist has no clock port {port}")
            front = [(port, 0)]
            while front:
                net, level = front.pop()
                for instance, pin in self.loads.get(net, []):
                    kind = self.kind(instance)
                    cell = self.cells.get(instance.cell)
                    if kind in ("buffer", "inverter"):
                        output = cell.outputs[0]
                    elif kind == "gate" and pin == cell.gate_roles["clock"]:
                        output = cell.gate_roles["out"]
                    else:
                        continue
                    if instance.name in levels:
                        raise TableError(f"{instance.name} is reached twice in the clock networks")
                    levels[instance.name] = (port, level + 1)
                    if output in instance.pins:
                        front.append((instance.pins[output], level + 1))
        return levels


# Look up the activity of a pin, else of another pin on its net
def pin_activity(activity, design, instance, pin):
    key = f"{instance.name}.{pin}"
    if key in activity:
        return activity[key]
    net = instance.pins.get(pin)
    if net is None:
        raise TableError(f"{key} is not connected")
    if net in design.inputs and net in activity:
        return activity[net]
    others = [design.drivers[net]] if net in design.drivers else []
    for other, other_pin in others + design.loads.get(net, []):
        other_key = f"{other.name}.{other_pin}"
        if other_key in activity:
            return activity[other_key]
    raise TableError(f"net {net} (pin {key}) has no activity")


def milliwatts(watts, places=3):
    return f"{watts * 1e3:.{places}f}"


def ratio(value, places=3):
    return f"{value:.{places}f}"


def rate(value):
    return f"{value:.3e}".replace("e+0", "e").replace("e+", "e")


# Lay out an RST simple table, with numbers to the right
def rst_table(headers, rows):
    rows = [[str(text) for text in row] for row in rows]
    widths = [max(len(row[column]) for row in [headers] + rows) for column in range(len(headers))]
    numeric = [all(NUMBER.match(row[column].lstrip("+")) or row[column] in ("", "n/a") for row in rows)
               for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        texts = [text.rjust(width) if right and column else text.ljust(width)
                 for column, (text, width, right) in enumerate(zip(row, widths, numeric))]
        return "  ".join(texts).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def heading(text, underline):
    return [text, underline * len(text), ""]


def paragraph(text):
    return textwrap.wrap(text, width=79, break_on_hyphens=False) + [""]


def part_sums(names, power):
    sums = {"count": len(names), "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    for name in names:
        for key in ("internal", "switching", "leakage", "total"):
            sums[key] += power[name][key]
    return sums


def part_row(label, sums, places=3):
    return [label, sums["count"], milliwatts(sums["internal"], places), milliwatts(sums["switching"], places),
            milliwatts(sums["leakage"], places), milliwatts(sums["total"], places)]


# Trace the clocks and sort every instance into one part
def analyse(power, activity, design, fixed):
    run = types.SimpleNamespace(power=power, activity=activity, design=design, fixed=fixed)

    # Match the netlist to the power table
    only_netlist = sorted(set(design.instances) - set(power))
    only_power = sorted(set(power) - set(design.instances))
    if only_netlist or only_power:
        raise TableError(f"{len(only_netlist)} instances lack power (first {only_netlist[:3]}), "
                         f"{len(only_power)} have power but are not in the netlist (first {only_power[:3]})")
    for name, instance in design.instances.items():
        if power[name]["cell"] != instance.cell:
            raise TableError(f"{name} is {instance.cell} in the netlist, {power[name]['cell']} in the power table")

    # Rates of the clock ports
    run.port_rates = {}
    for port in CLOCK_PORTS:
        if port not in activity or activity[port][0] <= 0:
            raise TableError(f"clock port {port} has no activity")
        run.port_rates[port] = activity[port][0]
    progress("clock ports: " + ", ".join(f"{port} {rate(value)} transitions/s"
                                         for port, value in run.port_rates.items()))

    # Trace the SRAM clock pins
    run.kinds = {name: design.kind(instance) for name, instance in design.instances.items()}
    run.srams = sorted(name for name, kind in run.kinds.items() if kind == "sram")
    run.sram_ports = []
    run.sram_drivers = set()
    run.sram_gates = collections.defaultdict(list)
    for name in run.srams:
        instance = design.instances[name]
        for pin, enable in SRAM_PORTS[instance.cell].items():
            found = design.trace(instance, pin)
            driver = found["driver"]
            if driver is not None and run.kinds[driver.name] in ("buffer", "inverter"):
                run.sram_drivers.add(driver.name)
            if found["gate"] is not None:
                run.sram_gates[found["gate"].name].append(f"{name}.{pin}")
            run.sram_ports.append({"instance": instance, "pin": pin, "enable": enable, "driver": driver,
                                   "gate": found["gate"], "domain": design.domain(instance, pin)})
    progress(f"traced {len(run.sram_ports)} clock pins of {len(run.srams)} SRAM macros")

    # Level the clock networks
    run.levels = design.clock_levels()
    run.gates = sorted(name for name, kind in run.kinds.items() if kind == "gate")
    unlevelled = [name for name in run.gates + sorted(run.sram_drivers) if name not in run.levels]
    if unlevelled:
        raise TableError(f"{', '.join(unlevelled[:3])} are not reached from a clock port")
    progress(f"levelled {len(run.levels)} clock cells")

    # Trace every flop and latch
    run.registers = {}
    for name, kind in run.kinds.items():
        if kind not in ("flop", "latch"):
            continue
        instance = design.instances[name]
        pin = design.clock_pin(instance)
        found = design.trace(instance, pin)
        run.registers[name] = {"kind": kind, "gate": found["gate"].name if found["gate"] else None,
                               "domain": found["port"] or design.domain(instance, pin)}
    progress(f"traced the clocks of {len(run.registers)} flops and latches")

    # Sort every instance into one part
    parts = collections.defaultdict(list)
    for name, kind in run.kinds.items():
        if kind == "sram":
            part = "sram " + design.instances[name].cell
        elif kind == "gate":
            part = "sram gate" if name in run.sram_gates else "gate"
        elif kind == "physical":
            part = "physical"
        elif kind in ("flop", "latch"):
            part = "sequential"
        elif name in run.sram_drivers:
            part = "sram driver"
        elif name in run.levels:
            part = "clock tree"
        else:
            part = "logic"
        parts[part].append(name)
    run.sums = collections.defaultdict(lambda: part_sums([], power))
    run.sums.update({part: part_sums(names, power) for part, names in parts.items()})
    run.everything = part_sums(list(power), power)
    run.views = part_sums(run.srams, power)
    run.fixed_total = sum(fixed[design.instances[name].cell] for name in run.srams) * 1e-3
    return run


# Compare the sums with the figures of the report
def check_report(run, figures):
    clock_parts = ("clock tree", "sram driver", "gate", "sram gate")
    checks = [
        ("power_mw", "total and fixed figures", run.everything["total"] + run.fixed_total),
        ("macro_power_mw", "SRAM views and fixed figures", run.views["total"] + run.fixed_total),
        ("clock_power_mw", "clock tree, drivers and gates", sum(run.sums[part]["total"] for part in clock_parts)),
        ("sequential_power_mw", "flops and latches", run.sums["sequential"]["total"]),
        ("combinational_power_mw", "logic, fill and taps", run.sums["logic"]["total"] + run.sums["physical"]["total"]),
        ("internal_power_mw", "internal, all instances", run.everything["internal"]),
        ("switching_power_mw", "switching, all instances", run.everything["switching"]),
        ("leakage_power_mw", "leakage, all instances", run.everything["leakage"]),
    ]
    rows = []
    warnings = []
    for figure, meaning, value in checks:
        reported = figures[figure]
        difference = value * 1e3 - reported
        if reported:
            percent = 100 * difference / reported
        else:
            percent = 0.0 if difference == 0 else math.inf
        rows.append([figure, meaning, f"{reported:.3f}", milliwatts(value), f"{difference:+.3f}", f"{percent:+.2f}"])
        progress(f"check {figure}: report {reported:.4f} mW, tables {value * 1e3:.4f} mW, "
                 f"difference {difference:+.4f} mW ({percent:+.3f} %)")
        if abs(percent) > 1:
            warnings.append(f"WARNING: {figure} differs from the report by {percent:+.2f} % ({meaning})")
    for warning in warnings:
        progress(warning)

    # Tell whether the report's macro power holds the fixed figures
    excess = figures["macro_power_mw"] - run.views["total"] * 1e3
    included = abs(excess - run.fixed_total * 1e3) < 0.01
    progress(f"macro_power_mw {figures['macro_power_mw']:.3f} is the views' {run.views['total'] * 1e3:.3f} "
             f"+ {excess:.3f}, so the fixed figures ({run.fixed_total * 1e3:.3f}) are "
             f"{'included' if included else 'NOT included'}")

    lines = paragraph("The sums are compared with the figures of the sign-off report below.")
    lines += rst_table(["Figure", "Sum of", "Report", "Tables", "Difference", "%"], rows)
    lines += paragraph(f"The report's macro power exceeds the SRAM views by {excess:.3f} mW, so it "
                       f"{'includes' if included else 'does not include'} the fixed figures "
                       f"({run.fixed_total * 1e3:.3f} mW).")
    lines += [f"**{warning}**" for warning in warnings] + ([""] if warnings else [])
    return lines


def power_by_part(run):
    rows = []
    sram_types = sorted({run.design.instances[name].cell for name in run.srams})
    for cell in sram_types:
        rows.append(part_row(f"SRAM views, {cell}", run.sums["sram " + cell]))
    rows.append(part_row("SRAM views, total", run.views))
    for cell in sram_types:
        count = run.sums["sram " + cell]["count"]
        rows.append([f"SRAM fixed, {cell}", count, "n/a", "n/a", "n/a", f"{run.fixed[cell] * count:.3f}"])
    rows.append(["SRAM fixed, total", len(run.srams), "n/a", "n/a", "n/a", milliwatts(run.fixed_total)])
    labels = [("sequential", "Flops and latches"), ("logic", "Logic"),
              ("clock tree", "Clock tree buffers and inverters"), ("sram driver", "SRAM clock drivers"),
              ("gate", "Clock gates"), ("sram gate", "SRAM clock gates"), ("physical", "Fill, decap and tap cells")]
    for part, label in labels:
        rows.append(part_row(label, run.sums[part]))
    total = run.everything["total"] + run.fixed_total
    rows.append(["Total", *part_row("", run.everything)[1:5], milliwatts(total)])
    outside = {key: run.everything[key] - run.views[key] for key in run.views}
    rows.append(part_row(f"Outside the {len(run.srams)} SRAMs", outside))

    lines = heading("Power by part", "-")
    lines += rst_table(["Part", "Cells", "Internal", "Switching", "Leakage", "Total"], rows)
    fixed_each = ", ".join(f"{cell} {run.fixed[cell]:g} mW" for cell in sram_types)
    lines += paragraph(f"Sign-off adds a fixed figure to the view of each SRAM ({fixed_each}), which has no "
                       "split into internal, switching and leakage power. The leakage total includes the SRAM "
                       "views. A cell is on the clock tree when a clock port reaches it through buffers, inverters "
                       "and clock gates. SRAM clock drivers are the buffers and inverters that drive an SRAM clock "
                       "pin, and SRAM clock gates the gates in front of one.")
    return lines


def sram_port_table(run):
    rows = []
    attributed_total = 0.0
    estimate_total = 0.0
    for port in run.sram_ports:
        instance = port["instance"]

        # Split the internal power by the edge rates of the clock pins
        rates = {pin: pin_activity(run.activity, run.design, instance, pin)[0] for pin in SRAM_PORTS[instance.cell]}
        if sum(rates.values()) <= 0:
            raise TableError(f"{instance.name} has no clock edges, so its internal power cannot be split")
        attributed = run.power[instance.name]["internal"] * rates[port["pin"]] / sum(rates.values())

        enable_rate, enable_duty = pin_activity(run.activity, run.design, instance, port["enable"])
        domain_rate = run.port_rates[port["domain"]]
        estimate = attributed * enable_duty
        attributed_total += attributed
        estimate_total += estimate
        if port["gate"] is not None:
            source = port["gate"].name + " (gate)"
        elif port["driver"] is not None:
            source = port["driver"].name
        else:
            source = port["domain"] + " port"
        rows.append([instance.name, port["pin"], port["domain"], source, ratio(rates[port["pin"]] / domain_rate),
                     port["enable"], ratio(enable_duty, 4), ratio(enable_rate / domain_rate, 4),
                     milliwatts(attributed), milliwatts(estimate)])
    rows.append(["Total", "", "", "", "", "", "", "", milliwatts(attributed_total), milliwatts(estimate_total)])

    lines = heading("SRAM ports", "-")
    lines += rst_table(["Instance", "Pin", "Clock", "Driven by", "Edges per cycle", "Enable", "Access rate",
                        "Enable toggles per cycle", "Internal", "On access only"], rows)
    lines += paragraph("Edges per cycle counts the rising edges at the pin per rising edge of its clock port. "
                       "The access rate is the fraction of time that the enable is high, which is the fraction "
                       "of cycles in which the port is used, and enable toggles are its transitions per cycle. "
                       "The internal power of a macro is split between its clock pins in proportion to their "
                       "edge rates, so the two pins of a 1R1W register file, which both see every edge of clk, "
                       "take half each. Each share also holds the small internal power of the data and address "
                       "pins. The last column is the internal power if the pin were clocked only in the cycles "
                       "of an access.")
    lines += paragraph(f"Clocked only on access, the SRAM clock pins would take {estimate_total * 1e3:.3f} mW "
                       f"instead of {attributed_total * 1e3:.3f} mW.")
    return lines


def flop_table(run):
    groups = collections.defaultdict(lambda: {"gated": [], "ungated": []})
    for name, register in run.registers.items():
        unit = name.split(".", 1)[0] if "." in name else "(top)"
        groups[(unit, register["domain"])]["gated" if register["gate"] else "ungated"].append(name)
    groups[("Total", "")] = {key: [name for group in list(groups.values()) for name in group[key]]
                             for key in ("gated", "ungated")}
    rows = []
    for (unit, domain), group in groups.items():
        gated = part_sums(group["gated"], run.power)
        ungated = part_sums(group["ungated"], run.power)
        rows.append([unit, domain, gated["count"] + ungated["count"],
                     milliwatts(gated["total"] + ungated["total"], 4), gated["count"],
                     milliwatts(gated["total"], 4), ungated["count"], milliwatts(ungated["total"], 4)])
    rows[:-1] = sorted(rows[:-1])

    lines = heading("Flops by unit", "-")
    lines += rst_table(["Unit", "Clock", "Flops", "Power", "Gated", "Gated power", "Ungated", "Ungated power"],
                       rows)
    latches = sum(1 for register in run.registers.values() if register["kind"] == "latch")
    lines += paragraph("A flop is gated when its clock pin traces back through buffers and inverters to the "
                       "output of a clock gate, and ungated when it traces to a clock port. The unit is the first "
                       "part of the instance name, and (top) holds the cells at the top level. The counts include "
                       f"{latches} scan lockup latch{'es' if latches != 1 else ''}. The power of a flop includes "
                       "the switching of the net that it drives.")
    return lines


def gate_table(run):
    behind = collections.Counter(register["gate"] for register in run.registers.values() if register["gate"])
    rows = []
    for name in run.gates:
        instance = run.design.instances[name]
        roles = run.design.cells[instance.cell].gate_roles
        _, enable_duty = pin_activity(run.activity, run.design, instance, roles["enable"])
        clock_rate = pin_activity(run.activity, run.design, instance, roles["clock"])[0]
        out_rate = pin_activity(run.activity, run.design, instance, roles["out"])[0]
        edges = ratio(out_rate / clock_rate, 4) if clock_rate > 0 else "no clock"
        role = ("SRAM " + ", ".join(run.sram_gates[name])) if name in run.sram_gates else "flops"
        rows.append([name, run.levels[name][0], role, behind.get(name, 0), ratio(enable_duty, 4), edges,
                     milliwatts(run.power[name]["total"], 4)])
    rows.append(["Total", "", "", sum(behind.values()), "", "",
                 milliwatts(sum(run.power[name]["total"] for name in run.gates), 4)])

    lines = heading("Clock gates", "-")
    lines += rst_table(["Gate", "Clock", "Drives", "Flops behind", "Enable rate", "Edges per clock edge", "Power"],
                       rows)
    lines += paragraph("Flops behind a gate are those whose clock pin reaches its output through buffers and "
                       "inverters only. The enable rate is the fraction of time that ENA is high. Edges per clock "
                       "edge counts the rising edges at GCLK per rising edge at CLK. The power is the gate's own, "
                       "without the buffers behind it.")
    return lines


def level_tables(run):
    lines = heading("Clock tree by level", "-")
    for port in CLOCK_PORTS:
        grouped = collections.defaultdict(list)
        for name, (domain, level) in run.levels.items():
            if domain != port:
                continue
            if name in run.sram_drivers:
                label = "SRAM clock drivers"
            elif name in run.sram_gates:
                label = "SRAM clock gates"
            elif run.kinds[name] == "gate":
                label = "Clock gates"
            else:
                label = "Buffers and inverters"
            grouped[(level, label)].append(name)
        rows = []
        for (level, label), names in sorted(grouped.items()):
            rows.append([level, *part_row(label, part_sums(names, run.power))])
        port_sums = part_sums([name for names in grouped.values() for name in names], run.power)
        rows.append(["Total", *part_row("", port_sums)])
        lines += heading(f"Clock {port}", "~")
        lines += rst_table(["Level", "Cells", "Count", "Internal", "Switching", "Leakage", "Total"], rows)
    lines += paragraph("Level 1 is driven by the clock port and level n by a cell of level n-1. Switching is the "
                       "power of the clock nets that the cells drive, up to the pins of the flops and SRAMs. The "
                       "net of the port itself has no driving instance, so its switching power is in no row.")
    return lines


def leakage_table(run):
    classes = collections.defaultdict(list)
    physical = collections.Counter()
    for name, instance in run.design.instances.items():
        if run.kinds[name] == "sram":
            continue
        match = KIT_SUFFIX.match(instance.cell)
        if not match:
            raise TableError(f"{name} ({instance.cell}) has no threshold voltage suffix")
        if run.kinds[name] == "physical":
            physical[VT_CLASSES[match.group(2)]] += 1
        else:
            classes[VT_CLASSES[match.group(2)]].append(name)
    cells = part_sums([name for names in classes.values() for name in names], run.power)
    if not cells["count"] or cells["leakage"] <= 0:
        raise TableError("no standard cell leaks, so the shares cannot be given")
    rows = []
    for vt in VT_CLASSES.values():
        vt_sums = part_sums(classes[vt], run.power)
        rows.append([vt, vt_sums["count"], f"{100 * vt_sums['count'] / cells['count']:.1f}",
                     milliwatts(vt_sums["leakage"], 4), f"{100 * vt_sums['leakage'] / cells['leakage']:.1f}"])
    rows.append(["Standard cells", cells["count"], "100.0", milliwatts(cells["leakage"], 4), "100.0"])
    rows.append(["SRAM macros", len(run.srams), "", milliwatts(run.views["leakage"], 4), ""])
    rows.append(["Total", cells["count"] + len(run.srams), "", milliwatts(cells["leakage"] + run.views["leakage"], 4),
                 ""])

    lines = heading("Leakage by threshold voltage", "-")
    lines += rst_table(["Class", "Cells", "% of cells", "Leakage", "% of cell leakage"], rows)
    lines += paragraph(f"SLVT cells are {100 * len(classes['SLVT']) / cells['count']:.1f} % of the "
                       f"{cells['count']} placed standard cells, and the class comes from the suffix of the cell "
                       f"name. The count leaves out the {sum(physical.values())} fill, decap and tap cells ("
                       + ", ".join(f"{vt} {physical[vt]}" for vt in VT_CLASSES.values()) + "). These are the "
                       "instances with no connection in the netlist, and their power is zero.")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the power of a sign-off run as RST tables.")
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    started = time.time()

    # Read the inputs
    inputs = [arguments.power, arguments.activity, arguments.report, arguments.netlist, arguments.limits]
    for path in inputs:
        if not os.path.isfile(path):
            raise TableError(f"no file {path}")
    fixed = read_fixed_figures(arguments.limits)
    figures = read_report(arguments.report)["figures"]
    power = read_power(arguments.power)
    progress(f"read {len(power)} instances from {arguments.power}")
    activity = read_activity(arguments.activity)
    progress(f"read {len(activity)} pin and port activities from {arguments.activity}")
    design = Design(arguments.netlist, arguments.flow_home, fixed)
    progress(f"read {len(design.instances)} instances of {len(design.cells)} kit cells from {arguments.netlist}")

    run = analyse(power, activity, design, fixed)

    # Write the tables
    lines = [".. Generated by flow/power_table.py from " + ", ".join(inputs[:-1]) + f" and {inputs[-1]}.",
             "   Do not edit; run the script again.", ""]
    lines += heading(arguments.title, "=")
    lines += paragraph(f"Power is at TT, averaged over the workload ({figures['workload_ns'] * 1e-3:.1f} us) with "
                       "the activity of its simulation. Figures are in mW unless they are rates. The clk port "
                       f"makes {rate(run.port_rates['clk'])} transitions per second and hclk "
                       f"{rate(run.port_rates['hclk'])}. The switching power of a net is charged to the instance "
                       "that drives it.")
    lines += power_by_part(run)
    lines += check_report(run, figures)
    lines += sram_port_table(run)
    lines += flop_table(run)
    lines += gate_table(run)
    lines += level_tables(run)
    lines += leakage_table(run)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    progress(f"wrote {arguments.out} in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TableError, OSError) as error:
        print(f"power-table: FAIL: {error}", file=sys.stderr, flush=True)
        sys.exit(1)
