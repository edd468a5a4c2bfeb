# Port arcs of two releases' Liberty views

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tables  # noqa: E402

GROUP = re.compile(r'^\s*(pin|bus|timing|cell_rise|cell_fall|rise_constraint|fall_constraint|'
                   r'rise_transition|fall_transition)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type|direction)\s*:\s*"?([^";]*)"?\s*;')
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
TEMPLATE = re.compile(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', re.S)
# Tables are compared where the block's ports work: a 20 ps edge into a 10 fF load, or two 20 ps edges
POINT = {"input_net_transition": 20.0, "total_output_net_capacitance": 10.0,
         "related_pin_transition": 20.0, "constrained_pin_transition": 20.0}


class LibertyError(Exception):
    pass


# Read the table templates: each variable with its index
def read_templates(text, path):
    templates = {}
    for name, body in TEMPLATE.findall(text):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = {number: [float(word) for word in values.split(",")]
                   for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body)}
        if set(variables) != set(indices):
            raise LibertyError(f"{path}: template {name} has variables {sorted(variables)}, "
                               f"indices {sorted(indices)}")
        templates[name] = [(variables[number], indices[number]) for number in sorted(variables)]
    return templates


# Interpolate a table at the working point, linear in each index and held at its ends
def evaluate(template, values, where):
    axes = template
    if not axes:
        if len(values) != 1:
            raise LibertyError(f"{where}: {len(values)} values in a scalar table")
        return values[0]
    if len(axes) == 1:
        rows, columns = [values], None
    elif len(axes) == 2:
        width = len(axes[1][1])
        if len(values) != len(axes[0][1]) * width:
            raise LibertyError(f"{where}: {len(values)} values for a {len(axes[0][1])} x {width} template")
        rows = [values[index * width:(index + 1) * width] for index in range(len(axes[0][1]))]
    else:
        raise LibertyError(f"{where}: template with {len(axes)} variables")

    def weights(axis):
        variable, index = axis
        if variable not in POINT:
            raise LibertyError(f"{where}: no working point for {variable}")
        point = min(max(POINT[variable], index[0]), index[-1])
        for low in range(len(index) - 1):
            if index[low] <= point <= index[low + 1]:
                span = index[low + 1] - index[low]
                fraction = 0.0 if span == 0 else (point - index[low]) / span
                return [(low, 1.0 - fraction), (low + 1, fraction)]
        return [(0, 1.0)]

    if len(axes) == 1:
        return sum(values[position] * weight for position, weight in weights(axes[0]))
    return sum(rows[row][column] * row_weight * column_weight
               for row, row_weight in weights(axes[0]) for column, column_weight in weights(axes[1]))


# Read each port's arcs: related pin, type, and the value of each table at the working point
def read_arcs(path, cell):
    arcs = {}
    depth = 0
    in_cell = False
    pin = None
    arc = None
    table = None
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    templates = read_templates(text, path)
    closed = False
    for number, line in enumerate(text.split("\n"), start=1):
        if not in_cell:
            if re.match(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', line):
                in_cell = True
                depth = 1
            continue
        match = GROUP.match(line)
        if match:
            kind, name = match.groups()
            if kind == "pin":
                pin = name
                arcs.setdefault(pin, [])
            elif kind == "timing":
                if pin is None:
                    raise LibertyError(f"{path} line {number}: timing group outside a pin")
                arc = {"related": None, "type": None, "tables": {}}
                arcs[pin].append(arc)
            elif kind in TABLES:
                table = kind
                if name == "scalar":
                    template = []
                elif name not in templates:
                    raise LibertyError(f"{path} line {number}: no template {name}")
                else:
                    template = templates[name]
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and arc is not None and attribute.group(1) in ("related_pin", "timing_type"):
                arc["related" if attribute.group(1) == "related_pin" else "type"] = attribute.group(2)
            values = re.match(r'^\s*values\s*\((.*)\)\s*;', line)
            if values and table is not None and arc is not None:
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                                             values.group(1))]
                arc["tables"][table] = evaluate(template, numbers, f"{path} line {number}")
        depth += line.count("{") - line.count("}")
        if depth <= 0:
            closed = True
            break
        if "}" in line and table is not None and "values" not in line:
            table = None
    if not in_cell:
        raise LibertyError(f"{path}: no cell {cell}")
    if not closed:
        raise LibertyError(f"{path}: the file ends inside cell {cell}")
    if not arcs:
        raise LibertyError(f"{path}: cell {cell} has no pins")
    return arcs


# Arc table of a view: a row for each arc of each pin, in the view's order, and a row with arc 0 for a pin
# without arcs. A clock tree arc has no related pin, whose field is left empty. A comment line names the
# working point, so that a table written at another is refused.
ARC_HEADER = ["pin", "arc", "related_pin", "timing_type", *TABLES]


