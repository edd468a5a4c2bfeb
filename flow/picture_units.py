# Layout picture by unit

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units in data-flow order, with the instance prefixes that belong to each
UNITS = [
    ("derotator", "Derotator", "#e6194b", ("u_derotator.",)),
    ("accumulator", "Symbol accumulator", "#f58231", ("u_symbol_accumulator.", "u_sym_ram")),
    ("sequencer", "Code sequencer", "#bfa100", ("u_code_sequencer.",)),
    ("correlator", "Correlator lanes", "#3cb44b", ("u_correlator.",)),
    ("cordic", "CORDIC and first path", "#4363d8", ("u_cordic.", "u_first_path.", "u_tap_ram")),
    ("tracker", "Phase tracker and fragment control", "#911eb4", ("u_phase_tracker.", "u_fragment_ctrl.", "u_rec_ram")),
    ("result", "Result port", "#42d4f4", ("u_result_port.",)),
    ("ahb", "AHB slave", "#f032e6", ("u_ahb_slave.",)),
    ("registers", "Registers and crossings", "#9a6324", ("u_regs.", "u_cdc.", "u_reset_sync.", "u_fabric_reset_sync.")),
]
NEUTRAL = ("neutral", "Clock tree and buffers", "#a0a0a0", ())
LEGEND = UNITS + [NEUTRAL]
NEUTRAL_PATTERN = re.compile(r"^(clkbuf_|rebuffer|hold\d|input\d|output\d|load_slew|scan_enable_tree|scan_lockup|unread_|spare_)"
                             r"|clk_buffer$")
PHYSICAL_PATTERN = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_)")
ANONYMOUS_PATTERN = re.compile(r"^(_\d+_|remap\d+|eco\d*_\d+)$")

UNIT_KEYS = {key for key, _, _, _ in UNITS}

# Pins on the clock and scan nets, which join cells of every unit
IGNORED_PINS = {"CLK", "GCLK", "SE", "SI"}
# Nets this wide are broadcasts (reset, settings) and say nothing of a cell's unit.
NET_SIZE_LIMIT = 40


# Read the size of each master, and which masters are macros
def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and words[1] == "BLOCK" and macro is not None:
                    blocks.add(macro)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


# Read placed cells, pins and the cells on each net
def read_def(path):
    design = {"cells": {}, "pins": {}, "nets": [], "units": 1000, "die": None}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = tuple(int(words[index]) for index in (2, 3, 6, 7))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    store_statement(design, section, statement)
                section = None
                statement = []
                continue
            if words[0] == "-":
                if statement:
                    store_statement(design, section, statement)
                statement = words
            elif section != "NETS" or "+" not in statement:
                statement.extend(words)
    for part in ("cells", "pins", "nets", "die"):
        if not design[part]:
            sys.exit(f"picture: no {part} in {path}")
    return design


def store_statement(design, section, words):
    if section == "COMPONENTS":
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                design["cells"][words[1]] = (words[2], x, y, orient)
                break
    elif section == "PINS":
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                design["pins"][words[1]] = (int(words[index + 2]), int(words[index + 3]))
                break
    else:
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"].append((words[1], connections))


# Find the unit of a named cell
def unit_of(name):
    if PHYSICAL_PATTERN.search(name):
        return "physical"
    if NEUTRAL_PATTERN.search(name):
        return "neutral"
    if ANONYMOUS_PATTERN.match(name):
        return None
    for key, _, _, prefixes in UNITS:
        if name.startswith(prefixes):
            return key
    return "other"


# Give each unnamed cell the unit of its nearest named cells in the netlist
# Flat synthesis keeps unit names on registers only. The search goes outward from them one cell at a time,
# and a cell reached from several units takes the unit of most of its links.
def assign_units(design, labels):
    links = collections.defaultdict(list)
    for _, connections in design["nets"]:
        cells = [cell for cell, pin in connections if cell != "PIN" and pin not in IGNORED_PINS]
        if len(cells) < 2 or len(cells) > NET_SIZE_LIMIT:
            continue
        for cell in cells:
            links[cell].extend(other for other in cells if other != cell)

    frontier = [cell for cell, label in labels.items() if label in UNIT_KEYS]
    distance = 0
    while frontier:
        distance += 1
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for other in links[cell]:
                if other in labels and labels[other] is None:
                    votes[other][labels[cell]] += 1
        frontier = []
        for cell, count in votes.items():
            labels[cell] = max(sorted(count), key=count.get)
            frontier.append(cell)
        print(f"distance {distance}: {len(frontier)} cells assigned")


