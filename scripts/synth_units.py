#!/usr/bin/env python3
"""Cells of a flat synthesized netlist by unit of the RTL, as an RST table.

Each instance is given to the first unit whose pattern its hierarchical name matches. Cells that synthesis left at
the top level without a unit's name are joined to a unit and counted in its "joined" column. A cell that drives only
registers of one unit (a synchronous reset or load gate) joins that unit. Any other (mostly inverters on the outputs
of flops that have only QN) joins the unit of the cell that drives its first input, or else of a cell that it
drives. Whatever is left is listed as top-level glue.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = "Y,QN,Q,CON,SN,GCLK,rdata_out"
REGISTER_MASTERS = r"^(DFF|SDF|DHL|DLL|ASYNC)"


def read_instances(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not match:
        sys.exit(f"synth_units: no module {top} in {path}")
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
        sys.exit(f"synth_units: no instances in {top}")
    return instances


def assign_units(instances, units, outputs, register_pattern):
    """Unit of every instance that has one, and the number joined to each unit."""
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

    # next-state logic of one unit's registers, which their reset or enable would otherwise pull elsewhere
    joined = Counter()
    for name, (master, pins) in instances.items():
        if name in unit_of:
            continue
        fed = [load for pin, net in pins if pin in outputs and net for load in loads.get(net, [])]
        fed_units = {unit_of.get(load) for load in fed}
        if fed and len(fed_units) == 1 and None not in fed_units \
                and all(register_pattern.search(instances[load][0]) for load in fed):
            unit_of[name] = fed_units.pop()
            joined[unit_of[name]] += 1

    # the others take the unit of their driver, or of a load, repeated until nothing changes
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
    return unit_of, joined


def table_lines(title, header, rows, left=(0,)):
    """A simple RST table, numbers to the right, under a table directive when titled.

    A row whose first cell is empty continues the row above, as RST reads it.
    """
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def cells(row, heading=False):
        text = [str(cell).ljust(width) if heading or column in left else str(cell).rjust(width)
                for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(text).rstrip()

    lines = [rule, cells(header, heading=True), rule] + [cells(row) for row in rows] + [rule]
    if not title:
        return lines
    return [f".. table:: {title}", ""] + ["   " + line for line in lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--unit", nargs=2, action="append", required=True, metavar=("NAME", "REGEX"),
                        help="a unit and the pattern of its instance names, tried in order")
    parser.add_argument("--outputs", default=OUTPUT_PINS, help="pin names that drive a net")
    parser.add_argument("--registers", default=REGISTER_MASTERS, help="pattern of register masters")
    parser.add_argument("--title", default="")
    options = parser.parse_args()

    units = [(name, re.compile(pattern)) for name, pattern in options.unit]
    register_pattern = re.compile(options.registers)
    instances = read_instances(options.netlist, options.top)
    unit_of, joined = assign_units(instances, units, set(options.outputs.split(",")), register_pattern)

    counts = Counter(unit_of.values())
    registers = Counter(unit_of[name] for name, (master, pins) in instances.items()
                        if name in unit_of and register_pattern.search(master))
    glue = [name for name in instances if name not in unit_of]
    total = len(instances)
    rows = [(unit, counts[unit], registers[unit], joined[unit]) for unit, _ in units if counts[unit]]
    if glue:
        rows.append(("top-level glue", len(glue), 0, 0))
    rows = [(unit, f"{count:,}", f"{flops:,}", f"{extra:,}", f"{100.0 * count / total:.1f}%")
            for unit, count, flops, extra in rows]
    header = ("unit", "cells", "registers", "joined", "share")
    rows.append(("total", f"{total:,}", f"{sum(registers.values()):,}", f"{sum(joined.values()):,}", "100.0%"))
    print("\n".join(table_lines(options.title, header, rows)))


if __name__ == "__main__":
    main()
