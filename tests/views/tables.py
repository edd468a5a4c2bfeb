# Reference tables of an earlier release's views

import csv
import os

import pin_order

OUTLINE = "outline.csv"
PINS = "pins.csv"
PIN_ORDER = "pin_order.csv"
OUTLINE_HEADER = ["macro", "width_um", "height_um"]
PINS_HEADER = ["pin", "layer", "x_low_um", "y_low_um", "x_high_um", "y_high_um"]
PIN_ORDER_HEADER = ["edge", "order", "pin", "layer", "position_um"]


class TableError(Exception):
    pass


def number(value):
    """Shortest text that reads back as the same float."""
    return repr(float(value))


# Read a table: its leading comment lines, then the header and the rows
def read_table(path, header):
    comments = []
    with open(path, newline="") as handle:
        lines = handle.read().split("\n")
    while lines and lines[0].startswith("#"):
        comments.append(lines.pop(0)[1:].strip())
    if lines and lines[-1] == "":
        lines.pop()
    rows = list(csv.reader(lines))
    if not rows or rows[0] != header:
        raise TableError(f"{path}: header {rows[0] if rows else None}, {header} expected")
    for line_number, row in enumerate(rows[1:], start=len(comments) + 2):
        if len(row) != len(header):
            raise TableError(f"{path} line {line_number}: {len(row)} fields, {len(header)} expected")
    return comments, rows[1:]


def write_table(path, comments, header, rows):
    with open(path, "w", newline="") as handle:
        for comment in comments:
            handle.write(f"# {comment}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def read_outline(folder, macro):
    path = os.path.join(folder, OUTLINE)
    _, rows = read_table(path, OUTLINE_HEADER)
    sizes = [(float(row[1]), float(row[2])) for row in rows if row[0] == macro]
    if len(sizes) != 1:
        raise TableError(f"{path}: {len(sizes)} rows for macro {macro}, one expected")
    return sizes[0]


# Signal pins with their shapes, as pin_order.read_lef gives them
def read_pins(folder):
    path = os.path.join(folder, PINS)
    _, rows = read_table(path, PINS_HEADER)
    pins = {}
    for name, layer, *box in rows:
        try:
            values = [float(word) for word in box]
        except ValueError:
            raise TableError(f"{path}: pin {name} has the box {box}")
        pins.setdefault(name, pin_order.Pin(name)).add(layer, tuple(values))
    if not pins:
        raise TableError(f"{path}: no pins")
    return pins


def read_pin_order(folder):
    return pin_order.read_csv(os.path.join(folder, PIN_ORDER))
