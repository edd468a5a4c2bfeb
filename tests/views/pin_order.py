# Pin order of the hand-off views

import argparse
import csv
import re
import sys

EDGES = ("W", "E", "N", "S")
POSITION_TOLERANCE_UM = 0.001
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class PinFileError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.layers = []
        self.boxes = []

    def add(self, layer, box):
        self.layers.append(layer)
        self.boxes.append(box)

    def centre(self):
        if not self.boxes:
            raise PinFileError(f"pin {self.name} has no shape")
        x_low = min(box[0] for box in self.boxes)
        y_low = min(box[1] for box in self.boxes)
        x_high = max(box[2] for box in self.boxes)
        y_high = max(box[3] for box in self.boxes)
        return (x_low + x_high) / 2, (y_low + y_high) / 2


def read_csv(path):
    rows = {}
    with open(path, newline="") as handle:
        lines = handle.readlines()
    # Skip the note of a generated copy
    skipped = 0
    while skipped < len(lines) and lines[skipped].startswith("#"):
        skipped += 1
    reader = csv.reader(lines[skipped:])
    header = next(reader, None)
    if header != ["edge", "order", "pin", "layer", "position_um"]:
        raise PinFileError(f"{path}: unexpected header {header}")
    for number, row in enumerate(reader, start=skipped + 2):
        if len(row) != 5 or row[0] not in EDGES:
            raise PinFileError(f"{path} line {number}: cannot read {row}")
        edge, order, name, layer, position = row
        if name in rows:
            raise PinFileError(f"{path} line {number}: pin {name} listed twice")
        try:
            rows[name] = {"edge": edge, "order": int(order), "layer": layer, "position": float(position)}
        except ValueError:
            raise PinFileError(f"{path} line {number}: cannot read {row}")
    return rows


def read_lef(path, macro):
    """Signal pins of one macro, with its size."""
    pins = {}
    size = None
    inside = False
    pin = None
    use = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, start=1):
            words = raw.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
                continue
            if not inside:
                continue
            if words[:2] == ["END", macro]:
                break
            if pin is None:
                if words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                    raise PinFileError(f"{path} line {number}: origin away from 0 0 is not handled")
                elif words[0] == "PIN":
                    pin = Pin(words[1])
                    use = "SIGNAL"
                continue
            if words[0] == "END" and words[1:2] == [pin.name]:
                if use not in ("POWER", "GROUND"):
                    if pin.name in pins:
                        raise PinFileError(f"{path} line {number}: pin {pin.name} twice")
                    pins[pin.name] = pin
                pin = None
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [float(word) for word in words[1:5]]
                pin.add(layer, (min(values[0], values[2]), min(values[1], values[3]),
                                max(values[0], values[2]), max(values[1], values[3])))
            elif words[0] in ("POLYGON", "VIA"):
                raise PinFileError(f"{path} line {number}: pin {pin.name} has a {words[0]} shape, not handled")
    if size is None:
        raise PinFileError(f"{path}: no macro {macro} with a SIZE")
    return pins, size


def read_def(path):
    """Signal pins of a DEF, with its die box in microns."""
    units = None
    die = None
    pins = {}
    text = []
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", raw)]
                if len(numbers) != 4:
                    raise PinFileError(f"{path}: die area is not a box: {raw.strip()}")
                die = numbers
            elif words[0] == "PINS":
                for raw_pin in handle:
                    if raw_pin.startswith("END PINS"):
                        break
                    text.append(raw_pin)
                break
    if units is None or die is None or not text:
        raise PinFileError(f"{path}: no units, die area or pins")
    for statement in " ".join(text).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise PinFileError(f"{path}: cannot read pin statement {statement.strip()[:80]}")
        pin = Pin(words[1])
        use = "SIGNAL"
        ports = []
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "USE":
                use = words[index + 1]
            elif word == "PORT":
                if shapes:
                    ports.append(shapes)
                shapes = []
            elif word == "LAYER":
                numbers = [float(words[index + offset]) for offset in (3, 4, 7, 8)]
                shapes.append((words[index + 1], numbers))
                index += 9
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                location = (float(words[index + 2]), float(words[index + 3]))
                orientation = words[index + 5]
                if orientation not in ORIENTATIONS:
                    raise PinFileError(f"{path}: pin {pin.name} has orientation {orientation}")
                shapes = [(layer, numbers, location, orientation) for layer, numbers in shapes]
                ports.append(shapes)
                shapes = []
                index += 6
                continue
            elif word in ("POLYGON", "VIA"):
                raise PinFileError(f"{path}: pin {pin.name} has a {word} shape, not handled")
            index += 1
        if shapes:
            raise PinFileError(f"{path}: pin {pin.name} has a shape without a placement")
        if use in ("POWER", "GROUND"):
            continue
        for shapes in ports:
            for layer, numbers, location, orientation in shapes:
                turn = ORIENTATIONS[orientation]
                corners = [turn(numbers[0], numbers[1]), turn(numbers[2], numbers[3])]
                xs = [(location[0] + x) / units for x, _ in corners]
                ys = [(location[1] + y) / units for _, y in corners]
                pin.add(layer, (min(xs), min(ys), max(xs), max(ys)))
        if pin.name in pins:
            raise PinFileError(f"{path}: pin {pin.name} twice")
        pins[pin.name] = pin
    return pins, [value / units for value in die]


