#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology with the LEF/DEF layer map")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", required=True, help="the macro's LEF")
parser.add_argument("--cell", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

technology = kdb.Technology()
technology.load(options.tech)
load_options = technology.load_layout_options
lefdef = load_options.lefdef_config
lefdef.lef_files = []

# Obstructions go on the kit's blockage datatype, away from the drawn metal, because the macro's M4 obstruction
# overlaps its own supply pins and would short them in the layout.
lefdef.produce_obstructions = True
lefdef.obstructions_suffix = ".OBS"
lefdef.obstructions_datatype = 4

layout = kdb.Layout()
layout.read(options.tech_lef, load_options)
layout.read(options.lef, load_options)
cell = layout.cell(options.cell)
if cell is None:
    sys.exit(f"sram gds: {options.lef} has no macro {options.cell}")

# pins drawn on their metal as well, so that the wires and straps of the level above land on them
pins = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if not info.name.endswith(lefdef.lef_pins_suffix):
        continue
    shapes = kdb.Region(cell.shapes(index))
    cell.shapes(layout.layer(info.layer, 0)).insert(shapes)
    pins += shapes.count()
if pins == 0:
    sys.exit(f"sram gds: {options.cell} has no pin shapes")

for other in layout.top_cells():
    if other.cell_index() != cell.cell_index():
        layout.prune_cell(other.cell_index(), -1)

os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
layout.write(options.out)
print(f"sram gds: abstract of {options.cell} with {pins} pin shapes written to {options.out}")
