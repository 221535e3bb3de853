#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from measure_common import PARTITION_COUNT, MeasureError, cannot_run, finish, need_file

NAME = "utilization, channels and SLVT share"
UTILIZATION_TARGET = 68.0
UTILIZATION_TOLERANCE = 3.0
CHANNEL_LIMIT = 12.0
SLVT_LIMIT = 32.0
PARTITION_CELL = "bmrx_port"
PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")
SIDEWAYS = ("E", "W", "FE", "FW")


def read_lef(paths):
    """Size and class of every macro, and the size of every site."""
    macros = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        with open(need_file(path, "LEF")) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        macros[name] = {"size": None, "class": ""}
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        macros[name]["size"] = size
                    else:
                        sites[name] = size
                elif name and kind == "MACRO" and words[0] == "CLASS":
                    macros[name]["class"] = words[1].rstrip(";")
    return macros, sites


def read_def(path):
    """Units, rows and placed components of a DEF; the nets that follow are not read."""
    units = None
    rows = []
    components = []
    statement = []
    section = None
    with open(need_file(path, "DEF")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "ROW":
                    rows.append(words)
                elif words[0] == "COMPONENTS":
                    section = "components"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                entry = {"name": statement[1], "master": statement[2], "location": None, "orient": "N"}
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        entry["location"] = (float(statement[index + 2]), float(statement[index + 3]))
                        entry["orient"] = statement[index + 5]
                components.append(entry)
            statement = []
        else:
            raise MeasureError(f"{path} has no COMPONENTS section")
    if units is None:
        raise MeasureError(f"{path} has no UNITS")
    return units, rows, components


def footprint(entry, macros, units):
    """Lower left corner and size of a placed component, in um."""
    width, height = macros[entry["master"]]["size"]
    if entry["orient"] in SIDEWAYS:
        width, height = height, width
    x, y = entry["location"]
    return x / units, y / units, width, height


def check_masters(components, macros, path):
    unknown = sorted({entry["master"] for entry in components if macros.get(entry["master"], {}).get("size") is None})
    if unknown:
        raise MeasureError(f"{path}: {len(unknown)} cells are in no LEF given, such as {unknown[0]}")
    unplaced = [entry["name"] for entry in components if entry["location"] is None]
    if unplaced:
        raise MeasureError(f"{path}: {len(unplaced)} cells are not placed, such as {unplaced[0]}")


def slvt_share(components, macros):
    cells = [entry["master"] for entry in components
             if macros[entry["master"]]["class"] == "CORE" and not entry["master"].startswith(PHYSICAL_CELLS)]
    if not cells:
        raise MeasureError("no standard cells")
    return len(cells), 100.0 * sum(1 for master in cells if master.endswith("_SL")) / len(cells)


parser = argparse.ArgumentParser()
parser.add_argument("--port-def", nargs="+", required=True, help="the partition's DEFs")
parser.add_argument("--top-def", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology, cells, SRAM and partition LEF")
options = parser.parse_args()

inputs = [f"LEF: {' '.join(options.lef)}"]
figures = [f"{'level':<10} {'DEF':<40} {'cells':>7} {'slvt':>6} {'utilization':>12}"]
failures = []
try:
    macros, sites = read_lef(options.lef)

    for path in options.port_def:
        inputs.append(f"partition: {path}")
        units, rows, components = read_def(path)
        check_masters(components, macros, path)
        row_area = 0.0
        for words in rows:
            site = sites.get(words[2])
            if site is None:
                raise MeasureError(f"{path}: site {words[2]} is in no LEF given")
            count = int(words[words.index("DO") + 1]) * int(words[words.index("BY") + 1])
            row_area += count * site[0] * site[1]
        if row_area == 0:
            raise MeasureError(f"{path} has no rows")
        cell_area = 0.0
        for entry in components:
            if entry["master"].startswith(("FILLER", "DECAP")) or macros[entry["master"]]["class"] != "CORE":
                continue
            width, height = macros[entry["master"]]["size"]
            cell_area += width * height
        utilization = 100.0 * cell_area / row_area
        count, slvt = slvt_share(components, macros)
        figures.append(f"{'partition':<10} {path:<40} {count:>7} {slvt:>5.1f}% {utilization:>11.1f}%")
        if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
            failures.append(f"{path}: utilization {utilization:.1f}%, target {UTILIZATION_TARGET:.0f} "
                            f"+- {UTILIZATION_TOLERANCE:.0f}%")
        if slvt > SLVT_LIMIT:
            failures.append(f"{path}: slvt {slvt:.1f}% of cells, limit {SLVT_LIMIT:.0f}%")

    path = options.top_def
    inputs.append(f"top: {path}")
    units, rows, components = read_def(path)
    check_masters(components, macros, path)
    count, slvt = slvt_share(components, macros)
    figures.append(f"{'top':<10} {path:<40} {count:>7} {slvt:>5.1f}%")
    if slvt > SLVT_LIMIT:
        failures.append(f"{path}: slvt {slvt:.1f}% of cells, limit {SLVT_LIMIT:.0f}%")

    partitions = sorted((footprint(entry, macros, units), entry["name"])
                        for entry in components if entry["master"] == PARTITION_CELL)
    if len(partitions) != PARTITION_COUNT:
        raise MeasureError(f"{path}: {len(partitions)} partitions, not {PARTITION_COUNT}")
    if len({round(box[1], 3) for box, _ in partitions}) != 1:
        failures.append(f"{path}: the partitions are not in one row")
    row_bottom = min(box[1] for box, _ in partitions)
    row_top = max(box[1] + box[3] for box, _ in partitions)
    cells = [footprint(entry, macros, units) for entry in components if macros[entry["master"]]["class"] == "CORE"]
    for (west, west_name), (east, east_name) in zip(partitions, partitions[1:]):
        left = west[0] + west[2]
        right = east[0]
        width = right - left
        inside = sum(1 for x, y, w, h in cells if x < right and x + w > left and y < row_top and y + h > row_bottom)
        figures.append(f"channel {west_name} to {east_name}: {width:.2f} um, {inside} cells in it")
        if width < 0 or width > CHANNEL_LIMIT:
            failures.append(f"channel {west_name} to {east_name} {width:.2f} um, limit {CHANNEL_LIMIT:.0f} um")
        if inside:
            failures.append(f"channel {west_name} to {east_name} holds {inside} cells")
except MeasureError as error:
    cannot_run(NAME, error, inputs, figures)

figures.append("cells leave out fillers, decaps and taps; utilization counts taps against the rows' area")
finish(NAME, inputs, figures, failures)
