# Four-state reset check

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
sys.path.insert(0, os.path.join(HERE, "..", "scan_shift"))
from liberty_cells import CellError, kit_cells_in, read_cells, write_models  # noqa: E402

SRAM_MODELS = ("tb/models/fakeram7_128x64.v", "tb/models/fakeram_256x64.v", "tb/models/fakeregfile_128x64.v")


def progress(message):
    print(f"xcheck: {message}", flush=True)


# Simulate the testbench at one core clock period and judge its report
def simulate(command, files, arguments, period):
    plusargs = (["+netlist"] if arguments.netlist else []) + [f"+period_ns={period:g}"]
    log_path = os.path.join(arguments.work, f"simulation_{period:g}ns.log")
    progress(f"simulating in four states at {period:g} ns (log {log_path})")
    simulation_start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(command) + ["xcheck_tb", files, *plusargs],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        progress(f"FAIL: the simulation at {period:g} ns did not end within {arguments.timeout} s")
        return False
    except OSError as error:
        progress(f"FAIL: the simulator did not start: {error}")
        return False
    progress(f"simulation took {time.time() - simulation_start:.0f} s, exit code {result.returncode}")

    # Show the testbench's report
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("xcheck_tb:"):
            print(f"  {line[len('xcheck_tb: '):]}")
    verdicts = [line for line in lines if line in ("XCHECK PASS", "XCHECK FAIL")]
    if result.returncode != 0 or verdicts != ["XCHECK PASS"]:
        if not verdicts:
            for line in lines[-20:]:
                print(f"  {line}")
        progress(f"FAIL at {period:g} ns: " + ("an output is unknown after a reset" if verdicts else
                                                 "the simulation did not run to its end"))
        return False
    progress(f"pass at {period:g} ns")
    return True


def main():
    parser = argparse.ArgumentParser(description="Reset the design from all-unknown flops, then each domain alone, and check that no output goes unknown.")
    parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds the RTL files design.json names")
    parser.add_argument("--work", default="build/xcheck")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--periods", type=float, nargs="+", default=[0.89, 0.801],
                        help="core clock periods in ns, one simulation each (both clock grades by default)")
    arguments = parser.parse_args()
    started = time.time()

    # List the design files
    if arguments.netlist:
        if not os.path.isfile(arguments.netlist):
            progress(f"FAIL: no netlist {arguments.netlist}")
            return 1
        design_files = [arguments.netlist]
        progress(f"netlist {arguments.netlist}")
    else:
        with open(os.path.join(ROOT, "design.json")) as handle:
            design_files = [os.path.join(arguments.rtl_root, path) for path in json.load(handle)["files"]]
        missing = [path for path in design_files if not os.path.isfile(path)]
        if missing:
            progress(f"FAIL: missing RTL files {', '.join(missing)}")
            return 1
        progress(f"RTL from {arguments.rtl_root}, {len(design_files)} files")

    # Write the models of the kit cells that the design uses
    os.makedirs(arguments.work, exist_ok=True)
    models = os.path.join(arguments.work, "cells.v")
    try:
        cells, missing = read_cells(kit_cells_in(design_files), arguments.flow_home)
    except CellError as error:
        progress(f"FAIL: {error}")
        return 1
    physical = [name for name in missing if re.match(r"(DECAP|FILLER|TAPCELL)", name)]
    unmodelled = sorted(set(missing) - set(physical))
    if unmodelled:
        progress(f"FAIL: no Liberty cell for {', '.join(unmodelled)}")
        return 1
    write_models(cells, physical, models)
    progress(f"{len(cells)} kit cell models written to {models}")

    # Write the file list
    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as handle:
        sram_models = [os.path.join(ROOT, path) for path in SRAM_MODELS]
        bench_files = [os.path.join(ROOT, "tb", "cpt_tb_pkg.sv"), os.path.join(HERE, "xcheck_tb.sv")]
        for path in [models, *sram_models, *design_files, *bench_files]:
            handle.write(os.path.abspath(path) + "\n")

    # Run the testbench in four states
    command = os.environ.get("SIMULATOR_RUN")
    if not command:
        progress("FAIL: SIMULATOR_RUN is not set; make passes it from the tools include")
        return 1
    failed = []
    for period in arguments.periods:
        if not simulate(command, files, arguments, period):
            failed.append(f"{period:g} ns")
    if failed:
        progress(f"FAIL at {', '.join(failed)}")
        return 1
    progress(f"PASS at {', '.join(f'{period:g} ns' for period in arguments.periods)} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
