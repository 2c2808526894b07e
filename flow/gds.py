#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds.py : routed DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
parser.add_argument("--cells", action="append", default=[], help="GDS of the cell libraries")
parser.add_argument("--allow-empty", default="^fakeram", help="cells that may stay without a layout")
args = parser.parse_args()

# ----------------------------------------------------------------------
# DEF with its LEFs
# ----------------------------------------------------------------------

# The layer map comes from the technology file. Its LEF list counts from
# the folder of the DEF, so the LEFs are named here by full path instead,
# or the wires would lose their vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit("gds: no cell %s in %s" % (args.top, args.def_file))

# ----------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------

# Every cell below the top but the vias holds the abstract of its LEF. It
# is emptied, and the libraries fill it with the drawn cell of that name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.lower().startswith("via"):
        cell.clear()

for path in args.cells:
    layout.read(path)

# ----------------------------------------------------------------------
# Top cell alone
# ----------------------------------------------------------------------

# Reading a library adds all of its cells. Only those under the design
# are kept, and a cell that found no layout stops the merge.
result = db.Layout()
result.dbu = layout.dbu
design = result.create_cell(args.top)
design.copy_tree(top)

allowed = re.compile(args.allow_empty)
empty = sorted({cell.name for cell in result.each_cell()
                if cell.is_empty() and cell.name != args.top and not allowed.search(cell.name)})
if empty:
    sys.exit("gds: no layout for %s" % ", ".join(empty))

result.write(args.gds_file)
print("gds: wrote %s, %d cells" % (args.gds_file, result.cells()))
