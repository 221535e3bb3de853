#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from measure_common import (MeasureError, add_flat_options, add_library_options, annotation, cannot_run, finish,
                            flat_settings, max_delay_ps, port_settings, run_session)

NAME = "Gray bus skew"
CORNERS = ("SS", "FF")
SPREAD_LIMIT = 150.0

parser = argparse.ArgumentParser()
add_library_options(parser)
add_flat_options(parser)
parser.add_argument("--level", choices=["flat", "port"], default="flat")
parser.add_argument("--sdc", required=True, help="functional constraints of the level")
parser.add_argument("--table", help="reStructuredText table of every bus and corner, for the measurements document")
parser.add_argument("--run", default="", help="run name for the table's title")
options = parser.parse_args()


def bit_of(endpoint):
    match = re.search(r"stage1\[(\d+)\]", endpoint)
    return match.group(1) if match else endpoint


def commit():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else "unknown"


def write_table(path, rows):
    title = "Gray bus skew at the first synchronizer stage"
    title += f", run {options.run}" if options.run else ""
    title += f", commit {commit()}"
    header = ("bus", "corner", "bits", "earliest, bit", "latest, bit", "spread", "result")
    widths = [max([len(header[column])] + [len(row[column]) for row in rows]) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def pointer_buses(prefix, label):
    return [
        (f"wr_gray{label}", f"{prefix}u_elastic_buf.wr_gray*", f"{prefix}u_elastic_buf.u_wr_sync.stage1*"),
        (f"rd_gray{label}", f"{prefix}u_elastic_buf.rd_gray*", f"{prefix}u_elastic_buf.u_rd_sync.stage1*"),
    ]


try:
    arrival_limit = max_delay_ps(options.limits)
    if options.level == "flat":
        settings, inputs = flat_settings(options, [("func", options.sdc)], crossings=False)
        buses = []
        for index, instance in enumerate(settings["instances"]):
            buses.append((f"ptm_gray{index}", f"u_pon_time.g_port\\[{index}\\].gray_q*",
                          f"{instance}/u_time_sync.u_time_sync.stage1*"))
            buses += pointer_buses(f"{instance}/", index)
    else:
        settings, inputs = port_settings(options, [("func", options.sdc)])
        buses = pointer_buses("", "")
    settings["buses"] = [field for bus in buses for field in bus]
    settings["limit"] = arrival_limit
    lines = run_session("measure_gray.tcl", settings, options.out, options.timer, options.timeout)
    parasitics = annotation(options.out)
except MeasureError as error:
    cannot_run(NAME, error)

widths = {}
arrivals = defaultdict(dict)
for words in lines:
    try:
        if words[0] == "bus":
            widths[words[1]] = (int(words[2]), int(words[3]))
        elif words[0] == "arrival":
            bus, corner, side, endpoint = words[1:5]
            arrivals[(bus, corner, side)][bit_of(endpoint)] = float(words[6])
        else:
            raise ValueError
    except (ValueError, IndexError):
        cannot_run(NAME, f"unparsed line from the session: {' '.join(words)}")

layout = "{:<11} {:<6} {:>4} {:>9} {:>4} {:>9} {:>4} {:>7}"
figures = [layout.format("bus", "corner", "bits", "earliest", "bit", "latest", "bit", "spread")
           + "   (ps, from the launching clock pin to the first synchronizer stage)"]
failures = []
rows = []
for bus, source, target in buses:
    if bus not in widths:
        cannot_run(NAME, f"the session gave nothing for {bus}")
    registers, bits = widths[bus]
    if registers == 0 or bits == 0:
        failures.append(f"{bus}: {registers} registers match {source}, {bits} synchronizer bits match {target}")
        continue
    if registers != bits:
        failures.append(f"{bus}: {registers} launching registers against {bits} synchronizer bits")
    for corner in CORNERS:
        late = arrivals[(bus, corner, "max")]
        early = arrivals[(bus, corner, "min")]
        if len(late) != bits or len(early) != bits:
            failures.append(f"{bus} at {corner}: late paths to {len(late)}, early paths to {len(early)} of {bits} bits")
            continue
        early_bit = min(early, key=early.get)
        late_bit = max(late, key=late.get)
        earliest = early[early_bit]
        latest = late[late_bit]
        spread = latest - earliest
        figures.append(layout.format(bus, corner, bits, f"{earliest:.1f}", early_bit, f"{latest:.1f}", late_bit,
                                     f"{spread:.1f}"))
        missed = []
        if spread > SPREAD_LIMIT:
            missed.append(f"{bus} at {corner}: spread {spread:.1f} ps from bit {early_bit} to bit {late_bit}, "
                          f"limit {SPREAD_LIMIT:.0f} ps")
        if latest > arrival_limit:
            missed.append(f"{bus} at {corner}: arrival {latest:.1f} ps at bit {late_bit}, limit {arrival_limit:.0f} ps")
        failures += missed
        rows.append((bus, corner, str(bits), f"{earliest:.1f}, {early_bit}", f"{latest:.1f}, {late_bit}",
                     f"{spread:.1f}", "fail" if missed else "pass"))

if options.table:
    write_table(options.table, rows)
    figures.append(f"table: {options.table}")
figures.append("spread is the latest late arrival less the earliest early one over the bus's bits")
figures.append("burst stamps across ports within one count: checked by the testbench (+test=time), not here")
finish(NAME, inputs, figures + parasitics, failures)
