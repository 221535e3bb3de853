#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from measure_common import (MeasureError, add_flat_options, add_library_options, annotation, boundary_gaps,
                            cannot_run, finish, flat_settings, read_annotation, run_session)

NAME = "flat timing"
CORNERS = ("SS", "FF")
SIDES = {"max": "setup", "min": "hold"}

parser = argparse.ArgumentParser()
add_library_options(parser)
add_flat_options(parser)
parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
options = parser.parse_args()

try:
    modes = [tuple(item.split("=", 1)) for item in options.sdc]
    if any(len(mode) != 2 for mode in modes):
        raise MeasureError("--sdc takes MODE=FILE")
    settings, inputs = flat_settings(options, modes)
    lines = run_session("measure_timing.tcl", settings, options.out, options.timer, options.timeout)
    parasitics = annotation(options.out)
    annotated = read_annotation(options.out)
    joined, gaps, unconnected = boundary_gaps(settings["parasitics"], settings["netlists"][0])
except MeasureError as error:
    cannot_run(NAME, error)

rows = []
endpoints = {}
try:
    for words in lines:
        if words[0] == "slack":
            mode, corner, group, side = words[1:5]
            count, worst, total, failing = int(words[5]), float(words[6]), float(words[7]), int(words[8])
            rows.append((mode, corner, group.replace("-", " "), side, count, worst, total, failing))
        elif words[0] == "endpoints":
            endpoints[tuple(words[1:4])] = (int(words[4]), int(words[5]))
        else:
            raise ValueError
except (ValueError, IndexError):
    cannot_run(NAME, f"unparsed line from the session: {' '.join(words)}")

failures = []
for mode, _ in modes:
    for corner in CORNERS:
        for side in SIDES:
            key = (mode, corner, side)
            if key not in endpoints:
                cannot_run(NAME, f"no {SIDES[side]} result for {mode} at {corner}")
            found, grouped = endpoints[key]
            if found == 0:
                cannot_run(NAME, f"no {SIDES[side]} path in {mode} at {corner}")
            if found != grouped:
                cannot_run(NAME, f"{mode} {corner} {SIDES[side]}: {found} endpoints, but {grouped} in the known groups")

layout = "{:<11} {:<6} {:<12} {:<6} {:>7} {:>10} {:>11} {:>8}"
figures = [layout.format("mode", "corner", "group", "check", "ends", "wns (ps)", "tns (ps)", "failing")]
for mode, corner, group, side, count, worst, total, failing in rows:
    figures.append(layout.format(mode, corner, group, SIDES[side], count, f"{worst:.1f}", f"{total:.1f}", failing))
    if worst < 0:
        failures.append(f"{mode} {corner} {group} {SIDES[side]} {worst:.1f} ps, tns {total:.1f} ps over {failing} ends")
figures.append(f"worst paths: {options.out}/MODE_CORNER.rpt")

# a net without parasitics is timed on its pins alone, so its slack is only an estimate
missing = annotated["missing"]
counted = sum(int(line.split()[1]) for line in annotated["counts"])
if counted != len(missing) + len(annotated["open"]):
    cannot_run(NAME, f"the timer counts {counted} drivers without parasitics, the session listed "
                     f"{len(missing) + len(annotated['open'])} (see {options.out}/annotation.rpt)")
if missing:
    drivers = "driver" if len(missing) == 1 else "drivers"
    failures.append(f"{len(missing)} {drivers} without parasitics: {', '.join(missing[:5])}"
                    f"{' and more' if len(missing) > 5 else ''} (list in {options.out}/annotation.rpt)")
parasitics.append(f"parasitics: partition pins with a net annotated on both sides {joined}")
parasitics.append(f"parasitics: partition outputs that the top leaves unconnected {len(unconnected)}"
                  f"{' (' + ', '.join(unconnected) + ' of each partition)' if unconnected else ''}")
if gaps:
    pins = "partition pin" if len(gaps) == 1 else "partition pins"
    failures.append(f"{len(gaps)} {pins} with parasitics on one side only: {', '.join(gaps[:5])}"
                    f"{' and more' if len(gaps) > 5 else ''}")

finish(NAME, inputs, figures + parasitics, failures)
