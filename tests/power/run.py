# SRAM clock gates and lockstep with release 1.1 and the FULL interrupt, over every testbench run

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "tests", "scan_shift"))
from liberty_cells import CellError, kit_cells_in, read_cells, write_models  # noqa: E402
from release_rtl import PREFIX, REFERENCE, ReleaseError, origin_text, write_release  # noqa: E402

SRAM_MODELS = ("tb/models/fakeram7_128x64.v", "tb/models/fakeram_256x64.v", "tb/models/fakeregfile_128x64.v")
CHECKS = ("tests/power/sram_gate_check.sv", "tests/power/release_lockstep.sv")
GATE_PORTS = [f"u_sym_ram{ram} {port}" for ram in range(4) for port in ("read", "write")] + ["u_tap_ram", "u_rec_ram"]
LOCKSTEP_ITEMS = ["outputs on clk", "outputs on hclk", *GATE_PORTS]

GATE_LINE = re.compile(r"^POWER GATE (.+): (\d+) clk edges, (\d+) accesses \(([\d.]+)%\), (\d+) clock edges "
                       r"\(([\d.]+)%\), (\d+) unknown, (\d+) faults$")
GATE_VERDICT = re.compile(r"^POWER GATE (PASS: (\d+) ports|FAIL: (\d+) faults)$")
LOCKSTEP_LINE = re.compile(r"^POWER LOCKSTEP (.+): (\d+) edges, (\d+) accesses, (\d+) read words, (\d+) compares, "
                           r"(\d+) with unknown bits, (\d+) differences$")
UNKNOWN_LINE = re.compile(r"^POWER LOCKSTEP (.+): unknown in both: (.+), (\d+) compares, (\d+) after start-up, "
                          r"the last at ([\d.]+) ns$")
LOCKSTEP_VERDICT = re.compile(r"^POWER LOCKSTEP (PASS: (\d+) comparisons|FAIL: (\d+) differences)$")


def progress(message):
    print(f"power-check: {message}", flush=True)


# Read the check lines of one run's log
# Returns the parsed figures and a list of reasons for failing.
def judge(lines, code):
    problems = []
    gate = {}
    lockstep = {}
    unknown = []
    verdicts = {}
    for line in lines:
        text = line.strip()
        if not text.startswith("POWER "):
            continue
        if match := GATE_LINE.match(text):
            gate[match.group(1)] = {"edges": int(match.group(2)), "accesses": int(match.group(3)),
                                    "access_rate": float(match.group(4)), "clock_edges": int(match.group(5)),
                                    "clock_rate": float(match.group(6)), "unknown": int(match.group(7)),
                                    "faults": int(match.group(8))}
        elif match := GATE_VERDICT.match(text):
            verdicts["gate"] = match.group(1)
        elif match := UNKNOWN_LINE.match(text):
            unknown.append((match.group(1), match.group(2), int(match.group(4)), float(match.group(5))))
        elif match := LOCKSTEP_LINE.match(text):
            lockstep[match.group(1)] = {"edges": int(match.group(2)), "accesses": int(match.group(3)),
                                        "reads": int(match.group(4)), "compares": int(match.group(5)),
                                        "unknowns": int(match.group(6)), "differences": int(match.group(7))}
        elif match := LOCKSTEP_VERDICT.match(text):
            verdicts["lockstep"] = match.group(1)
        else:
            problems.append(f"unparsed line '{text}'")

    # The run itself
    if code != 0:
        problems.append(f"exit {code}")
    errors = [line for line in lines if line.startswith("ERROR:") or line.startswith("FATAL")]
    if errors:
        problems.append(f"{len(errors)} error lines, the first: {errors[0].strip()}")
    if not any(line.strip() == "BENCH PASS" for line in lines):
        problems.append("no line 'BENCH PASS'")
    if any("BENCH FAIL" in line for line in lines):
        problems.append("BENCH FAIL")

    # The gate check
    missing = [name for name in GATE_PORTS if name not in gate]
    if missing or len(gate) != len(GATE_PORTS):
        problems.append(f"gate check: lines for {len(gate)} ports, missing {', '.join(missing) or 'none'}")
    if verdicts.get("gate") != f"PASS: {len(GATE_PORTS)} ports":
        problems.append(f"gate check: {verdicts.get('gate', 'no verdict')}")
    for name, figures in gate.items():
        if figures["faults"]:
            problems.append(f"gate check: {name}: {figures['faults']} faults")
        if figures["edges"] == 0:
            problems.append(f"gate check: {name}: no clk edge judged")

    # The lockstep check
    missing = [name for name in LOCKSTEP_ITEMS if name not in lockstep]
    if missing or len(lockstep) != len(LOCKSTEP_ITEMS):
        problems.append(f"lockstep: lines for {len(lockstep)} comparisons, missing {', '.join(missing) or 'none'}")
    if verdicts.get("lockstep") != f"PASS: {len(LOCKSTEP_ITEMS)} comparisons":
        problems.append(f"lockstep: {verdicts.get('lockstep', 'no verdict')}")
    for name, figures in lockstep.items():
        if figures["differences"]:
            problems.append(f"lockstep: {name}: {figures['differences']} differences")
        if figures["compares"] == 0:
            problems.append(f"lockstep: {name}: nothing compared")
    return gate, lockstep, unknown, problems


