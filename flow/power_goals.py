#!/usr/bin/env python3
"""Power goals of a sign-off run, from its instance power and the bench's clock in the power window."""

import argparse
import json
import re
import sys
import tomllib

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOTAL_ITEM = re.compile(r"^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
WINDOW_NOTE = re.compile(r"^activity is counted from ([0-9.]+) to ([0-9.]+) ns of the run's ([0-9.]+)$")
PART_START = re.compile(r"^cpt_tb \S+: ([0-9.]+) ns: clk period ([0-9.]+) ns, hclk period")
PART_END = re.compile(r"^cpt_tb \S+: ([0-9.]+) ns: clk period ([0-9.]+) ns: (\d+) core clock edges")


class GoalError(Exception):
    pass


def read_instances(path, macro_mw):
    total = 0.0
    macros = 0.0
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise GoalError(f"{path}: header {header}, expected {POWER_HEADER}")
        rows = 0
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_HEADER):
                raise GoalError(f"{path}:{number}: cannot read '{line.strip()}'")
            try:
                watts = float(fields[5])
            except ValueError:
                raise GoalError(f"{path}:{number}: total '{fields[5]}' is not a number")
            if fields[1] in macro_mw:
                watts += macro_mw[fields[1]] / 1e3
                macros += watts
            total += watts
            rows += 1
    if rows == 0:
        raise GoalError(f"{path}: no instance")
    return rows, total * 1e3, macros * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the sign-off configuration, whose goals and mode apply")
    parser.add_argument("--signoff", required=True, help="folder of its whole sign-off run")
    parser.add_argument("--limits", default="signoff/cpt.limits.toml")
    args = parser.parse_args()
    failures = 0

    # Take the goals and the core clock of the configuration
    try:
        with open(args.config, "rb") as source:
            config = tomllib.load(source)
        goals = {goal["figure"]: goal["max"] for goal in config.get("goal", []) if "max" in goal}
        args.max_mw = goals["power_mw"]
        args.max_outside_mw = goals["power_outside_srams_mw"]
        functional = [mode for mode in config.get("mode", []) if mode["name"] == "func"]
        args.period_ns = float(functional[0]["vars"]["CORE_PERIOD_PS"]) / 1e3
    except (OSError, KeyError, IndexError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: power goals cannot read {args.config}: {error!r}")
        sys.exit(1)

    def item(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}: {name}: {detail}")
        failures += not passed

    try:
        # Read the run's power item and window
        with open(f"{args.signoff}/report.json") as source:
            power = json.load(source)["checks"]["power"]
        totals = [TOTAL_ITEM.match(entry["text"]) for entry in power["items"] if entry["name"] == "total"]
        windows = [WINDOW_NOTE.match(note) for note in power["notes"] if note.startswith("activity is counted")]
        if len(totals) != 1 or not totals[0] or len(windows) != 1 or not windows[0]:
            raise GoalError(f"{args.signoff}/report.json: no power total or no window in the power check")
        reported = float(totals[0][1])
        start, end = float(windows[0][1]), float(windows[0][2])
        print(f"power goals: {args.signoff}, {reported} mW in the window {start:g} to {end:g} ns")

        # Sum the instances, with the SRAM figures of the specification
        with open(args.limits, "rb") as source:
            macro_mw = tomllib.load(source)["power"]["macro_mw"]
        rows, total, macros = read_instances(f"{args.signoff}/power/instances.tsv", macro_mw)
        item("instances", abs(total - reported) <= 0.005 * reported,
             f"{rows} instances sum to {total:.3f} mW, the power check gave {reported} mW")

        # Find the bench's part that holds the window
        parts = []
        with open(f"{args.signoff}/activity/run.log") as source:
            for line in source:
                if match := PART_START.match(line):
                    parts.append([float(match[1]), float(match[2]), None])
                elif (match := PART_END.match(line)) and parts:
                    parts[-1][2] = float(match[1])
        if not parts:
            raise GoalError(f"{args.signoff}/activity/run.log: no part of the bench found")
        holding = [part for part in parts if part[2] is not None and part[0] <= start and end <= part[2] + 0.1]
        item("window", len(holding) == 1 and abs(holding[0][1] - args.period_ns) <= 0.001 * args.period_ns,
             f"{start:g} to {end:g} ns lies in the part " +
             (f"from {holding[0][0]:g} to {holding[0][2]:g} ns at {holding[0][1]} ns" if holding else "of none") +
             f", against the configuration's {args.period_ns} ns")

        # Judge the goals
        item("power", total <= args.max_mw, f"{total:.2f} mW (at most {args.max_mw})")
        item("power outside the SRAMs", total - macros <= args.max_outside_mw,
             f"{total - macros:.2f} mW (at most {args.max_outside_mw}), SRAMs {macros:.2f} mW")
    except (GoalError, OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: power goals cannot run: {error}")
        sys.exit(1)
    if failures:
        print(f"power goals: {failures} failures")
        sys.exit(1)
    print("power goals: passed")


if __name__ == "__main__":
    main()
