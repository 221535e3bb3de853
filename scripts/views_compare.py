#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def blocks(text, keyword):
    # each "keyword(name) { ... }" group at any depth, with its name and body
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield match.group(1), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(rf"\n\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else ""


def read_liberty(path):
    text = open(path).read()
    pins = {}
    arcs = {}
    for pin, body in blocks(text, "pin"):
        inner = re.sub(r"timing\s*\(\s*\)\s*\{.*", "", body, flags=re.S)
        pins[pin] = (attribute(inner, "direction"), attribute(inner, "capacitance"))
        seen = defaultdict(int)
        for _, timing in blocks(body, "timing"):
            key = (pin, attribute(timing, "related_pin"), attribute(timing, "timing_type"),
                   attribute(timing, "timing_sense"), attribute(timing, "sdf_cond"))
            seen[key] += 1
            tables = {}
            for table in TABLES:
                for _, table_body in blocks(timing, table):
                    numbers = re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", table_body.split("values", 1)[-1])
                    tables[table] = [float(number) for number in numbers]
            arcs[key + (seen[key],)] = tables
    return pins, arcs


def read_lef(path, cell):
    text = open(path).read()
    start = text.index(f"MACRO {cell}")
    macro = text[start:text.index(f"END {cell}", start)]
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro).groups()
    pins = {}
    for name, body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", macro, re.S):
        pins[name] = sorted(re.findall(r"(LAYER\s+\S+|RECT\s+[^;]+)", body))
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True, help="Liberty views of the earlier release")
    parser.add_argument("--after", nargs="+", required=True, help="the same views of the later one, in order")
    parser.add_argument("--lef", nargs=2, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--cell", required=True)
    parser.add_argument("--show", type=int, default=8)
    parser.add_argument("--new-layout", action="store_true",
                        help="the layout was made anew: outline and pin shapes may change, pin names may not")
    options = parser.parse_args()
    if len(options.before) != len(options.after):
        sys.exit("give as many views after as before")

    lines = []
    changed = False
    if options.lef:
        size_before, pins_before = read_lef(options.lef[0], options.cell)
        size_after, pins_after = read_lef(options.lef[1], options.cell)
        moved = [pin for pin in pins_before if pins_after.get(pin) != pins_before[pin]]
        added = sorted(set(pins_after) - set(pins_before))
        lines.append(f"abstract: size {' x '.join(size_before)} and {' x '.join(size_after)}, "
                     f"{len(pins_before)} and {len(pins_after)} pins, {len(moved)} pins with other shapes, "
                     f"{len(added)} new")
        gone = sorted(set(pins_before) - set(pins_after))
        if options.new_layout:
            changed |= bool(added) or bool(gone)
        else:
            changed |= size_before != size_after or bool(moved) or bool(added)

    for before_path, after_path in zip(options.before, options.after):
        pins_before, arcs_before = read_liberty(before_path)
        pins_after, arcs_after = read_liberty(after_path)
        pin_changes = sorted(pin for pin in set(pins_before) | set(pins_after)
                             if pins_before.get(pin, ("", ""))[0] != pins_after.get(pin, ("", ""))[0])
        only_before = sorted(set(arcs_before) - set(arcs_after))
        only_after = sorted(set(arcs_after) - set(arcs_before))
        differences = []
        reshaped = []
        for key in set(arcs_before) & set(arcs_after):
            for table, values in arcs_before[key].items():
                other = arcs_after[key].get(table)
                if other is None or len(other) != len(values):
                    reshaped.append(f"{key[0]} from {key[1]} {table}")
                    continue
                worst = max((abs(a - b) for a, b in zip(values, other)), default=0.0)
                differences.append((worst, key, table))
        differences.sort(reverse=True)
        capacitance = max((abs(float(pins_before[pin][1] or 0) - float(pins_after[pin][1] or 0))
                           for pin in set(pins_before) & set(pins_after)), default=0.0)
        lines.append(f"{after_path}: {len(pins_after)} pins ({len(pin_changes)} added, removed or turned), "
                     f"{len(arcs_after)} arcs ({len(only_after)} new, {len(only_before)} gone), largest pin "
                     f"capacitance change {capacitance:.4f} fF, largest table change "
                     f"{differences[0][0] if differences else 0.0:.2f} ps, "
                     f"{sum(1 for worst, _, _ in differences if worst > 0.01)} tables changed by over 0.01 ps, "
                     f"{len(reshaped)} with other index points")
        for worst, key, table in differences[:options.show]:
            lines.append(f"  {worst:8.2f} ps  {key[0]} from {key[1]} ({key[2]}) {table}")
        for name in reshaped[:options.show]:
            lines.append(f"  other index points: {name}")
        changed |= bool(pin_changes or only_before or only_after)
    print("\n".join(lines))
    return 1 if changed else 0


if __name__ == "__main__":
    sys.exit(main())
