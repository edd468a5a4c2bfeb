# Hand-off views check

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import pin_order  # noqa: E402
import tables  # noqa: E402

DESIGN = "cpt"
CORNERS = (("slow", "ss"), ("typical", "tt"), ("fast", "ff"))
COPIES = 3
SESSION_TIMEOUT_S = 900
TIMING_SCRIPT = os.path.join(HERE, "timing.tcl")

# Largest difference of a view's port arc from flat timing
TOLERANCE_PS = 5.0

# Compared ports by group, as the interface lists them
INPUT_GROUPS = (("sample", r"rx_"), ("result", r"res_"), ("AHB", r"ahb_"))
OUTPUT_GROUPS = (("stream", r"str_"), ("result", r"res_"), ("AHB", r"ahb_|irq$"))
ARCS = (("setup", "input", 0), ("hold", "input", 1), ("clock to output, late", "output", 0),
        ("clock to output, early", "output", 1))
LEFT_OUT = "clocks, resets and scan ports"

# Commands that a plain SDC file may hold
SDC_COMMANDS = {"create_clock", "create_generated_clock", "current_design", "current_instance", "group_path",
                "sdc_version"}
FILE_NAME = re.compile(r"[\w.+-]+\.(?:lib\.gz|lib|db|lef|def|v|sv|sdc|spef|tcl|gds|oas|odb|json|csv)\b")
LOCAL_PATH = re.compile(r"(?<![\w\].)$])/(?:[\w.+-]+/)*[\w.+-]+|~/|\.\.?/|\bbuild/|\$(?:::)?env\b|\$\{|\$[A-Za-z]")
FOLDER_PATH = re.compile(r"[\w.+-]+/[\w./+-]*")

# Messages that may stand, each with its reason
ALLOWED_MESSAGES = (
    (r"ORD-2011", r"LEF master (DECAP|FILLER|TAPCELL)\w* has no liberty cell",
     "fill, decap and tap cells of the kit have no timing view"),
    (r"STA-1010|Warning 1010", r"\bclk and hclk\b|\bhclk and clk\b",
     "at 801 ps the core and fabric clocks share no period within the timer's reach; every path between "
     "them is bounded by a maximum delay, which needs none"),
)
MESSAGE = re.compile(r"^\[(WARNING|ERROR|CRITICAL)\s+([A-Z]+-\d+)\]\s*(.*)$|^(Warning|Error)(?: (\d+))?: (.*)$")


def picoseconds(value):
    return f"{round(value, 2) or 0.0:.2f}"


def progress(message):
    print(f"views-check: {message}", flush=True)


class Verdicts:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def item(self, name, passed, detail):
        line = f"{'PASS' if passed else 'FAIL'}: {name}: {detail}"
        self.lines.append(line)
        progress(line)
        if not passed:
            self.failures += 1

    def note(self, line):
        self.lines.append(line)
        progress(line)


def sdc_commands(path):
    """Commands of an SDC file with their first line number, continuations joined."""
    commands = []
    pending = None
    with open(path) as handle:
        for number, raw in enumerate(handle, start=1):
            line = raw.rstrip("\n")
            if pending is None:
                pending = [number, line]
            else:
                pending[1] += " " + line.strip()
            if pending[1].endswith("\\"):
                pending[1] = pending[1][:-1]
                continue
            if pending[1].strip():
                commands.append((pending[0], pending[1].strip()))
            pending = None
    if pending is not None:
        commands.append((pending[0], pending[1].strip()))
    return commands


def without_queries(text):
    """The command with its object queries ([get_ports ...] and the like) taken out."""
    kept = []
    index = 0
    while index < len(text):
        if text.startswith("[get_", index) or text.startswith("[all_", index):
            depth = 0
            while index < len(text):
                depth += {"[": 1, "]": -1}.get(text[index], 0)
                index += 1
                if depth == 0:
                    break
            kept.append(" ")
        else:
            kept.append(text[index])
            index += 1
    return "".join(kept)


