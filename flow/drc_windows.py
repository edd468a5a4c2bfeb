#!/usr/bin/env python3
"""DRC window coverage of sign-off runs"""

import argparse
import collections
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# Layers whose shapes the window clip keeps, tried in order
CLIPPED_LAYERS = [(25, 0), (21, 0), (19, 0), (18, 0), (17, 0), (88, 0)]


def window_cell(path, column_width, row_height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for layer, datatype in CLIPPED_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        column = int(box.center().x / column_width)
        row = int(box.center().y / row_height)
        return column, row
    raise RuntimeError(f"{path}: no clipped shapes to place the window")


# Measure the standard-cell rows under each window, from the DEF's rows
# The floorplan cuts the rows round the SRAMs and their halos, so a window with no row area lies over
# SRAMs and margins only.
def row_area(path, columns, rows, column_width, row_height, site_height):
    area = collections.Counter()
    units = None
    found = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["ROW"]:
                if units is None or len(words) < 12 or words[6] != "DO" or words[10] != "STEP":
                    raise RuntimeError(f"{path}: cannot read {line.strip()}")
                x, y = float(words[3]) / units, float(words[4]) / units
                width = int(words[7]) * float(words[11]) / units
                found += 1
                for column in range(columns):
                    for row in range(rows):
                        overlap_x = min(x + width, (column + 1) * column_width) - max(x, column * column_width)
                        overlap_y = min(y + site_height, (row + 1) * row_height) - max(y, row * row_height)
                        if overlap_x > 0 and overlap_y > 0:
                            area[(column, row)] += overlap_x * overlap_y
    if not found:
        raise RuntimeError(f"{path}: no rows")
    return area


# Find the windows that hold wires of the named nets
# Every point of a net's routing counts, so a straight wire marks the windows at its two ends and between.
def changed_windows(path, nets_path, column_width, row_height):
    with open(nets_path) as handle:
        names = {line.split()[0].replace("\\", "") for line in handle if line.strip()}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    windows = set()
    found = set()
    for match in re.finditer(r"^    - (\S+) (.*?);\s*$", body, re.S | re.M):
        name = match.group(1).replace("\\", "")
        if name not in names:
            continue
        found.add(name)
        for segment in re.split(r"\bNEW\b|\+ ROUTED", match.group(2))[1:]:
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                if x == "*" and points:
                    x = points[-1][0]
                if y == "*" and points:
                    y = points[-1][1]
                points.append((x, y))
            coordinates = [(float(x) / units, float(y) / units) for x, y in points if x != "*" and y != "*"]
            if not coordinates:
                continue
            xs = [point[0] for point in coordinates]
            ys = [point[1] for point in coordinates]
            for column in range(int(min(xs) / column_width), int(max(xs) / column_width) + 1):
                for row in range(int(min(ys) / row_height), int(max(ys) / row_height) + 1):
                    windows.add((column, row))
    if found != names:
        raise RuntimeError(f"{path}: nets not found: {sorted(names - found)[:5]}")
    return windows


# Read a draw's DRC result from its run's report, one folder up
def drc_result(folder):
    path = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    with open(path) as handle:
        report = json.load(handle)
    check = report["checks"]["drc"]
    figures = check["figures"]
    return check["status"], figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--column-width", type=float, default=10.0)
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--def", dest="def_file", help="final DEF, to tell windows over standard cells "
                        "from windows over SRAMs and margins only")
    parser.add_argument("--row-height", type=float, default=0.27, help="height of a row of sites in um")
    parser.add_argument("--changed-nets", help="file of nets that a fix rerouted, one a line (first word), whose "
                        "wires the DEF holds")
    arguments = parser.parse_args()

    # Windows are 10 um wide and a twelfth of the die tall
    columns = math.ceil(arguments.width / arguments.column_width - 1e-9)
    row_height = arguments.height / arguments.rows

    # Place every window of every run on the grid
    covered = {}
    failed = []
    for folder in arguments.runs:
        paths = glob.glob(os.path.join(folder, "window*.gds"))
        if not paths:
            sys.exit(f"{folder}: no window layouts")
        cells = set()
        for path in sorted(paths, key=lambda name: int(re.search(r"window(\d+)", name).group(1))):
            cells.add(window_cell(path, arguments.column_width, row_height))
        new = cells - set(covered)
        for cell in cells:
            covered.setdefault(cell, folder)
        status, violations, stock = drc_result(folder)
        if status != "pass":
            failed.append(folder)
        print(f"{folder}: {len(cells)} windows, {len(new)} new, {len(covered)} of "
              f"{columns * arguments.rows} covered; drc {status}, {violations} markers beyond stock, "
              f"{stock} stock markers")

    # Draw the grid, north up
    for row in reversed(range(arguments.rows)):
        print("".join("#" if (column, row) in covered else "." for column in range(columns)))
    missing = [(column, row) for row in range(arguments.rows) for column in range(columns)
               if (column, row) not in covered]
    print(f"windows not drawn: {len(missing)}")
    area = None
    if arguments.def_file:
        area = row_area(arguments.def_file, columns, arguments.rows, arguments.column_width, row_height,
                        arguments.row_height)
        cell_windows = [cell for cell in area if area[cell] >= 1.0]
        print(f"windows over standard cells: {len(cell_windows)}, of them not drawn: "
              f"{sum(1 for cell in missing if area[cell] >= 1.0)}")
    if arguments.changed_nets:
        if not arguments.def_file:
            sys.exit("--changed-nets needs --def")
        changed = changed_windows(arguments.def_file, arguments.changed_nets, arguments.column_width, row_height)
        print(f"windows with changed wires: {len(changed)}, of them not drawn: "
              f"{sum(1 for cell in changed if cell not in covered)}")
        for column, row in sorted(changed, key=lambda cell: (cell[1], cell[0])):
            print(f"  column {column}, row {row}: {'drawn' if (column, row) in covered else 'not drawn'}")
    for column, row in missing:
        kind = ""
        if area is not None:
            kind = (f", {area[(column, row)]:.1f} um2 of rows" if area[(column, row)] >= 1.0
                    else ", SRAMs and margins only")
        print(f"  column {column}, row {row}: x {column * arguments.column_width:.1f} to "
              f"{min((column + 1) * arguments.column_width, arguments.width):.1f}, "
              f"y {row * row_height:.2f} to {(row + 1) * row_height:.2f} um{kind}")
    if failed:
        sys.exit(f"drc did not pass in: {' '.join(failed)}")


if __name__ == "__main__":
    main()
