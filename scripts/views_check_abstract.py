#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--dump", required=True, help="the abstract as the layout session read it back")
parser.add_argument("--gds", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology with the LEF/DEF layer map")
parser.add_argument("--top-layer", required=True, help="highest routing layer, which the obstructions must reach")
parser.add_argument("--supplies", nargs="+", default=["VDD=POWER", "VSS=GROUND"], metavar="NAME=USE")
options = parser.parse_args()

failures = []


def routing_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


# the abstract: outline, pins with their use and shapes, obstructions
width = height = None
pins = {}
obstructions = defaultdict(list)
with open(options.dump) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "size":
            width, height = float(words[1]), float(words[2])
        elif words[0] == "pin":
            pins[words[1]] = {"use": words[2], "direction": words[3], "shapes": []}
        elif words[0] == "port":
            pins[words[1]]["shapes"].append((words[2], *map(float, words[3:7])))
        elif words[0] == "obstruction":
            obstructions[words[1]].append(tuple(map(float, words[2:6])))
if width is None or not pins:
    sys.exit(f"abstract {options.cell}: FAIL, {options.dump} holds no outline or no pins")

top_index = routing_index(options.top_layer)
for name, pin in pins.items():
    if not pin["shapes"]:
        failures.append(f"pin {name} has no shape")

# signal pins sit on the outline, on routing layers up to the top one
sides = defaultdict(int)
for name, pin in pins.items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        index = routing_index(layer)
        if index is None or index > top_index:
            failures.append(f"pin {name} on {layer}, above {options.top_layer} or not a routing layer")
        touching = [side for side, edge in (("west", x0 == 0), ("east", abs(x1 - width) < 1e-4),
                                            ("south", y0 == 0), ("north", abs(y1 - height) < 1e-4)) if edge]
        if not touching:
            failures.append(f"pin {name} at ({x0}, {y0}) does not reach the outline")
        for side in touching:
            sides[f"{side} {layer}"] += 1

for spec in options.supplies:
    name, use = spec.split("=", 1)
    if name not in pins:
        failures.append(f"no supply pin {name}")
    elif pins[name]["use"] != use:
        failures.append(f"supply pin {name} has use {pins[name]['use']}, not {use}")

# every routing layer up to the top one is blocked over the whole outline
outline_dbu = 1000
outline = kdb.Region(kdb.Box(0, 0, round(width * outline_dbu), round(height * outline_dbu)))
for index in range(1, top_index + 1):
    layer = f"M{index}"
    covered = kdb.Region()
    for x0, y0, x1, y1 in obstructions.get(layer, []):
        covered.insert(kdb.Box(*(round(value * outline_dbu) for value in (x0, y0, x1, y1))))
    if not (outline - covered).is_empty():
        failures.append(f"{layer} is not obstructed over the whole outline")
blocked = sorted((layer for layer in obstructions if routing_index(layer)), key=routing_index)

# the layer map of the technology, from GDS layer and datatype to LEF layer and purpose
tree = ElementTree.parse(options.tech)
mapping = {}
for text in tree.getroot().iter("layer-map"):
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text.text or ""):
        mapping[(int(layer), int(datatype))] = name

layout = kdb.Layout()
layout.read(options.gds)
cells = [cell for cell in layout.top_cells() if cell.name == options.cell]
if len(cells) != 1:
    sys.exit(f"abstract {options.cell}: FAIL, {options.gds} has no top cell {options.cell}")
top = cells[0]
scale = 1.0 / layout.dbu


def to_box(x0, y0, x1, y1):
    return kdb.Box(*(round(value * scale) for value in (x0, y0, x1, y1)))


# the outline drawn by the layout against the abstract's size
outline_layers = [index for index in layout.layer_indexes() if mapping.get(
    (layout.get_info(index).layer, layout.get_info(index).datatype)) == "DIEAREA"]
drawn_outline = kdb.Region()
for index in outline_layers:
    drawn_outline.insert(top.shapes(index))
if drawn_outline.bbox() != to_box(0, 0, width, height):
    failures.append(f"the layout's outline {drawn_outline.bbox()} is not the abstract's {width} x {height} um")

# pin shapes and labels of the top cell, by layer
gds_shapes = defaultdict(list)
gds_labels = defaultdict(list)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = mapping.get((info.layer, info.datatype))
    if name is None or "." not in name:
        continue
    layer, purpose = name.split(".", 1)
    for shape in top.shapes(index).each():
        if purpose == "PIN" and not shape.is_text():
            net = shape.property(1)
            box = shape.bbox()
            gds_shapes[layer, box.left, box.bottom, box.right, box.top].append(None if net is None else str(net))
        elif purpose == "LABEL" and shape.is_text():
            gds_labels[layer, shape.text.string].append(kdb.Point(shape.text.x, shape.text.y))

matched = set()
for name, pin in pins.items():
    labelled = False
    for layer, *corners in pin["shapes"]:
        box = to_box(*corners)
        key = (layer, box.left, box.bottom, box.right, box.top)
        if key not in gds_shapes:
            failures.append(f"pin {name} on {layer} at {corners}: no pin shape in the layout")
            continue
        matched.add(key)
        nets = set(gds_shapes[key]) - {None}
        if nets - {name}:
            failures.append(f"pin {name} on {layer}: the layout's pin shape there belongs to {' '.join(sorted(nets))}")
        if any(box.contains(point) for point in gds_labels.get((layer, name), [])):
            labelled = True
    if not labelled:
        failures.append(f"pin {name}: no label of that name on its shapes in the layout")

names = {name: {layer for layer, *_ in pin["shapes"]} for name, pin in pins.items()}
for key, nets in gds_shapes.items():
    if key not in matched:
        failures.append(f"layout pin shape of {nets[0] or 'no net'} on {key[0]} at {key[1:]} is not in the abstract")
for (layer, text), points in gds_labels.items():
    if layer not in names.get(text, set()):
        failures.append(f"layout label {text} on {layer} at {points[0]} names no pin of the abstract on that layer")

shape_count = sum(len(pin["shapes"]) for pin in pins.values())
supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
print(f"abstract {options.cell}: {width} x {height} um, {len(pins) - len(supplies)} signal pins "
      f"({', '.join(f'{count} {side}' for side, count in sorted(sides.items()))}), supplies {', '.join(supplies)}")
print(f"abstract {options.cell}: obstructions on {', '.join(blocked)}; {shape_count} pin shapes against "
      f"{sum(len(nets) for nets in gds_shapes.values())} in {options.gds}")
if failures:
    for failure in failures[:40]:
        print(f"  {failure}")
    print(f"abstract {options.cell}: FAIL ({len(failures)} differences)")
    sys.exit(1)
print(f"abstract {options.cell}: PASS, every pin matches the layout's pin shapes and labels")