def scan_sdc(path, verdicts):
    """Check that the hand-off SDC is plain SDC and names no local path or outside file."""
    commands = sdc_commands(path)
    faults = []
    comment_files = set()
    for number, text in commands:
        if text.startswith("#"):
            faults += [f"line {number}: comment names {match}" for match in LOCAL_PATH.findall(text)]
            comment_files.update(FILE_NAME.findall(text))
            continue
        name = text.split()[0]
        if not (name.startswith("set_") or name in SDC_COMMANDS):
            faults.append(f"line {number}: {name} is not an SDC command")
        plain = without_queries(text)
        paths = set(LOCAL_PATH.findall(plain)) | set(FOLDER_PATH.findall(plain))
        faults += [f"line {number}: names {path}" for path in sorted(paths)
                   if not any(path != other and path in other for other in paths)]
        faults += [f"line {number}: names the file {match}" for match in FILE_NAME.findall(plain)]
    used = sorted({text.split()[0] for _, text in commands if not text.startswith("#")})
    verdicts.item("sdc text", not faults and bool(commands),
                  f"{len(commands)} commands of {len(used)} kinds, {len(faults)} local paths, outside files or "
                  f"other commands" + "".join(f"; {fault}" for fault in faults[:10]))
    if comment_files:
        verdicts.note(f"NOTE: sdc text: a comment names {len(comment_files)} files without a folder "
                      f"(such as {sorted(comment_files)[0]}); no command reads them")
    return commands


