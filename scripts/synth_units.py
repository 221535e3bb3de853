#!/usr/bin/env python3
"""Cells of a flat synthesized netlist by unit of the RTL, as an RST table.

Each instance is given to the first unit whose pattern its hierarchical name matches. Cells that synthesis left at
the top level without a unit's name (mostly inverters on the outputs of flops that have only QN) are given to the
unit of the cell that drives their first input, or else of a cell that they drive, and are counted in that unit's
"joined" column. Whatever is left is listed as top-level glue.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--unit", nargs=2, action="append", required=True, metavar=("NAME", "REGEX"),
                    help="a unit and the pattern of its instance names, tried in order")
parser.add_argument("--outputs", default="Y,QN,Q,CON,SN,GCLK,rdata_out",
                    help="pin names that drive a net")
parser.add_argument("--registers", default=r"^(DFF|SDF|DHL|DLL|ASYNC)", help="pattern of register masters")
parser.add_argument("--title", default="")
options = parser.parse_args()

outputs = set(options.outputs.split(","))
units = [(name, re.compile(pattern)) for name, pattern in options.unit]

text = open(options.netlist).read()
match = re.search(r"\bmodule\s+" + re.escape(options.top) + r"\b(.*?)\bendmodule", text, re.S)
if not match:
    sys.exit(f"synth_units: no module {options.top} in {options.netlist}")
body = match.group(1)

instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
connection_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
instances = {}
for found in instance_pattern.finditer(body):
    master, name, connections = found.groups()
    if master in ("module", "input", "output", "wire", "inout", "assign", "reg"):
        continue
    name = name.lstrip("\\")
    pins = []
    for pin, nets in connection_pattern.findall(connections):
        for net in nets.strip("{} ").split(","):
            pins.append((pin, net.strip()))
    instances[name] = (master, pins)
if not instances:
    sys.exit(f"synth_units: no instances in {options.top}")

driver = {}
loads = defaultdict(list)
for name, (master, pins) in instances.items():
    for pin, net in pins:
        if not net:
            continue
        if pin in outputs:
            driver[net] = name
        else:
            loads[net].append(name)

unit_of = {}
for name in instances:
    for unit, pattern in units:
        if pattern.search(name):
            unit_of[name] = unit
            break

# unnamed cells take the unit of their driver, or of a load, repeated until nothing changes
joined = Counter()
changed = True
while changed:
    changed = False
    for name, (master, pins) in instances.items():
        if name in unit_of:
            continue
        found = None
        for pin, net in pins:
            if pin not in outputs and driver.get(net) in unit_of:
                found = unit_of[driver[net]]
                break
        if found is None:
            for pin, net in pins:
                if pin in outputs:
                    for load in loads.get(net, []):
                        if load in unit_of:
                            found = unit_of[load]
                            break
                if found:
                    break
        if found:
            unit_of[name] = found
            joined[found] += 1
            changed = True

counts = Counter(unit_of.values())
register_pattern = re.compile(options.registers)
registers = Counter(unit_of[name] for name, (master, pins) in instances.items()
                    if name in unit_of and register_pattern.search(master))
glue = [name for name in instances if name not in unit_of]
total = len(instances)
rows = [(unit, counts[unit], registers[unit], joined[unit]) for unit, _ in units if counts[unit]]
if glue:
    rows.append(("top-level glue", len(glue), 0, 0))
width = max(len(row[0]) for row in rows + [("unit", 0, 0, 0)])
line = f"{'=' * width}  ======  =========  ======  ======"
if options.title:
    print(options.title)
    print()
print(line)
print(f"{'unit'.ljust(width)}  cells   registers  joined  share")
print(line)
for unit, count, flops, extra in rows:
    print(f"{unit.ljust(width)}  {count:>6,}  {flops:>9,}  {extra:>6,}  {100.0 * count / total:5.1f}%")
print(line)
print(f"{'total'.ljust(width)}  {total:>6,}  {sum(registers.values()):>9,}  {sum(joined.values()):>6,}  100.0%")
print(line)