def working_point():
    return "working point: " + ", ".join(f"{variable} {value:g}" for variable, value in POINT.items())


def write_arc_table(path, arcs, note):
    rows = []
    for pin, pin_arcs in arcs.items():
        if not pin_arcs:
            rows.append([pin, 0, "", ""] + [""] * len(TABLES))
        for index, arc in enumerate(pin_arcs, start=1):
            rows.append([pin, index, arc["related"] or "", arc["type"] or ""]
                        + [tables.number(arc["tables"][table]) if table in arc["tables"] else "" for table in TABLES])
    tables.write_table(path, [note, working_point()], ARC_HEADER, rows)


def read_arc_table(path):
    try:
        comments, rows = tables.read_table(path, ARC_HEADER)
    except tables.TableError as error:
        raise LibertyError(str(error))
    if working_point() not in comments:
        raise LibertyError(f"{path}: written at another working point than this script's ({working_point()})")
    arcs = {}
    for pin, index, related, kind, *values in rows:
        pin_arcs = arcs.setdefault(pin, [])
        if index == "0" and not pin_arcs and not related and not kind and not any(values):
            continue
        if index != str(len(pin_arcs) + 1):
            raise LibertyError(f"{path}: pin {pin}: arc {index} out of order")
        try:
            pin_arcs.append({"related": related or None, "type": kind or None,
                             "tables": {table: float(value) for table, value in zip(TABLES, values) if value}})
        except ValueError:
            raise LibertyError(f"{path}: pin {pin}: arc {index} has the values {values}")
    if not arcs:
        raise LibertyError(f"{path}: no pins")
    return arcs


# Compare every arc of every port, and give the largest change of each port
def compare(old, new):
    rows = []
    faults = []
    for pin in sorted(set(old) | set(new)):
        if pin not in old or pin not in new:
            faults.append(f"pin {pin} only in the {'old' if pin in old else 'new'} view")
            continue
        old_keys = [(arc["related"], arc["type"]) for arc in old[pin]]
        new_keys = [(arc["related"], arc["type"]) for arc in new[pin]]
        if old_keys != new_keys:
            faults.append(f"pin {pin}: arcs {old_keys} became {new_keys}")
            continue
        largest = 0.0
        where = ""
        for old_arc, new_arc in zip(old[pin], new[pin]):
            for table in TABLES:
                a = old_arc["tables"].get(table)
                b = new_arc["tables"].get(table)
                if a is None and b is None:
                    continue
                if a is None or b is None:
                    faults.append(f"pin {pin}: table {table} of {old_arc['type']} is in one view only")
                    continue
                change = b - a
                if abs(change) > abs(largest):
                    largest = change
                    where = f"{old_arc['type']} from {old_arc['related']}, {table}"
        if old[pin]:
            rows.append((pin, largest, where))
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="Compare the port arcs of two Liberty views of one cell.")
    parser.add_argument("old", help="Liberty view, or its arc table (.csv)")
    parser.add_argument("new", help="Liberty view, or its arc table (.csv)")
    parser.add_argument("--cell", default="cpt")
    parser.add_argument("--threshold", type=float, default=5.0, help="change (ps) from which a pin is listed")
    arguments = parser.parse_args()
    try:
        old, new = (read_arc_table(path) if path.endswith(".csv") else read_arcs(path, arguments.cell)
                    for path in (arguments.old, arguments.new))
    except (OSError, LibertyError, ValueError) as error:
        print(f"liberty-diff: FAIL: {error}")
        return 1
    rows, faults = compare(old, new)
    for fault in faults:
        print(f"liberty-diff: FAIL: {fault}")
    if not rows:
        print("liberty-diff: FAIL: no arc compared")
        return 1

    # Sum up by port group, then list the pins past the threshold
    groups = {}
    for pin, change, where in rows:
        group = re.sub(r"\[\d+\]$", "", pin)
        if group not in groups or abs(change) > abs(groups[group][0]):
            groups[group] = (change, pin, where)
    print(f"liberty-diff: {len(rows)} pins with arcs, compared {arguments.old} with {arguments.new}")
    print(f"{'ports':<16} {'largest change (ps)':>20}  at pin, arc")
    for group, (change, pin, where) in sorted(groups.items()):
        print(f"{group:<16} {change:>+20.2f}  {pin}, {where}")
    listed = [row for row in rows if abs(row[1]) >= arguments.threshold]
    print(f"liberty-diff: {len(listed)} pins changed by {arguments.threshold:g} ps or more")
    for pin, change, where in listed:
        print(f"  {pin:<16} {change:+.2f} ps  {where}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
