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
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.macro_resolution_mode = 1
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
    elif not cell.name.startswith(arguments.allow_empty):
        missing.append(cell.name)
print(f"stream: {replaced} cells replaced by their layout")

# Stop on cells without layout
# The SRAM macros have none in the kit and stay as abstracts.
if missing:
    print(f"stream: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
    sys.exit(1)

# Write the top cell and what it uses
layout.write(arguments.gds)
print(f"stream: wrote {arguments.gds}")