def main():
    parser = argparse.ArgumentParser(description="Run every testbench run of design.json with the SRAM clock gate "
                                     f"check and the lockstep check against {REFERENCE} bound into cpt.")
    parser.add_argument("--design", default="design.json", help="design description, from the project's root")
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds the RTL files design.json names")
    parser.add_argument("--work", default="build/power_check")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--run", action="append", help="plusargs of a run instead of those of design.json")
    arguments = parser.parse_args()
    command = os.environ.get("SIMULATOR_RUN")
    if not command:
        progress("FAIL: SIMULATOR_RUN is not set; make passes it from the tools include")
        return 1
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Read the design and the bench
    design_path = os.path.join(ROOT, arguments.design)
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    design_files = [os.path.join(arguments.rtl_root, path) for path in design["files"]]
    missing = [path for path in design_files if not os.path.isfile(path)]
    if missing:
        progress(f"FAIL: missing RTL files {', '.join(missing)}")
        return 1
    progress(f"RTL under test from {os.path.abspath(arguments.rtl_root)}, {len(design_files)} files")

    # Write the reference RTL with its modules renamed
    try:
        release_files, modules, missing_commits = write_release(design_path, os.path.join(work, "release_1_1"))
    except ReleaseError as error:
        progress(f"FAIL: {REFERENCE}: {error}")
        return 1
    progress(f"{REFERENCE}: {origin_text(len(release_files), missing_commits)}, {len(modules)} modules renamed "
             f"{PREFIX}*")

    # Write the models of the kit cells that both copies use
    models = os.path.join(work, "cells.v")
    try:
        cells, missing = read_cells(kit_cells_in(design_files + release_files), arguments.flow_home)
    except CellError as error:
        progress(f"FAIL: {error}")
        return 1
    if missing:
        progress(f"FAIL: no Liberty cell for {', '.join(sorted(missing))}")
        return 1
    write_models(cells, [], models)

    # Write the file list
    files = os.path.join(work, "files.f")
    bench_files = [os.path.join(ROOT, path) for path in bench["files"]]
    with open(files, "w") as handle:
        for path in [models, *[os.path.join(ROOT, model) for model in SRAM_MODELS], *design_files, *release_files,
                     *[os.path.join(ROOT, check) for check in CHECKS], *bench_files]:
            handle.write(os.path.abspath(path) + "\n")

    # Run each plusargs entry from the project's root
    runs = arguments.run or bench["plusargs"]
    failed = []
    workload = None
    started_all = time.time()
    for index, plusargs in enumerate(runs):
        name = plusargs.replace("+", "").replace(" ", ",")
        log_path = os.path.join(work, f"run{index}.log")
        progress(f"{name}: running ({index + 1} of {len(runs)})")
        # Give the design's clk period only to a run that names none, since the simulator takes the first
        # +period_ns and a run may set its own grade.
        run_arguments = plusargs.split()
        if not any(argument.startswith("+period_ns=") for argument in run_arguments):
            run_arguments.append(f"+period_ns={period}")
        started = time.time()
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(shlex.split(command) + [bench["top"], files, *run_arguments],
                                        stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout, cwd=ROOT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = f"time-out after {arguments.timeout} s"
        except OSError as error:
            progress(f"FAIL: the simulator did not start: {error}")
            return 1
        with open(log_path, errors="replace") as log:
            lines = [line.rstrip("\n") for line in log if line.strip()]
        gate, lockstep, unknown, problems = judge(lines, code)

        # Summarize the run
        compares = sum(figures["compares"] for figures in lockstep.values())
        unknowns = sum(figures["unknowns"] for figures in lockstep.values())
        differences = sum(figures["differences"] for figures in lockstep.values())
        faults = sum(figures["faults"] for figures in gate.values())
        progress(f"{name}: {'pass' if not problems else 'FAIL'} in {time.time() - started:.0f} s, exit {code} "
                 f"({log_path})")
        print(f"  gate check: {len(gate)} ports, {faults} faults; lockstep: {len(lockstep)} comparisons, "
              f"{compares} compares, {differences} differences, {unknowns} with unknown bits in both copies")
        lasting = [f"{item} {field} ({after} compares, the last at {last:.1f} ns)"
                   for item, field, after, last in unknown if after]
        if lasting:
            print(f"  unknown in both copies after start-up: {', '.join(lasting)}")
        for problem in problems[:8]:
            print(f"  {problem}")
        if len(problems) > 8:
            print(f"  and {len(problems) - 8} more")
        if problems:
            failed.append(name)
        if name == "test=workload":
            workload = gate

    # Print the workload's SRAM rates
    if workload:
        print("  workload SRAM ports: accesses and macro clock edges per clk edge")
        for port in GATE_PORTS:
            if port in workload:
                figures = workload[port]
                print(f"    {port:18s} {figures['access_rate']:6.2f}% accesses, "
                      f"{figures['clock_rate']:6.2f}% clock edges "
                      f"({figures['accesses']} and {figures['clock_edges']} of {figures['edges']})")

    # Judge the runs
    elapsed = time.time() - started_all
    if failed:
        progress(f"FAIL: {len(failed)} of {len(runs)} runs in {elapsed:.0f} s: {'; '.join(failed)}")
        return 1
    progress(f"PASS: {len(runs)} runs in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