# Label every cell
# Buffers first stop the search, since reset and repair trees join every unit. Cells reached only through
# buffers (logic between hold buffers) are found in a second search that passes them.
def classify(design):
    labels = {name: unit_of(name) for name in design["cells"]}
    others = sorted(name for name, label in labels.items() if label == "other")
    if others:
        sys.exit(f"picture: {len(others)} cells match no unit, first {others[0]}")
    assign_units(design, labels)

    unreached = {name for name, label in labels.items() if label is None}
    print(f"{len(unreached)} unnamed cells reached only through buffers")
    passing = {name: (None if label == "neutral" else label) for name, label in labels.items()}
    assign_units(design, passing)
    for name in unreached:
        labels[name] = passing[name]

    unreached = sorted(name for name, label in labels.items() if label is None)
    if unreached:
        sys.exit(f"picture: {len(unreached)} unnamed cells linked to no unit, first {unreached[0]}")
    return labels


# Find the box of a placed cell in microns
def cell_box(design, sizes, name):
    master, x, y, orient = design["cells"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = design["units"]
    return db.DBox(x / scale, y / scale, x / scale + width, y / scale + height)


# Find the edge of each pin
def pin_sides(design, die):
    sides = {}
    for name, (x, y) in design["pins"].items():
        x, y = x / design["units"], y / design["units"]
        distances = {"left": x - die.left, "right": die.right - x, "bottom": y - die.bottom, "top": die.top - y}
        side = min(distances, key=distances.get)
        if distances[side] < 1.0:
            sides[name] = (side, x, y)
    return sides


# Pin groups named on the picture; scan, test and reset pins are drawn without a name
PIN_LABELS = [
    ("rx_i, rx_q", r"rx_[iq]\["),
    ("rx_valid, rx_frag", r"rx_(valid|frag)$"),
    ("str_*, res_*", r"(str|res)_"),
    ("ahb_*, irq", r"(ahb_|irq$)"),
    ("clk, hclk", r"h?clk$"),
]
PIN_LENGTH = 1.5
PIN_WIDTH = 0.1
TEXT_SIZE = 2.6
PIN_TEXT_SIZE = 2.2
MARGIN = 7.0
LEGEND_PITCH = 4.2
LEGEND_INDENT = 7.0
LEGEND_GAP = 3.0
# The viewer's font draws a character about 0.93 of the text size wide; the estimate rounds up so that no
# title is cut at the picture's edge.
CHARACTER_WIDTH = 1.0 * TEXT_SIZE
MARK_RADIUS = 2.0
MARK_COLOURS = ("#000000", "#d40000")
MARK_WIDTH = 0.5


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    # Add a layer drawn above the earlier ones
    def layer(self, fill, frame=None, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, fill, frame or fill, width))
        return self.top.shapes(index)

    # Save the picture of a box, three times oversampled to smooth edges and text
    def render(self, path, width, box):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.text_color = int(frame[1:], 16)
            node.width = line_width
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * box.height() / box.width())
        if os.path.exists(path):
            os.remove(path)
        view.save_image_with_options(path, width, height, 0, 3, 0, box, False)
        if not os.path.getsize(path):
            sys.exit(f"picture: {path} is empty")
        return height


