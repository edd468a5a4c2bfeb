# Testbench runs in the simulator

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(HERE, "..", "scan_shift"))
from liberty_cells import CellError, kit_cells_in, read_cells, write_models  # noqa: E402

SRAM_MODELS = ("tb/models/fakeram7_128x64.v", "tb/models/fakeram_256x64.v", "tb/models/fakeregfile_128x64.v")


label = "bench-sim"


def progress(message):
    print(f"{label}: {message}", flush=True)


# Elaborate cpt at another lane count
# A configuration sets the parameter of the bench's dut, which the bench itself never overrides.
def write_lanes_config(work, top, lanes):
    name = f"{top}_lanes{lanes}"
    path = os.path.join(work, f"{name}.sv")
    with open(path, "w") as handle:
        handle.write(f"config {name};\n  design {top};\n  instance {top}.dut use #(.LANES({lanes}));\nendconfig\n")
    return name, path


def main():
    global label
    parser = argparse.ArgumentParser(description="Run every testbench run of design.json in the four-state simulator.")
    parser.add_argument("--design", default="design.json", help="design description, from the project's root")
    parser.add_argument("--work", default="build/bench_sim")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each run")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--lanes", type=int, nargs="+", help="LANES values to run at, instead of the RTL's own")
    parser.add_argument("--run", action="append", help="plusargs of a run instead of those of design.json, "
                        "where {lanes} stands for the lane count")
    parser.add_argument("--label", default="bench-sim", help="prefix of the progress lines")
    arguments = parser.parse_args()
    label = arguments.label
    command = os.environ.get("SIMULATOR_RUN")
    if not command:
        progress("FAIL: SIMULATOR_RUN is not set; make passes it from the tools include")
        return 1

    # Read the design and the bench
    with open(os.path.join(ROOT, arguments.design)) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    design_files = [os.path.join(ROOT, path) for path in design["files"]]
    bench_files = [os.path.join(ROOT, path) for path in bench["files"]]

    # Write the models of the kit cells that the RTL uses
    os.makedirs(arguments.work, exist_ok=True)
    models = os.path.join(arguments.work, "cells.v")
    try:
        cells, missing = read_cells(kit_cells_in(design_files), arguments.flow_home)
    except CellError as error:
        progress(f"FAIL: {error}")
        return 1
    if missing:
        progress(f"FAIL: no Liberty cell for {', '.join(sorted(missing))}")
        return 1
    write_models(cells, [], models)

    # Write the file list
    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as handle:
        for path in [models, *[os.path.join(ROOT, model) for model in SRAM_MODELS], *design_files, *bench_files]:
            handle.write(os.path.abspath(path) + "\n")

    # Run each plusargs entry from the project's root, at each lane count
    runs = arguments.run or bench["plusargs"]
    failed = []
    total = 0
    for lanes in arguments.lanes or [None]:
        top = bench["top"]
        run_files = files
        if lanes is not None:
            top, config = write_lanes_config(arguments.work, bench["top"], lanes)
            run_files = os.path.join(arguments.work, f"files_lanes{lanes}.f")
            with open(files) as source, open(run_files, "w") as handle:
                handle.write(source.read() + os.path.abspath(config) + "\n")
        for index, template in enumerate(runs):
            plusargs = template.format(lanes=lanes)
            name = plusargs.replace("+", "").replace(" ", ",")
            if lanes is not None:
                name = f"LANES={lanes}: {name}"
            prefix = "" if lanes is None else f"lanes{lanes}_"
            log_path = os.path.join(arguments.work, f"{prefix}run{index}.log")
            started = time.time()
            total += 1
            try:
                with open(log_path, "w") as log:
                    result = subprocess.run(shlex.split(command) + [top, run_files, *plusargs.split(), f"+period_ns={period}"],
                                            stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout, cwd=ROOT)
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = "time-out"
            except OSError as error:
                progress(f"FAIL: the simulator did not start: {error}")
                return 1
            with open(log_path) as log:
                lines = [line for line in log.read().splitlines() if line.strip()]
            last = lines[-1] if lines else ""
            passed = code == 0 and any(line.strip() == "BENCH PASS" for line in lines[-5:]) and \
                not any("BENCH FAIL" in line for line in lines)

            # Hold the run to the lane count it was elaborated at
            if lanes is not None and f"FIGURE lanes {lanes}" not in lines:
                passed = False
                last = f"no line 'FIGURE lanes {lanes}'"
            progress(f"{name}: {'pass' if passed else 'FAIL'} in {time.time() - started:.0f} s, exit {code} ({log_path})")
            figures = [line.split(None, 1)[1] for line in lines if line.startswith("FIGURE ")]
            if figures:
                print(f"  figures: {', '.join(figures)}")
            if not passed:
                failed.append(name)
                print(f"  last line: {last}")

    # Judge the runs
    if failed:
        progress(f"FAIL: {len(failed)} of {total} runs: {'; '.join(failed)}")
        return 1
    progress(f"PASS: {total} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
