#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import netlist
from break_netlist import statement_span

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the routed partition's netlist")
parser.add_argument("--top", default="bmrx_port")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

try:
    flat = netlist.Flat(netlist.read_verilog([options.netlist]), options.top, netlist.read_lef_pins(options.lef))
except netlist.NetlistError as error:
    raise SystemExit(str(error))
gated, gates = flat.gated_registers()

# the first gate whose registers sit behind a buffer of its tree, so that the walk through buffers is tested
chosen = None
for gate, behind in gates.items():
    gate_net = flat.output_net(gate, ("GCLK",))
    if behind and all(flat.instances[index][2]["CLK"] != gate_net for index in behind):
        chosen = gate
        break
if chosen is None:
    raise SystemExit(f"{options.netlist}: no clock gate with a buffer tree behind it")

# the registers go, and the gate with its tree stays
text = Path(options.netlist).read_text()
spans = sorted((statement_span(text, *flat.instances[index][:2]) for index in gates[chosen]), reverse=True)
for start, end in spans:
    text = text[:start] + text[end:]
out = Path(options.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text)
print(f"dropped the {len(spans)} registers behind {flat.instances[chosen][1]}")
print(f"wrote {out}")
