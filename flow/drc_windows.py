#!/usr/bin/env python3
"""DRC window coverage of sign-off runs"""

import argparse
import glob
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--column-width", type=float, default=10.0)
    parser.add_argument("--rows", type=int, default=12)
    arguments = parser.parse_args()

    # Windows are 10 um wide and a twelfth of the die tall
    columns = math.ceil(arguments.width / arguments.column_width - 1e-9)
    row_height = arguments.height / arguments.rows

    # Place every window of every run on the grid
    covered = {}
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
        print(f"{folder}: {len(cells)} windows, {len(new)} new, {len(covered)} of "
              f"{columns * arguments.rows} covered")

    # Draw the grid, north up
    for row in reversed(range(arguments.rows)):
        print("".join("#" if (column, row) in covered else "." for column in range(columns)))
    missing = [(column, row) for row in range(arguments.rows) for column in range(columns)
               if (column, row) not in covered]
    print(f"windows not drawn: {len(missing)}")
    for column, row in missing:
        print(f"  column {column}, row {row}: x {column * arguments.column_width:.1f} to "
              f"{min((column + 1) * arguments.column_width, arguments.width):.1f}, "
              f"y {row * row_height:.2f} to {(row + 1) * row_height:.2f} um")


if __name__ == "__main__":
    main()