def port_list(text):
    match = re.search(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", text)
    if not match:
        return None
    return match.group(1).strip("{}").split()


def write_constraints(commands, work):
    """Write the constraint files of the timing sessions from the hand-off SDC."""
    base = []
    view_ports = []
    derates = []
    port_clocks = {}
    for number, text in commands:
        if text.startswith("#"):
            continue
        name = text.split()[0]
        if name in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+(?:\[get_clocks\s+\{?([^\s}\]]+)\}?\]|(\S+))", text)
            ports = port_list(text)
            if not clock or not ports:
                raise ValueError(f"line {number}: cannot read the clock and ports of {text[:80]}")
            for port in ports:
                clocks = port_clocks.setdefault((name, port), [])
                clock_name = clock.group(1) or clock.group(2)
                if clock_name not in clocks:
                    clocks.append(clock_name)
            continue
        if name != "set_driving_cell":
            base.append(text)
        if name in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load",
                    "set_case_analysis", "set_input_transition"):
            view_ports.append(text)
        if name == "set_timing_derate" and "[" not in text:
            derates.append(text)
    delays = []
    for (name, port), clocks in sorted(port_clocks.items()):
        for index, clock in enumerate(clocks):
            delays.append(f"{name} 0 -clock {clock}{' -add_delay' if index else ''} [get_ports {{{port}}}]")
    for file_name, lines in (("block_base.sdc", base), ("view_ports.sdc", view_ports),
                             ("view_derates.sdc", derates), ("port_delays.sdc", delays)):
        with open(os.path.join(work, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return port_clocks, derates


def session_messages(text, allowed):
    """Warnings and errors that no rule allows, and the count of those allowed."""
    unexpected = []
    allowed_count = 0
    for line in text.splitlines():
        match = MESSAGE.match(line)
        if not match:
            continue
        code = match.group(2) or (f"{match.group(4)} {match.group(5)}" if match.group(5) else match.group(4))
        message = match.group(3) or match.group(6)
        if any(re.fullmatch(code_rule, code) and re.search(text_rule, message) for code_rule, text_rule, _ in allowed):
            allowed_count += 1
        else:
            unexpected.append(line.strip())
    return unexpected, allowed_count


def run_session(name, tool, script, variables, arguments, verdicts):
    """Run one tool session; return its views-check lines, or None where it failed."""
    logs = os.path.join(arguments.work, "logs")
    log_file = os.path.join(logs, f"{name}.log")
    environment = dict(os.environ, VIEWS_WORK=arguments.work, **variables)
    if tool == "router":
        record = os.path.join(logs, f"{name}.json")
        command = [record if word == "RECORD" else word for word in shlex.split(arguments.router_run)]
        environment.update(STAGE="check", STAGE_SCRIPT=script)
    else:
        command = [arguments.reader, "-no_splash", "-exit", script]
    started = time.time()
    try:
        with open(log_file, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        verdicts.item(f"session {name}", False, f"no end after {SESSION_TIMEOUT_S} s (see {log_file})")
        return None
    except OSError as error:
        verdicts.item(f"session {name}", False, f"cannot start {command[0]}: {error}")
        return None
    with open(log_file) as handle:
        text = handle.read()
    unexpected, allowed_count = session_messages(text, ALLOWED_MESSAGES)
    lines = [line[len("views-check: "):].split() for line in text.splitlines() if line.startswith("views-check: ")]
    passed = status == 0 and not unexpected
    detail = f"exit {status}, {time.time() - started:.0f} s, {len(unexpected)} warnings or errors"
    if allowed_count:
        detail += f" ({allowed_count} more allowed)"
    detail += "".join(f"; {line}" for line in unexpected[:8])
    verdicts.item(f"session {name}", passed, detail + f" (log {log_file})")
    return lines if passed else None


def find_line(lines, key, verdicts, session):
    found = [line[1:] for line in lines if line[0] == key]
    if not found:
        verdicts.item(f"session {session}", False, f"no '{key}' line in its log")
    return found


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"{path}: cannot read {line.strip()}")
            slacks[words[0]] = (words[1], *(None if word == "INF" else float(word) for word in words[2:]))
    return slacks


def group_of(port, direction):
    for group, pattern in INPUT_GROUPS if direction == "input" else OUTPUT_GROUPS:
        if re.match(pattern, port):
            return group
    return None


def compare_slacks(block, view):
    """Largest difference (view less block) per arc, the ports compared and the faults found."""
    results = {}
    faults = []
    no_path = set()
    for arc, direction, index in ARCS:
        worst = None
        compared = 0
        for port, values in sorted(block.items()):
            if values[0] != direction or group_of(port, direction) is None:
                continue
            if port not in view:
                faults.append(f"{port} is not a port of the view")
                continue
            block_slack = values[1 + index]
            view_slack = view[port][1 + index]
            if block_slack is None and view_slack is None:
                no_path.add(port)
                continue
            if block_slack is None or view_slack is None:
                side = "view" if block_slack is None else "block"
                faults.append(f"{port} {arc}: only the {side} has a path")
                continue
            compared += 1
            difference = view_slack - block_slack
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, port)
        results[arc] = (compared, worst)
    return results, faults, sorted(no_path)


def main():
    parser = argparse.ArgumentParser(description="Load the hand-off views together and check that they agree.")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the final layout")
    parser.add_argument("--work", default="build/views_check")
    parser.add_argument("--reader", default="sta", help="second timer that reads the Liberty views")
    parser.add_argument("--reference", help="folder with the outline, pin and pin order tables of the release that "
                        "these views replace, which they must keep")
    arguments = parser.parse_args()
    arguments.router_run = os.environ.get("ROUTER_RUN", "")
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(os.path.join(arguments.work, "logs"), exist_ok=True)
    verdicts = Verdicts()
    views = os.path.abspath(arguments.views)
    view_files = {"lef": f"{DESIGN}.lef", "netlist": f"{DESIGN}.v", "spef": f"{DESIGN}.spef",
                  "sdc": f"{DESIGN}.sdc", "pins": f"{DESIGN}_pins.csv"}
    view_files.update({f"lib_{tag}": f"{DESIGN}_{tag}.lib" for _, tag in CORNERS})
    view_files = {key: os.path.join(views, name) for key, name in view_files.items()}
    missing = [path for path in list(view_files.values()) + [arguments.def_file] if not os.path.isfile(path)]
    if missing or not arguments.router_run:
        for path in missing:
            verdicts.item("views", False, f"no {path}")
        if not arguments.router_run:
            verdicts.item("views", False, "ROUTER_RUN names no router command")
        return finish(verdicts, arguments.work)
    progress(f"views from {views}, layout from {arguments.def_file}")

    # Compare the pin order file with the LEF and DEF pins
    try:
        faults, summary = pin_order.check(view_files["pins"], view_files["lef"], arguments.def_file, DESIGN)
    except (OSError, pin_order.PinFileError, ValueError, IndexError) as error:
        faults, summary = [str(error)], "not read"
    verdicts.item("pin order", not faults, summary + "".join(f"; {fault}" for fault in faults[:10])
                  + (f"; {len(faults) - 10} more" if len(faults) > 10 else ""))
    try:
        signal_pins = len(pin_order.read_csv(view_files["pins"]))
    except (OSError, pin_order.PinFileError):
        signal_pins = None

    # Compare the outline, pins and pin order with the release that the views replace
    if arguments.reference:
        compare_release(os.path.abspath(arguments.reference), view_files, verdicts)

    # Read the hand-off SDC as text and write the timing sessions' constraints from it
    commands = scan_sdc(view_files["sdc"], verdicts)
    try:
        port_clocks, derates = write_constraints(commands, arguments.work)
    except ValueError as error:
        verdicts.item("sdc ports", False, str(error))
        return finish(verdicts, arguments.work)
    verdicts.item("sdc ports", bool(port_clocks) and bool(derates),
                  f"{len(port_clocks)} port delays, {len(derates)} global derates")

    # Place and route three copies in the router
    router_lines = run_session("router", "router", os.path.join(HERE, "router_place.tcl"),
                               {"VIEWS_DIR": views, "VIEWS_LIB": view_files["lib_ss"]}, arguments, verdicts)
    if router_lines is not None:
        check_router(router_lines, signal_pins, verdicts)

    # Load each corner's view in the wrappers, and the block flat, in sessions of one corner each
    report_rows = []
    for corner, tag in CORNERS:
        lib_file = view_files[f"lib_{tag}"]
        view_slacks = {}
        for tool in ("router", "reader"):
            variables = {"VIEWS_LIB": lib_file}
            if tool == "router":
                variables["VIEWS_LEF"] = view_files["lef"]
            lines = run_session(f"view_chip_{corner}_{tool}", tool, TIMING_SCRIPT,
                                dict(variables, VIEWS_SESSION="chip"), arguments, verdicts)
            if lines is not None:
                check_chip(lines, signal_pins, f"view_chip_{corner}_{tool}", verdicts)
            slack_file = os.path.join(arguments.work, f"view_{corner}_{tool}.slacks")
            lines = run_session(f"view_ports_{corner}_{tool}", tool, TIMING_SCRIPT,
                                dict(variables, VIEWS_SESSION="ports", VIEWS_SLACKS=slack_file), arguments, verdicts)
            if lines is not None and find_line(lines, "slacks", verdicts, f"view_ports_{corner}_{tool}"):
                view_slacks[tool] = (read_slacks(slack_file), read_slacks(slack_file + ".bare"))
        variables = {"VIEWS_DIR": views, "VIEWS_CORNER": corner}
        lines = run_session(f"sdc_{corner}", "router", TIMING_SCRIPT,
                            dict(variables, VIEWS_SESSION="sdc"), arguments, verdicts)
        worst = find_line(lines, "worst_slack", verdicts, f"sdc_{corner}") if lines is not None else None
        if worst:
            verdicts.item(f"sdc load {corner}", True,
                          f"read from an empty folder with the views and the kit; worst setup slack "
                          f"{float(worst[0][0]):.2f} ps, hold {float(worst[0][1]):.2f} ps")
        slack_file = os.path.join(arguments.work, f"block_{corner}.slacks")
        lines = run_session(f"block_{corner}", "router", TIMING_SCRIPT,
                            dict(variables, VIEWS_SESSION="flat", VIEWS_SLACKS=slack_file), arguments, verdicts)
        if lines is None or not find_line(lines, "slacks", verdicts, f"block_{corner}") or "router" not in view_slacks:
            verdicts.item(f"arcs {corner}", False, "no comparison, a session failed")
            continue
        report_rows += compare_corner(corner, read_slacks(slack_file), view_slacks, verdicts)

    # Print the largest differences
    if report_rows:
        verdicts.note("")
        verdicts.note(f"Largest difference of the view's port slack from the block's flat slack, in ps (view less "
                      f"block; above 0 the view is optimistic); tolerance {TOLERANCE_PS:g} ps. The view is timed "
                      f"with the block's global derate; the last column has the largest difference without it.")
        verdicts.note(f"{'corner':<8} {'arc':<24} {'ports':>5} {'largest':>8} {'at port':<16} "
                      f"{'no derate':>9}")
        for row in report_rows:
            verdicts.note(f"{row[0]:<8} {row[1]:<24} {row[2]:>5} {picoseconds(row[3]):>8} {row[4]:<16} "
                          f"{picoseconds(row[5]):>9}")
        verdicts.note(f"Not compared: {LEFT_OUT}.")
    return finish(verdicts, arguments.work)


def compare_release(reference, view_files, verdicts):
    faults = []
    try:
        old_size = tables.read_outline(reference, DESIGN)
        old_pins = tables.read_pins(reference)
        old_order = tables.read_pin_order(reference)
        new_pins, new_size = pin_order.read_lef(view_files["lef"], DESIGN)
        new_order = pin_order.read_csv(view_files["pins"])
    except (OSError, pin_order.PinFileError, tables.TableError, ValueError, IndexError) as error:
        verdicts.item("drop-in", False, f"not read: {error}")
        return
    if any(abs(a - b) > pin_order.POSITION_TOLERANCE_UM for a, b in zip(old_size, new_size)):
        faults.append(f"size {new_size[0]} x {new_size[1]} against {old_size[0]} x {old_size[1]}")
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins or name not in old_pins:
            faults.append(f"pin {name} only in the {'reference' if name in old_pins else 'new LEF'}")
            continue
        old_shapes = sorted(zip(old_pins[name].layers, old_pins[name].boxes))
        new_shapes = sorted(zip(new_pins[name].layers, new_pins[name].boxes))
        if len(old_shapes) != len(new_shapes) or any(
                a[0] != b[0] or any(abs(p - q) > pin_order.POSITION_TOLERANCE_UM for p, q in zip(a[1], b[1]))
                for a, b in zip(old_shapes, new_shapes)):
            faults.append(f"pin {name} has other shapes")
    if old_order != new_order:
        moved = [name for name in sorted(set(old_order) | set(new_order)) if old_order.get(name) != new_order.get(name)]
        faults.append(f"pin order differs at {len(moved)} pins, first {moved[:3]}")
    verdicts.item("drop-in", not faults, f"outline {new_size[0]} x {new_size[1]} um and {len(new_pins)} signal pins "
                  f"against {reference}" + "".join(f"; {fault}" for fault in faults[:10])
                  + (f"; {len(faults) - 10} more" if len(faults) > 10 else ""))


def check_router(lines, signal_pins, verdicts):
    macro = find_line(lines, "macro", verdicts, "router")
    linked = find_line(lines, "linked", verdicts, "router")
    placed = find_line(lines, "placed", verdicts, "router")
    legal = find_line(lines, "placement", verdicts, "router")
    routed = find_line(lines, "routed", verdicts, "router")
    drc = find_line(lines, "drc", verdicts, "router")
    if not (macro and linked and placed and legal and routed and drc):
        return
    ports = int(linked[0][4])
    expected_ports = COPIES * signal_pins if signal_pins else None
    verdicts.item("router link", int(linked[0][0]) == COPIES and ports == expected_ports,
                  f"macro {' '.join(macro[0])}; {linked[0][0]} instances, {linked[0][2]} nets, {ports} ports "
                  f"(expected {COPIES} and {expected_ports})")
    statuses = [line[2] for line in placed]
    verdicts.item("router placement", len(placed) == COPIES and all(status in ("FIRM", "LOCKED") for status in statuses),
                  f"{' '.join(f'{line[0]} {line[1]} {line[2]}' for line in placed)}; check_placement legal")
    markers = None
    if os.path.isfile(drc[0][0]):
        with open(drc[0][0]) as handle:
            markers = sum(1 for line in handle if line.startswith("violation type"))
    verdicts.item("router route", routed[0][0] == routed[0][2] and int(routed[0][0]) > 0 and markers == 0,
                  f"{routed[0][0]} of {routed[0][2]} nets routed, "
                  f"{'no report' if markers is None else markers} violations after detailed routing")


def check_chip(lines, signal_pins, session, verdicts):
    instances = find_line(lines, "instance", verdicts, session)
    ports = find_line(lines, "ports", verdicts, session)
    if not instances or not ports:
        return
    faults = []
    for name, cell, pins, _, opened, _ in instances:
        if cell != DESIGN or int(pins) != signal_pins or int(opened) != 0:
            faults.append(f"{name} of {cell} has {pins} pins, {opened} open")
    expected_ports = COPIES * signal_pins if signal_pins else None
    verdicts.item(f"{session} link", len(instances) == COPIES and not faults and int(ports[0][0]) == expected_ports,
                  f"{len(instances)} copies of {DESIGN}, {signal_pins} pins each, all joined, {ports[0][0]} ports"
                  + "".join(f"; {fault}" for fault in faults))


def compare_corner(corner, block, view_slacks, verdicts):
    """Compare one corner's view with the block; return the report rows."""
    router_view, router_bare = view_slacks["router"]
    results, faults, no_path = compare_slacks(block, router_view)
    bare_results, _, _ = compare_slacks(block, router_bare)
    rows = []
    for arc, _, _ in ARCS:
        compared, worst = results[arc]
        bare = bare_results[arc][1]
        if worst is None:
            faults.append(f"{arc}: no port compared")
            continue
        rows.append((corner, arc, compared, worst[0], worst[1], bare[0] if bare else float("nan")))
        if abs(worst[0]) > TOLERANCE_PS:
            faults.append(f"{arc} differs by {worst[0]:.2f} ps at {worst[1]}")
    verdicts.item(f"arcs {corner}", not faults,
                  f"{sum(results[arc][0] for arc, _, _ in ARCS)} port arcs compared, tolerance {TOLERANCE_PS:g} ps"
                  + (f"; no path from or to {', '.join(no_path)} in either" if no_path else "")
                  + "".join(f"; {fault}" for fault in faults[:10]))
    if "reader" in view_slacks:
        reader_view = view_slacks["reader"][0]
        spread = max((abs(a - b) for port in router_view if port in reader_view
                      for a, b in zip(router_view[port][1:], reader_view[port][1:]) if a is not None and b is not None),
                     default=float("nan"))
        verdicts.note(f"NOTE: readers {corner}: the second timer's port slacks on the view differ from the router's "
                      f"by {spread:.3f} ps at most, over {len(reader_view)} ports")
    return rows


def finish(verdicts, work):
    report_file = os.path.join(work, "report.txt")
    with open(report_file, "w") as handle:
        handle.write("\n".join(verdicts.lines) + "\n")
    passed = sum(1 for line in verdicts.lines if line.startswith("PASS"))
    progress(f"report {report_file}")
    progress(f"{passed} passed, {verdicts.failures} failed")
    return 1 if verdicts.failures else 0


if __name__ == "__main__":
    sys.exit(main())
