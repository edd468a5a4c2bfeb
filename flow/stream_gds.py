# GDS merge of the layout

import argparse
import sys

import klayout.db as db


# Read the arguments
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--cells", action="append", default=[])
parser.add_argument("--allow-empty", default="fake")
arguments = parser.parse_args()

# Read the DEF with the kit's layer map
# The LEF paths are given in full, since the technology file names them relative to the DEF's folder.
# Cells come in as their LEF abstracts and are replaced below.
technology = db.Technology()
technology.load(arguments.tech)
# The reader's configuration is a copy, so it is set and then given back.
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = arguments.lef
config.macro_resolution_mode = 1
options.lefdef_config = config
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()
print(f"stream: read {arguments.def_file}, top cell {top.name}")

# Read the cells' layouts
libraries = []
for path in arguments.cells:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    print(f"stream: read {path}")

# Keep the outline of a cell without layout
# The kit's layer map draws the outline on DIEAREA, 235/0.
boundary_layers = {"DIEAREA", "235/0", "DIEAREA (235/0)"}

# Replace each cell's abstract by its layout
# The reader names the DEF's vias VIA_*; they are drawn already.
replaced = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif cell.name.startswith(arguments.allow_empty):
        for layer in layout.layer_indexes():
            if layout.get_info(layer).to_s() not in boundary_layers:
                cell.shapes(layer).clear()
    else:
        missing.append(cell.name)
print(f"stream: {replaced} cells replaced by their layout")

# Stop on cells without layout
# The SRAM macros have none in the kit and stay empty, as black boxes taken as their LEF pins. Drawn from their
# abstracts, each signal pin on M4 would stand 24 nm from a supply pin of the same macro, which the deck flags.
if missing:
    print(f"stream: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
    sys.exit(1)

# Write the top cell and what it uses
layout.write(arguments.gds)
print(f"stream: wrote {arguments.gds}")
