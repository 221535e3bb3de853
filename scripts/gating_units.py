#!/usr/bin/env python3
"""Registers, clock gates and power of a level by unit of the RTL, as an RST table.

Registers and gates come from the synthesis register record, checked against the synthesized netlist. The duty of a
unit is the mean static probability of its gates' enables in the sign-off's activity, weighted by the bits behind
each gate. Power is the sign-off's power by instance. Cells that synthesis left without a unit's name are joined to
a unit as in synth_units.py, the clock tree's buffers are found by name, and cells that the layout added are counted
as other cells.
"""
import argparse
import json
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

from synth_units import OUTPUT_PINS, REGISTER_MASTERS, assign_units, read_instances, table_lines

GATE_DETAIL = "behind the clock gate "


def fail(message):
    sys.exit(f"gating_units: {message}")


def read_record(path):
    """Kept registers of the record, each with its gate or None."""
    kept = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6:
            fail(f"{path}: short line: {line.strip()}")
        fate, instance, detail = fields[1], fields[2], fields[5]
        if fate != "kept":
            continue
        kept[instance] = detail[len(GATE_DETAIL):] if detail.startswith(GATE_DETAIL) else None
    if not kept:
        fail(f"{path}: no kept register")
    return kept


def read_activity(path):
    """Static probability of every pin that the sign-off annotated."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    probability = {}
    for line in open(path):
        match = pattern.match(line)
        if match:
            probability[match.group(1).replace("\\", "")] = float(match.group(3))
    if not probability:
        fail(f"{path}: no activity")
    return probability


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            fail(f"{path}: not a table of power by instance")
        column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[column])
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--record", required=True, help="the synthesis register record (synth_registers.tsv)")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--unit", nargs=3, action="append", required=True, metavar=("NAME", "REGEX", "REASON"),
                        help="a unit, the pattern of its instance names and why its free registers stay free")
    parser.add_argument("--clock-tree", default=r"^clkbuf_", help="pattern of the clock tree's buffers")
    parser.add_argument("--enable-pin", default="ENA")
    parser.add_argument("--reason-width", type=int, default=48)
    parser.add_argument("--title", default="")
    options = parser.parse_args()

    signoff = Path(options.signoff)
    activity_path = signoff / "activity" / "activity.tcl"
    power_path = signoff / "power" / "instances.tsv"
    report_path = signoff / "report.json"
    for path in (options.netlist, options.record, activity_path, power_path, report_path):
        if not Path(path).is_file():
            fail(f"missing input: {path}")

    # units of the synthesized cells
    units = [(name, re.compile(pattern)) for name, pattern, _ in options.unit]
    reasons = {name: reason for name, _, reason in options.unit}
    register_pattern = re.compile(REGISTER_MASTERS)
    instances = read_instances(options.netlist, options.top)
    unit_of, _ = assign_units(instances, units, set(OUTPUT_PINS.split(",")), register_pattern)
    netlist_registers = Counter(unit_of.get(name) for name, (master, _) in instances.items()
                                if register_pattern.search(master))
    netlist_gates = {name for name, (master, _) in instances.items() if master.startswith("ICG")}

    # registers and gates by unit
    kept = read_record(options.record)
    registers = Counter()
    gated = Counter()
    bits_behind = defaultdict(Counter)
    for instance, gate in kept.items():
        if instance not in instances:
            fail(f"{options.record}: {instance} is not in {options.netlist}")
        unit = unit_of.get(instance)
        if unit is None:
            fail(f"register {instance} is in no unit")
        registers[unit] += 1
        if gate:
            gated[unit] += 1
            bits_behind[unit][gate] += 1
    if registers != netlist_registers:
        fail(f"the record gives {sum(registers.values())} registers and the netlist {sum(netlist_registers.values())}")
    record_gates = {gate for unit in bits_behind for gate in bits_behind[unit]}
    if record_gates != netlist_gates:
        fail(f"the record names {len(record_gates)} gates and the netlist holds {len(netlist_gates)}")

    # enable duty, weighted by the bits behind each gate
    probability = read_activity(activity_path)
    duty = {}
    for unit, gates in bits_behind.items():
        weighted = 0.0
        for gate, bits in gates.items():
            pin = f"{gate}.{options.enable_pin}"
            if pin not in probability:
                fail(f"{activity_path}: no activity on {pin}")
            weighted += bits * probability[pin]
        duty[unit] = weighted / sum(gates.values())

    # power by unit
    power = read_power(power_path)
    clock_tree = re.compile(options.clock_tree)
    unit_power = Counter()
    tree_power = other_power = 0.0
    unplaced = []
    for instance, watts in power.items():
        unit = unit_of.get(instance) or next((name for name, pattern in units if pattern.search(instance)), None)
        if clock_tree.search(instance):
            tree_power += watts
        elif unit:
            unit_power[unit] += watts
        else:
            other_power += watts
            if instance in instances:
                unplaced.append(f"{instance} ({instances[instance][0]})")
    if unplaced:
        print(f"gating_units: {len(unplaced)} synthesized cells in no unit, counted as other cells: "
              + ", ".join(unplaced[:5]) + (", ..." if len(unplaced) > 5 else ""), file=sys.stderr)
    total_power = sum(power.values())
    figures = json.load(open(report_path))["figures"]
    signed_off = figures.get("power_mw")
    if signed_off is None:
        fail(f"{report_path}: no power figure")
    if abs(1000 * total_power - signed_off) > 0.0005:
        fail(f"power by instance adds up to {1000 * total_power:.4f} mW, the sign-off gives {signed_off:.4f} mW")

    # table
    def rows_of(cells, reason):
        lines = textwrap.wrap(reason, options.reason_width) or [""]
        blank = ("",) * len(cells)
        return [cells + (lines[0],)] + [blank + (line,) for line in lines[1:]]

    rows = []
    for name, _, _ in options.unit:
        if not registers[name] and not unit_power[name]:
            continue
        gates = len(bits_behind.get(name, ()))
        cells = (name, f"{registers[name]:,}", f"{gated[name]:,}", f"{gates:,}",
                 f"{duty[name]:.3f}" if gates else "\\-", f"{1000 * unit_power[name]:.3f}")
        rows += rows_of(cells, reasons[name])
    rows += rows_of(("clock tree", "", "", "", "", f"{1000 * tree_power:.3f}"), "the trees' buffers, by name")
    rows += rows_of(("other cells", "", "", "", "", f"{1000 * other_power:.3f}"),
                    "port buffers, repair and hold cells of the layout")
    all_bits = sum(sum(gates.values()) for gates in bits_behind.values())
    mean_duty = sum(duty[unit] * sum(gates.values()) for unit, gates in bits_behind.items()) / all_bits
    rows.append(("total", f"{sum(registers.values()):,}", f"{sum(gated.values()):,}", f"{len(record_gates):,}",
                 f"{mean_duty:.3f}", f"{1000 * total_power:.3f}", ""))
    header = ("unit", "registers", "gated", "gates", "duty", "mW", "free registers and why")
    print("\n".join(table_lines(options.title, header, rows, left=(0, 6))))


if __name__ == "__main__":
    main()