def order_pins(pins, box):
    """Edge, place along it and layer of each pin, as the pin order file lists them."""
    x_low, y_low, x_high, y_high = box
    placed = {}
    for name, pin in pins.items():
        x, y = pin.centre()
        distances = {"W": x - x_low, "E": x_high - x, "S": y - y_low, "N": y_high - y}
        edge = min(EDGES, key=lambda side: distances[side])
        along = y - y_low if edge in ("W", "E") else x - x_low
        placed[name] = {"edge": edge, "position": along, "layers": sorted(set(pin.layers)), "centre": (x, y)}
    for edge in EDGES:
        names = sorted((name for name in placed if placed[name]["edge"] == edge),
                       key=lambda name: (placed[name]["position"], name))
        for order, name in enumerate(names):
            placed[name]["order"] = order
    return placed


def compare(listed, from_lef, from_def):
    faults = []
    for source, pins in (("LEF", from_lef), ("DEF", from_def)):
        for name in sorted(set(listed) - set(pins)):
            faults.append(f"{name}: in the pin order file, not in the {source}")
        for name in sorted(set(pins) - set(listed)):
            faults.append(f"{name}: in the {source}, not in the pin order file")
    for edge in EDGES:
        orders = sorted(row["order"] for row in listed.values() if row["edge"] == edge)
        if orders != list(range(len(orders))):
            faults.append(f"edge {edge}: the pin order file numbers its pins {orders[:5]}..., not 0 to {len(orders) - 1}")
    for name in sorted(set(listed) & set(from_lef) & set(from_def)):
        row = listed[name]
        for source, pin in (("LEF", from_lef[name]), ("DEF", from_def[name])):
            if pin["layers"] != [row["layer"]]:
                faults.append(f"{name}: layer {row['layer']} in the file, {','.join(pin['layers'])} in the {source}")
            if pin["edge"] != row["edge"]:
                faults.append(f"{name}: edge {row['edge']} in the file, {pin['edge']} in the {source}")
            elif pin["order"] != row["order"]:
                faults.append(f"{name}: place {row['order']} on edge {row['edge']} in the file, {pin['order']} in the {source}")
            if abs(pin["position"] - row["position"]) > POSITION_TOLERANCE_UM:
                faults.append(f"{name}: at {row['position']:.3f} um in the file, {pin['position']:.3f} um in the {source}")
        lef_centre = from_lef[name]["centre"]
        def_centre = from_def[name]["centre"]
        if max(abs(lef_centre[0] - def_centre[0]), abs(lef_centre[1] - def_centre[1])) > POSITION_TOLERANCE_UM:
            faults.append(f"{name}: centre ({lef_centre[0]:.3f}, {lef_centre[1]:.3f}) in the LEF, "
                          f"({def_centre[0]:.3f}, {def_centre[1]:.3f}) in the DEF")
    return faults


def check(csv_path, lef_path, def_path, macro):
    """Return the faults and a summary of what was read."""
    listed = read_csv(csv_path)
    lef_pins, size = read_lef(lef_path, macro)
    def_pins, die = read_def(def_path)
    faults = []
    die_size = (die[2] - die[0], die[3] - die[1])
    if max(abs(size[0] - die_size[0]), abs(size[1] - die_size[1])) > POSITION_TOLERANCE_UM:
        faults.append(f"macro size {size[0]} x {size[1]} um in the LEF, die {die_size[0]} x {die_size[1]} um in the DEF")
    from_lef = order_pins(lef_pins, (0.0, 0.0, size[0], size[1]))
    from_def = order_pins(def_pins, die)
    faults += compare(listed, from_lef, from_def)
    counts = {edge: sum(1 for row in listed.values() if row["edge"] == edge) for edge in EDGES}
    layers = sorted({row["layer"] for row in listed.values()})
    summary = (f"{len(listed)} pins in the file, {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF; "
               + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES) + f"; layers {','.join(layers)}")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description="Compare the pin order file with the LEF and DEF pins.")
    parser.add_argument("--pins", required=True, help="pin order file (edge,order,pin,layer,position_um)")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="cpt")
    arguments = parser.parse_args()
    try:
        faults, summary = check(arguments.pins, arguments.lef, arguments.def_file, arguments.macro)
    except (OSError, PinFileError, ValueError, IndexError) as error:
        print(f"pin order: FAIL: {error}")
        return 1
    print(f"pin order: {summary}")
    for fault in faults:
        print(f"pin order: FAIL: {fault}")
    print(f"pin order: {'FAIL' if faults else 'PASS'}, {len(faults)} disagreements")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
