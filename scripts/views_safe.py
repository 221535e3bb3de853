#!/usr/bin/env python3
"""Make a level's timing view safe to hand off: derates on its delay arcs, and guard bands by arc class.

The view writer leaves the constraints' timing derates out of every delay arc (clock to output and the clock tree
paths: their tables are the same whether the derates are set or not), although it keeps them in the setup and hold
arcs. This script puts them back: the late arcs, which the writer writes without an sdf_cond, are multiplied by the
late derate, and the early arcs, written with one, by the early derate. Transitions are left as they are, since the
derates do not act on slews.

Where the writer times a path differently from flat timing of the same layout (its handling of the extracted wires
of the data nets), a guard band is added per arc class: the class's setup or hold requirement is raised, its late
clock to output lengthened or its early one shortened, by the amount that the worst arc of the class measured
against flat timing needs to read at least the margin. The measurements are the JSON files that views_timing.py
writes for the view with its derates put back; with none given, only the derates are applied.
"""
import argparse
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True, help="the view as the writer wrote it")
parser.add_argument("--out", required=True)
parser.add_argument("--late", type=float, required=True, help="late derate of the constraints")
parser.add_argument("--early", type=float, required=True, help="early derate of the constraints")
parser.add_argument("--measured", nargs="*", default=[],
                    help="views_timing.py JSON files of the derated view, one for each operating point")
parser.add_argument("--margin", type=float, default=1.0,
                    help="ps that the worst arc of a guarded class reads after its guard band")
parser.add_argument("--apart", default="", help="pattern of ports whose arcs form classes of their own")
options = parser.parse_args()

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")


def fail(message):
    sys.exit(f"views_safe {options.lib}: {message}")


def block_end(text, start):
    """Index of the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail(f"unbalanced braces from character {start}")


def clock_class(clock):
    return re.sub(r"\d+$", "N", clock)


# guard bands by class, from the measurements of the derated view
guards = {}
measured = {}
for path in options.measured:
    summary = json.loads(Path(path).read_text())
    for entry in summary["classes"]:
        key = (entry["check"], entry["clock"])
        guard = max(0.0, math.ceil(options.margin - entry["worst"]))
        if guard > guards.get(key, 0.0):
            guards[key] = guard
        measured.setdefault(key, []).append((entry["worst"], entry["port"], summary["slew"], summary["load"]))
if options.measured and not measured:
    fail("the measurements hold no arc class")


def shift_values(table, factor, offset):
    """Multiply and then add to every number of one table's values(...) attribute."""
    match = re.search(r'values\((.*?)\);', table, re.S)
    if not match:
        fail(f"a table without values: {table[:80]}")

    def scale(number):
        return f"{float(number.group(0)) * factor + offset:.2f}"

    values = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", scale, match.group(1))
    return table[:match.start(1)] + values + table[match.end(1):]


def edit_tables(body, names, factor, offset):
    for name in names:
        position = 0
        while True:
            match = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{").search(body, position)
            if not match:
                break
            end = block_end(body, match.end() - 1)
            table = shift_values(body[match.start():end + 1], factor, offset)
            body = body[:match.start()] + table + body[end + 1:]
            position = match.start() + len(table)
    return body


counts = {"late delay": 0, "early delay": 0, "clock tree": 0, "setup": 0, "hold": 0, "guarded": 0, "other": 0}
used_guards = set()


def edit_timing(pin, group):
    timing_type = re.search(r"timing_type\s*:\s*(\w+)", group)
    timing_type = timing_type.group(1) if timing_type else "combinational"
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
    related = related.group(1) if related else ""
    early = "sdf_cond" in group
    group_name = clock_class(related)
    if options.apart and fnmatch.fnmatchcase(pin, options.apart):
        group_name += f" {options.apart}"
    if timing_type in DELAY_TYPES:
        check = "clock to output min" if early else "clock to output max"
        guard = guards.get((check, group_name), 0.0)
        counts["early delay" if early else "late delay"] += 1
        factor = options.early if early else options.late
        offset = -guard if early else guard
        tables = DELAY_TABLES
    elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        counts["clock tree"] += 1
        return edit_tables(group, DELAY_TABLES, options.early if timing_type.startswith("min") else options.late, 0.0)
    elif timing_type in SETUP_TYPES or timing_type in HOLD_TYPES:
        check = "setup" if timing_type in SETUP_TYPES else "hold"
        guard = guards.get((check, group_name), 0.0)
        counts[check] += 1
        factor, offset, tables = 1.0, guard, CONSTRAINT_TABLES
    else:
        counts["other"] += 1
        return group
    if guard:
        counts["guarded"] += 1
        used_guards.add((check, group_name))
    return edit_tables(group, tables, factor, offset)


text = Path(options.lib).read_text()
output = []
position = 0
pin_pattern = re.compile(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
while True:
    match = pin_pattern.search(text, position)
    if not match:
        output.append(text[position:])
        break
    pin_end = block_end(text, match.end() - 1)
    pin = match.group(1)
    body = text[match.end():pin_end]
    edited = []
    inner = 0
    while True:
        timing = re.compile(r"\btiming\s*\(\s*\)\s*\{").search(body, inner)
        if not timing:
            edited.append(body[inner:])
            break
        end = block_end(body, timing.end() - 1)
        edited.append(body[inner:timing.start()])
        edited.append(edit_timing(pin, body[timing.start():end + 1]))
        inner = end + 1
    output.append(text[position:match.end()])
    output.append("".join(edited))
    position = pin_end

missing = set(guards) - used_guards - {key for key, value in guards.items() if value == 0}
if missing:
    fail(f"guard bands for classes without arcs in the view: {sorted(missing)}")
if counts["late delay"] == 0 or counts["early delay"] == 0:
    fail(f"no late or no early delay arcs ({counts})")

lines = [f"/* Written by scripts/views_safe.py from {Path(options.lib).name}: the writer's delay arcs with the late "
         f"derate {options.late:g} and the early derate {options.early:g} of the constraints put back"]
for (check, group_name) in sorted(measured):
    guard = guards.get((check, group_name), 0.0)
    worst = min(measured[(check, group_name)])
    lines.append(f"   {check} {group_name}: guard band {guard:g} ps (worst {worst[0]:+.1f} ps on {worst[1]} at "
                 f"{worst[2]:g} ps and {worst[3]:g} fF)" if guard else
                 f"   {check} {group_name}: no guard band (worst {worst[0]:+.1f} ps on {worst[1]})")
lines.append("*/")
result = "".join(output)
first_line_end = result.index("\n") + 1
result = result[:first_line_end] + "\n".join(lines) + "\n" + result[first_line_end:]
Path(options.out).write_text(result)
print(f"views_safe {options.out}: {counts['late delay']} late and {counts['early delay']} early delay arcs derated, "
      f"{counts['clock tree']} clock tree arcs, {counts['setup']} setup and {counts['hold']} hold arcs, "
      f"{counts['guarded']} arcs with a guard band in {len(used_guards)} classes")
