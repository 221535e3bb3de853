#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import netlist
from break_netlist import reconnect

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--pin", required=True, choices=["SE", "ENA"])
parser.add_argument("--under", default="", help="take the first gate whose name begins with this")
parser.add_argument("--out", required=True)
options = parser.parse_args()

try:
    flat = netlist.Flat(netlist.read_verilog([options.netlist]), options.top, netlist.read_lef_pins(options.lef))
except netlist.NetlistError as error:
    raise SystemExit(str(error))
_, gates = flat.gated_registers()

# a gate of the level itself, with registers behind it
chosen = None
for gate, behind in gates.items():
    cell, name, _ = flat.instances[gate]
    if behind and "/" not in name and name.lstrip("\\").startswith(options.under):
        chosen = (cell, name, len(behind))
        break
if chosen is None:
    raise SystemExit(f"{options.netlist}: no clock gate with registers behind it under '{options.under}'")

cell, name, registers = chosen
text = reconnect(Path(options.netlist).read_text(), cell, name, options.pin, "1'b0")
out = Path(options.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text)
print(f"{name} ({registers} registers behind it): {options.pin} tied low")
print(f"wrote {out}")
