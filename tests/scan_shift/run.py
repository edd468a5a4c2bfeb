# Scan shift simulation

import argparse
import os
import shlex
import subprocess
import sys
import time

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
from liberty_cells import CellError, read_cells, write_models  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

CHAIN_COUNT = 8
CLOCK_PORTS = ("clk", "hclk")
SRAM_MODELS = ("tb/models/fakeram7_128x64.v", "tb/models/fakeram_256x64.v", "tb/models/fakeregfile_128x64.v")
MARKER = "1110100100010111"
TAIL_CYCLES = 64


class ChainError(Exception):
    pass


def progress(message):
    print(f"scan-sim: {message}", flush=True)


# Join the netlist to its cells and find the driver of every net
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                if net in self.drivers or net in netlist.inputs:
                    raise ChainError(f"net {net} has more than one driver")
                self.drivers[net] = (instance, pin)

    # Follow a clock pin back to its port
    def clock_of(self, instance, pin="CLK"):
        net = instance.pins.get(pin)
        seen = set()
        inverted = False
        while net not in self.netlist.inputs:
            if net is None or net in seen or net not in self.drivers:
                raise ChainError(f"clock of {instance.name} does not reach a clock port")
            seen.add(net)
            driver, _ = self.drivers[net]
            cell = self.cells[driver.cell]
            if cell.kind == "gate":
                net = driver.pins.get(cell.gate_roles["clock"])
            elif cell.single_input_function():
                inverted ^= cell.single_input_function() == "inverter"
                net = driver.pins.get(cell.inputs[0])
            else:
                raise ChainError(f"clock of {instance.name} passes through {driver.name} ({driver.cell})")
        if net not in CLOCK_PORTS:
            raise ChainError(f"clock of {instance.name} comes from port {net}")
        return f"inverted {net}" if inverted else net


# Tell whether a scan flop's output inverts its scan input
def scan_inversion(cell, pin):
    names, _, next_state = cell.state[1:]
    outputs = []
    for scan_bit in (0, 1):
        states = {next_state.evaluate({"D": data, "SE": 1, "SI": scan_bit}) for data in (0, 1)}
        if len(states) != 1:
            raise ChainError(f"{cell.name} does not select SI with SE high")
        state = states.pop()
        values = {names[0]: state}
        if len(names) > 1:
            values[names[1]] = 1 - state
        outputs.append(cell.functions[pin].evaluate(values))
    if outputs == [0, 1]:
        return 0
    if outputs == [1, 0]:
        return 1
    raise ChainError(f"{cell.name} output {pin} does not follow SI")


# Tell whether a latch's output inverts its data input
def latch_inversion(cell, pin):
    names, _, data = cell.state[1:]
    data_pins = data.names()
    if len(data_pins) != 1:
        raise ChainError(f"{cell.name} has data {data.text!r}")
    data_pin = data_pins.pop()
    outputs = []
    for bit in (0, 1):
        state = data.evaluate({data_pin: bit})
        values = {names[0]: state}
        if len(names) > 1:
            values[names[1]] = 1 - state
        outputs.append(cell.functions[pin].evaluate(values))
    return data_pin, (0 if outputs == [0, 1] else 1)


# Trace one chain from its scan output back to its scan input
def trace_chain(design, index):
    net = f"scan_out[{index}]"
    if net not in design.netlist.outputs:
        raise ChainError(f"no port {net}")
    elements = []
    parity = 0
    seen = set()
    while net not in design.netlist.inputs:
        if net in seen:
            raise ChainError(f"chain {index} loops at net {net}")
        seen.add(net)
        if net not in design.drivers:
            raise ChainError(f"chain {index}: net {net} has no driver among the kit cells")
        instance, pin = design.drivers[net]
        cell = design.cells[instance.cell]
        if cell.kind == "flop":
            if "SI" not in cell.inputs or "SE" not in cell.inputs:
                raise ChainError(f"chain {index} passes through flop {instance.name} ({instance.cell}), "
                                 "which has no scan input")
            parity ^= scan_inversion(cell, pin)
            elements.append(("flop", instance, design.clock_of(instance)))
            net = instance.pins.get("SI")
        elif cell.kind == "latch":
            data_pin, inversion = latch_inversion(cell, pin)
            parity ^= inversion
            enable = cell.state[2]
            elements.append(("latch", instance, design.clock_of(instance), enable.text))
            net = instance.pins.get(data_pin)
        elif cell.single_input_function():
            parity ^= cell.single_input_function() == "inverter"
            net = instance.pins.get(cell.inputs[0])
        else:
            raise ChainError(f"chain {index} passes through {instance.name} ({instance.cell})")
        if net is None:
            raise ChainError(f"chain {index}: {instance.name} has no connection on its scan data pin")
    if net != f"scan_in[{index}]":
        raise ChainError(f"chain {index} starts at port {net}, not scan_in[{index}]")
    elements.reverse()
    return elements, parity


