#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

SHIFT_UM = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("--port-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()
out = Path(options.out)
out.mkdir(parents=True, exist_ok=True)

# every logic cell of the partition in its SLVT flavour, which has the same footprint
flavour = re.compile(r"^(\s*- \S+ (?!TAPCELL|FILLER|DECAP)\S+_ASAP7_75t_)(R|L)\b")
with open(options.port_def) as source, open(out / "bmrx_port_slvt.def", "w") as target:
    for line in source:
        target.write(flavour.sub(r"\1SL", line))

# the last partition moved east, which widens the channel west of it
units = 1000
with open(options.top_def) as source, open(out / "bmrx_top_wide.def", "w") as target:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(r"(\s*- u_port7 bmrx_port .*\( )(-?\d+)( -?\d+ \).*)", line)
        if match:
            line = f"{match.group(1)}{int(match.group(2)) + int(SHIFT_UM * units)}{match.group(3)}\n"
        target.write(line)
print(f"wrote {out / 'bmrx_port_slvt.def'} and {out / 'bmrx_top_wide.def'}")
