#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
parser.add_argument("--out", required=True)
options = parser.parse_args()

technology = kdb.Technology()
technology.load(options.tech)
load_options = technology.load_layout_options
lefdef = load_options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in options.lef]

# the results folder also holds the abstract of this very design, which must not stand in for its cells
lefdef.read_lef_with_def = False

layout = kdb.Layout()
layout.read(options.def_file, load_options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"gds: the DEF gives {len(top_cells)} top cells")
top = top_cells[0]

# cells from the DEF stand empty until their layouts are read over them
for path in options.gds:
    layout.read(path)

missing = []
allowed = re.compile(options.allow_empty) if options.allow_empty else None
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if allowed is None or not allowed.fullmatch(cell.name):
            missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(options.out)
print(f"gds: {top.name} with {len(list(top.each_child_cell()))} cell layouts written to {options.out}")
