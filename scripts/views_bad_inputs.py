#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--lib", required=True)
parser.add_argument("--pg-netlist", required=True)
parser.add_argument("--pin", default="rx_data[0]")
parser.add_argument("--out", required=True)
options = parser.parse_args()

out = Path(options.out)
out.mkdir(parents=True, exist_ok=True)


def group_end(text, start):
    """Index just past the brace that closes the group whose first brace is at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"bad inputs: unbalanced group at {start}")


# the pin's first shape moved 1 um into the block, off its edge and off the layout's pin shape
lef = Path(options.lef).read_text()
start = lef.index(f"PIN {options.pin}\n")
match = re.compile(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;").search(lef, start)
x0, y0, x1, y1 = (float(value) for value in match.groups())
moved = f"RECT {x0:.3f} {y0 + 1.0:.3f} {x1:.3f} {y1 + 1.0:.3f} ;"
(out / Path(options.lef).name).write_text(lef[:match.start()] + moved + lef[match.end():])

# the pin's timing groups taken out of the view
lib = Path(options.lib).read_text()
start = lib.index(f'pin("{options.pin}")')
end = group_end(lib, start)
block = lib[start:end]
while "timing()" in block:
    first = block.index("timing()")
    block = block[:first] + block[group_end(block, first):]
(out / Path(options.lib).name).write_text(lib[:start] + block + lib[end:])

# one instance left without its ground
netlist = Path(options.pg_netlist).read_text()
(out / Path(options.pg_netlist).name).write_text(netlist.replace(".VSS(VSS)", ".VSS()", 1))

print(f"bad inputs in {out}: {options.pin} moved in the abstract and without arcs in the view, one instance "
      f"without VSS")
