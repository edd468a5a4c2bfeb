#!/usr/bin/env python3
# Spare cells left after a fix

import argparse
import csv
import math
import re
import sys


def progress(message):
    print(f"spare record: {message}", flush=True)


# Read the rows and the core's lower left corner from a DEF
def read_rows(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    if not rows:
        raise ValueError(f"{path} has no rows")
    return rows


# Read cell sizes from LEFs
def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S | re.M):
                sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Mark the spares that a fix used and measure what is left")
    parser.add_argument("--spares", required=True, help="spare list of the spares stage")
    parser.add_argument("--binding", required=True, help="binding record of the ECO stage")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--pitch", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--coverage", required=True)
    arguments = parser.parse_args()

    with open(arguments.spares) as handle:
        spares = list(csv.DictReader(handle))
    with open(arguments.binding) as handle:
        used = {row["spare"]: row["object"] for row in csv.DictReader(handle)}
    unknown = sorted(set(used) - {row["name"] for row in spares})
    if unknown:
        progress(f"FAIL: the binding names cells that are no spares: {unknown}")
        return 1
    for row in spares:
        row["used_for"] = used.get(row["name"], "")
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(spares[0].keys()), lineterminator="\n")
        writer.writeheader()
        writer.writerows(spares)
    progress(f"{len(used)} of {len(spares)} spares used; wrote {arguments.out}")

    # Sample the rows as the spares stage did, on a grid from the core's corner
    rows = read_rows(arguments.def_file)
    sizes = read_sizes(arguments.lef)
    core_x = min(row[0] for row in rows)
    core_y = min(row[1] for row in rows)
    top = max(row[1] for row in rows) + arguments.row_height
    right = max(row[2] for row in rows)
    spans = {}
    for x, y, end in rows:
        spans.setdefault(round((y - core_y) / arguments.row_height), []).append((x, end))
    samples = []
    y = core_y + arguments.pitch / 2
    while y < top:
        x = core_x + arguments.pitch / 2
        while x < right:
            index = math.floor((y - core_y) / arguments.row_height)
            if any(low <= x < high for low, high in spans.get(index, [])):
                samples.append((x, y))
            x += arguments.pitch
        y += arguments.pitch

    # Measure each kind at its first cell, the AO22 of a mux, from the spares left
    points = {}
    for row in spares:
        if row["used_for"] or (row["kind"] == "mux" and not row["name"].endswith("_ao22")):
            continue
        width, height = sizes[row["cell"]]
        points.setdefault(row["kind"], []).append((float(row["x_um"]) + width / 2, float(row["y_um"]) + height / 2))
    with open(arguments.coverage, "w") as handle:
        handle.write("kind,spares_left,largest_distance_um,farthest_x_um,farthest_y_um\n")
        for kind in dict.fromkeys(row["kind"] for row in spares):
            if kind == "tielo":
                continue
            kind_points = points.get(kind, [])
            largest, farthest = 0.0, (0.0, 0.0)
            for sx, sy in samples:
                nearest = min(abs(sx - px) + abs(sy - py) for px, py in kind_points)
                if nearest > largest:
                    largest, farthest = nearest, (sx, sy)
            handle.write(f"{kind},{len(kind_points)},{largest:.1f},{farthest[0]:.1f},{farthest[1]:.1f}\n")
            progress(f"{kind:6} {len(kind_points):3} left, largest distance {largest:.1f} um at {farthest[0]:.1f}, {farthest[1]:.1f}")
    progress(f"{len(samples)} points on a {arguments.pitch} um grid; wrote {arguments.coverage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