# Check lockup latches where a chain changes clock
def check_domains(index, elements):
    flops = [element for element in elements if element[0] == "flop"]
    domains = []
    previous = None
    for element in elements:
        if element[0] == "latch":
            _, latch, clock, enable = element
            if previous is None or clock != previous[2] or enable.replace(" ", "") not in ("!CLK", "CLK'"):
                raise ChainError(f"chain {index}: latch {latch.name} is not a lockup latch open "
                                 "while the launching clock is low")
            previous = ("latch", latch, clock)
            continue
        clock = element[2]
        if previous is not None and previous[2] != clock and previous[0] == "flop":
            raise ChainError(f"chain {index} changes from {previous[2]} to {clock} at {element[1].name} "
                             "without a lockup latch")
        if not domains or domains[-1] != clock:
            domains.append(clock)
        previous = element
    return flops, domains


# Build the shifted pattern: a marker, then 0011 repeated
def shift_pattern(cycles):
    body = "0011" * (cycles // 4 + 1)
    return (MARKER + body)[:cycles]


# Find the delay and inversion that explain one scan output
def measured_shift(pattern, observed, limit):
    for delay in range(limit + 1):
        window = observed[delay:]
        for parity in (0, 1):
            expected = "".join(str(int(bit) ^ parity) for bit in pattern[:len(window)])
            if window == expected:
                return delay, parity
    return None


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cpt")
    parser.add_argument("--work", default="build/dft")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    started = time.time()

    # Read the netlist and the cells it uses
    if not os.path.isfile(arguments.netlist):
        progress(f"FAIL: no netlist {arguments.netlist}")
        return 1
    progress(f"reading {arguments.netlist}")
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        kit_names = {name for name in netlist.cells() if "_ASAP7_75t_" in name}
        cells, missing = read_cells(kit_names, arguments.flow_home)
    except (NetlistError, CellError) as error:
        progress(f"FAIL: {error}")
        return 1
    physical = set()
    for name in missing:
        if any(instance.pins for instance in netlist.instances if instance.cell == name):
            progress(f"FAIL: cell {name} has connections but no Liberty model")
            return 1
        physical.add(name)
    sram_names = {os.path.splitext(os.path.basename(path))[0] for path in SRAM_MODELS}
    unknown = netlist.cells() - kit_names - sram_names
    if unknown:
        progress(f"FAIL: cells with no model: {', '.join(sorted(unknown))}")
        return 1
    progress(f"{len(netlist.instances)} instances, {len(cells)} logic cell types, {len(physical)} physical cell types")

    # Trace the chains
    try:
        design = Design(netlist, cells)
        chains = [trace_chain(design, index) for index in range(CHAIN_COUNT)]
        checked = [check_domains(index, elements) for index, (elements, _) in enumerate(chains)]
    except ChainError as error:
        progress(f"FAIL: {error}")
        return 1
    # Spare flops, named spare*, stay out of the chains with every input tied low until a fix takes them
    # A spare that a fix has taken has no input tied and is then a scan flop like any other.
    def tied_inputs(instance):
        tied = []
        for pin in cells[instance.cell].inputs:
            driver = design.drivers.get(instance.pins.get(pin))
            driver_cell = cells.get(driver[0].cell) if driver else None
            if driver_cell is not None and driver_cell.state is None and not driver_cell.inputs \
                    and driver_cell.functions[driver[1]].evaluate({}) == 0:
                tied.append(pin)
        return tied

    all_spares = [instance for instance in netlist.instances
                  if instance.name.startswith("spare") and cells.get(instance.cell)
                  and cells[instance.cell].kind == "flop"]
    spare_flops = [instance for instance in all_spares if tied_inputs(instance)]
    used_spares = {instance.name for instance in all_spares if not tied_inputs(instance)}
    scan_flops = {instance.name for instance in netlist.instances
                  if cells.get(instance.cell) and cells[instance.cell].kind == "flop"
                  and "SI" in cells[instance.cell].inputs
                  and (not instance.name.startswith("spare") or instance.name in used_spares)}
    other_flops = sorted(instance.name for instance in netlist.instances
                         if cells.get(instance.cell) and cells[instance.cell].kind == "flop"
                         and "SI" not in cells[instance.cell].inputs)
    failures = []
    chained = []
    for index, ((elements, parity), (flops, domains)) in enumerate(zip(chains, checked)):
        latches = [element[1].name for element in elements if element[0] == "latch"]
        lockups = f", lockup latch {', '.join(latches)}" if latches else ""
        inversion = "inverted" if parity else "not inverted"
        progress(f"chain {index}: {len(flops)} flops, domain {' then '.join(domains)}{lockups}, "
                 f"scan_out {inversion}")
        chained += [element[1].name for element in flops]
    untied = [f"{instance.name}/{pin}" for instance in spare_flops
              for pin in cells[instance.cell].inputs if pin not in tied_inputs(instance)]
    progress(f"{len(spare_flops)} spare flops, counted apart from the scan flops; "
             f"{len(used_spares)} spare flops taken by a fix, counted as scan flops")
    if untied:
        failures.append(f"{len(untied)} inputs of partly tied spare flops are not tied low, such as {untied[0]}")
    spare_names = {instance.name for instance in spare_flops}
    if spare_names & set(chained):
        failures.append(f"spare flop {sorted(spare_names & set(chained))[0]} is in a chain")
    repeated = len(chained) - len(set(chained))
    if repeated:
        failures.append(f"{repeated} flops are in more than one chain")
    left_out = scan_flops - set(chained)
    progress(f"{len(chained)} flops in chains, {len(scan_flops)} scan flops in the netlist, "
             f"{len(other_flops)} flops without scan")
    if left_out:
        failures.append(f"{len(left_out)} scan flops are in no chain, such as {sorted(left_out)[0]}")
    if failures:
        for failure in failures:
            progress(f"FAIL: {failure}")
        return 1

    # Write the models, file list and pattern
    os.makedirs(arguments.work, exist_ok=True)
    models = os.path.join(arguments.work, "cells.v")
    write_models(cells, physical, models)
    files = os.path.join(arguments.work, "files.f")
    sram_models = [os.path.join(ROOT, path) for path in SRAM_MODELS]
    with open(files, "w") as handle:
        for path in [models, *sram_models, arguments.netlist, os.path.join(HERE, "scan_shift_tb.sv")]:
            handle.write(os.path.abspath(path) + "\n")
    lengths = [len(flops) for flops, _ in checked]
    cycles = max(lengths) + TAIL_CYCLES
    pattern = shift_pattern(cycles)

    # Shift the pattern through every chain at once
    command = os.environ.get("SIMULATOR_RUN")
    if not command:
        progress("FAIL: SIMULATOR_RUN is not set; make passes it from the tools include")
        return 1
    log_path = os.path.join(arguments.work, "simulation.log")
    full_command = shlex.split(command) + ["scan_shift_tb", files, f"+pattern={pattern}"]
    progress(f"shifting {cycles} cycles at 5 ns with scan_en and test_mode high (log {log_path})")
    simulation_start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(full_command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        progress(f"FAIL: the simulation did not end within {arguments.timeout} s")
        return 1
    except OSError as error:
        progress(f"FAIL: the simulator did not start: {error}")
        return 1
    progress(f"simulation took {time.time() - simulation_start:.0f} s, exit code {result.returncode}")
    with open(log_path) as log:
        lines = log.read().splitlines()
    if result.returncode != 0 or "shift done" not in lines:
        for line in lines[-20:]:
            print(f"  {line}")
        progress("FAIL: the simulation did not run to its end")
        return 1

    # Collect each scan output's bit stream
    streams = [[] for _ in range(CHAIN_COUNT)]
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "shift":
            if int(fields[1]) != len(streams[0]):
                progress(f"FAIL: shift line {fields[1]} is out of order")
                return 1
            for index, character in enumerate(reversed(fields[2].lower())):
                streams[index].append(character)
    if len(streams[0]) != cycles:
        progress(f"FAIL: {len(streams[0])} shift cycles in the log, {cycles} expected")
        return 1

    # Compare each stream with the pattern
    for index, (length, stream) in enumerate(zip(lengths, streams)):
        parity = chains[index][1]
        observed = "".join(stream)
        expected = "".join(str(int(bit) ^ parity) for bit in pattern[:cycles - length])
        if observed[length:] == expected:
            progress(f"chain {index}: pattern out after {length} cycles, as traced")
            continue
        found = measured_shift(pattern, observed, cycles - len(MARKER))
        if found is None:
            first = next(position for position in range(length, cycles)
                         if observed[position] != expected[position - length])
            failures.append(f"chain {index}: scan_out[{index}] does not show the pattern "
                            f"(first difference at cycle {first}: {observed[first]}, "
                            f"expected {expected[first - length]})")
        else:
            delay, seen_parity = found
            failures.append(f"chain {index}: pattern out after {delay} cycles "
                            f"{'inverted' if seen_parity else 'not inverted'}, "
                            f"traced {length} {'inverted' if parity else 'not inverted'}")
    for failure in failures:
        progress(f"FAIL: {failure}")
    if failures:
        return 1
    progress(f"PASS: {CHAIN_COUNT} chains, {sum(lengths)} flops, in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