# Place a label; alignments count 0 for left or top, 1 for centre, 2 for right or bottom
def text(shapes, string, x, y, rotated=False, halign=1, valign=1, size=TEXT_SIZE):
    label = db.DText(string, db.DTrans(1 if rotated else 0, False, db.DVector(x, y)))
    label.size = size
    label.font = 2
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def draw(design, sizes, blocks, labels, source, path, width, mark_sets):
    scale = design["units"]
    die = db.DBox(*(value / scale for value in design["die"]))
    picture = Picture()

    # Draw the die and the free rows
    picture.layer("#f4f4f4", "#000000").insert(die)

    # Draw placed cells by unit, buffers last
    counts = collections.Counter()
    for key, _, colour, _ in LEGEND:
        shapes = picture.layer(colour)
        for name, label in labels.items():
            if label == key and design["cells"][name][0] not in blocks:
                shapes.insert(cell_box(design, sizes, name))
                counts[key] += 1

    # Ring the marked cells, which are too small to see alone, in one colour a set
    legend_items = list(LEGEND)
    for (marked, mark_title), colour in zip(mark_sets, MARK_COLOURS):
        rings = picture.layer(colour)
        for name in marked:
            box = cell_box(design, sizes, name)
            outer = box.enlarged(MARK_RADIUS, MARK_RADIUS)
            inner = box.enlarged(MARK_RADIUS - MARK_WIDTH, MARK_RADIUS - MARK_WIDTH)
            rings.insert(db.DBox(outer.left, outer.bottom, outer.right, inner.bottom))
            rings.insert(db.DBox(outer.left, inner.top, outer.right, outer.top))
            rings.insert(db.DBox(outer.left, inner.bottom, inner.left, inner.top))
            rings.insert(db.DBox(inner.right, inner.bottom, outer.right, inner.top))
        legend_items.append(("marked", f"{mark_title} ({len(marked)} cells, ringed)", colour, ()))

    # Outline and name the SRAMs
    macros = picture.layer("#ffffff", "#000000", 2)
    macro_names = picture.layer("#000000")
    for name, (master, _, _, _) in design["cells"].items():
        if master in blocks:
            box = cell_box(design, sizes, name)
            macros.insert(box)
            text(macro_names, name.split(".")[0], box.center().x, box.center().y, rotated=True)

    # Mark the pins and name the main groups
    pins = picture.layer("#000000")
    pin_names = picture.layer("#000000")
    sides = pin_sides(design, die)
    outward = {"left": (-1, 0), "right": (1, 0), "bottom": (0, -1), "top": (0, 1)}
    for side, x, y in sides.values():
        dx, dy = outward[side]
        x = die.left if side == "left" else die.right if side == "right" else x
        y = die.bottom if side == "bottom" else die.top if side == "top" else y
        end = db.DPoint(x + dx * PIN_LENGTH, y + dy * PIN_LENGTH)
        pins.insert(db.DBox(db.DPoint(x, y), end).enlarged(PIN_WIDTH * abs(dy), PIN_WIDTH * abs(dx)))
    for name, pattern in PIN_LABELS:
        group = [place for pin, place in sides.items() if re.match(pattern, pin)]
        if not group:
            sys.exit(f"picture: no pin matches {pattern}")
        side = group[0][0]
        positions = [place[2] if side in ("left", "right") else place[1] for place in group]
        middle = sorted(positions)[len(positions) // 2]
        offset = PIN_LENGTH + 0.8
        if side == "left":
            text(pin_names, name, die.left - offset, middle, rotated=True, valign=2, size=PIN_TEXT_SIZE)
        elif side == "right":
            text(pin_names, name, die.right + offset, middle, rotated=True, valign=0, size=PIN_TEXT_SIZE)
        elif side == "top":
            text(pin_names, name, middle, die.top + offset, valign=2, size=PIN_TEXT_SIZE)
        else:
            text(pin_names, name, middle, die.bottom - offset, valign=0, size=PIN_TEXT_SIZE)

    # Draw the legend under the die, in two columns as wide as their longest titles
    legend = picture.layer("#000000")
    rows = (len(legend_items) + 1) // 2
    widths = [LEGEND_INDENT + max(len(title) for _, title, _, _ in column) * CHARACTER_WIDTH
              for column in (legend_items[:rows], legend_items[rows:])]
    columns = [die.left, die.left + max(die.width() / 2, widths[0] + LEGEND_GAP)]
    right = max(die.right + MARGIN, columns[1] + widths[1] + LEGEND_GAP)
    top = die.bottom - MARGIN
    for index, (_, title, colour, _) in enumerate(legend_items):
        x = columns[index // rows]
        y = top - (index % rows) * LEGEND_PITCH
        picture.layer(colour, "#000000").insert(db.DBox(x, y - 2.6, x + 5.0, y))
        text(legend, title, x + LEGEND_INDENT, y - 1.3, halign=0)

    # Name the source under the legend
    bottom = top - rows * LEGEND_PITCH
    caption = picture.layer("#707070")
    text(caption, f"Drawn by make picture from {os.path.basename(source)}", die.right, bottom, halign=2, valign=0,
         size=PIN_TEXT_SIZE)
    bottom -= PIN_TEXT_SIZE + 1.5
    frame = db.DBox(die.left - MARGIN, bottom, right, die.top + MARGIN)
    height = picture.render(path, width, frame)
    print(f"wrote {path}, {width} x {height} px")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--mark", action="append", default=[],
                        help="regular expression of the cells to ring, such as an ECO's; up to two sets")
    parser.add_argument("--mark-title", action="append", default=[], help="legend of each set, in order")
    arguments = parser.parse_args()

    sizes, blocks = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    print(f"read {arguments.def_file}: {len(design['cells'])} cells, {len(design['pins'])} pins, "
          f"{len(design['nets'])} nets")
    missing = sorted({master for master, _, _, _ in design["cells"].values()} - sizes.keys())
    if missing:
        sys.exit(f"picture: {len(missing)} masters have no LEF, first {missing[0]}")
    labels = classify(design)
    if len(arguments.mark) > len(MARK_COLOURS) or len(arguments.mark_title) > len(arguments.mark):
        sys.exit(f"picture: at most {len(MARK_COLOURS)} marked sets, each with at most one title")
    mark_sets = []
    for index, pattern in enumerate(arguments.mark):
        marked = sorted(name for name in design["cells"] if re.search(pattern, name))
        if not marked:
            sys.exit(f"picture: no cell matches {pattern}")
        title = arguments.mark_title[index] if index < len(arguments.mark_title) else "Marked cells"
        print(f"ringed {len(marked)} cells that match {pattern}")
        mark_sets.append((marked, title))
    counts = draw(design, sizes, blocks, labels, arguments.def_file, arguments.out, arguments.width, mark_sets)
    for key, title, _, _ in LEGEND:
        print(f"{title}: {counts[key]} cells")


if __name__ == "__main__":
    main()
