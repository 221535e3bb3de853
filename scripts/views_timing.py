#!/usr/bin/env python3
import argparse
import json
import fnmatch
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "views_timing.tcl"
KINDS = {("input", "max"): "setup", ("input", "min"): "hold",
         ("output", "max"): "clock to output max", ("output", "min"): "clock to output min"}

parser = argparse.ArgumentParser()
parser.add_argument("--view", required=True, help="Liberty view of the level at one corner")
parser.add_argument("--cell", required=True)
parser.add_argument("--libs", nargs="+", required=True, help="the corner's cell and macro Liberty for the flat session")
parser.add_argument("--netlists", nargs="+", required=True)
parser.add_argument("--parasitics", nargs="+", required=True, metavar="INSTANCE=SPEF",
                    help="an empty instance for the level's own SPEF")
parser.add_argument("--sdc", required=True, help="the level's functional constraints")
parser.add_argument("--load", type=float, default=5.0, help="load on every output, fF")
parser.add_argument("--slew", type=float, default=0.0,
                    help="transition at every input, clock inputs too, ps; 0 leaves the ports ideal")
parser.add_argument("--json", help="file for the worst difference of each arc class, which the guard bands read")
parser.add_argument("--optimism", type=float, required=True,
                    help="largest amount, ps, by which the view may promise less than flat timing")
parser.add_argument("--apart", default="", help="pattern of ports whose arcs are counted in classes of their own")
parser.add_argument("--timer", required=True)
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--out", required=True)
options = parser.parse_args()

out = Path(options.out)
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"liberty {options.view}: FAIL, {message}")
    sys.exit(1)


def tcl_words(values):
    return " ".join("{" + str(value) + "}" for value in values)


def view_ports(path):
    """Ports of the view's cell in order, with direction and bus width."""
    with open(path) as handle:
        text = handle.read()
    if not re.search(r'cell\s*\(\s*"?' + re.escape(options.cell) + r'"?\s*\)', text):
        fail(f"no cell {options.cell}")
    ports = {}
    for name, direction in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, [direction, None])
        if index is not None:
            entry[1] = index if entry[1] is None else max(entry[1], index)
    if not ports:
        fail("no pins")
    return ports


def write_wrapper(ports, path):
    lines = [f"module {options.cell}_view ({', '.join(ports)});"]
    for name, (direction, high) in ports.items():
        width = "" if high is None else f"[{high}:0] "
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {options.cell} u_view ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run_session(name, settings):
    settings_path = out / f"{name}.tcl"
    with open(settings_path, "w") as handle:
        for key, value in settings.items():
            handle.write(f"set views({key}) [list {tcl_words(value)}]\n")
    log = out / f"{name}.log"
    environment = dict(os.environ, VIEWS_SETTINGS=str(settings_path))
    command = shlex.split(options.timer) + [str(SCRIPT)]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=options.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the {name} session ran past {options.timeout} s (log {log})")
    clocks = {}
    checks = {}
    done = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "views":
                continue
            if words[1] == "done":
                done = True
            elif words[1] == "clock":
                clocks[words[2]] = (words[3], float(words[4]))
            else:
                kind, port, clock, side, slack = words[1:6]
                checks[(kind, port, clock, side)] = float(slack)
    if result.returncode != 0 or not done:
        fail(f"the {name} session ended with {result.returncode} before its end (log {log})")
    return clocks, checks


def requirements(clocks, checks):
    """Each check as the port's own requirement: setup and hold for inputs, clock to output for outputs, in ps."""
    values = {}
    for (kind, port, clock, side), slack in checks.items():
        period = clocks[clock][1]
        if side == "max":
            values[(kind, port, clock, side)] = period - slack
        else:
            values[(kind, port, clock, side)] = -slack if kind == "input" else slack
    return values


def clock_class(clock):
    return re.sub(r"\d+$", "N", clock)


ports = view_ports(options.view)
for spec in options.parasitics:
    if "=" not in spec:
        fail(f"--parasitics takes INSTANCE=SPEF, not {spec}")
parasitics = [word for spec in options.parasitics for word in spec.split("=", 1)]
for path in options.libs + options.netlists + parasitics[1::2] + [options.sdc]:
    if not Path(path).is_file():
        fail(f"missing input {path}")

flat_clocks, flat_checks = run_session("flat", {
    "libs": options.libs, "netlists": options.netlists, "top": [options.cell], "parasitics": parasitics,
    "sdc": [options.sdc], "clocks": [], "load": [options.load], "slew": [options.slew]})

wrapper = out / f"{options.cell}_view.v"
write_wrapper(ports, wrapper)
clock_list = [word for name, (port, period) in flat_clocks.items() for word in (name, port, period)]
view_clocks, view_checks = run_session("view", {
    "libs": [options.view], "netlists": [wrapper], "top": [f"{options.cell}_view"], "parasitics": [],
    "sdc": [], "clocks": clock_list, "load": [options.load], "slew": [options.slew]})

flat = requirements(flat_clocks, flat_checks)
view = requirements(view_clocks, view_checks)
failures = []
for key in sorted(set(flat) - set(view)):
    failures.append(f"{key[1]} {KINDS[key[0], key[3]]} against {key[2]}: in flat timing, not in the view")
for key in sorted(set(view) - set(flat)):
    failures.append(f"{key[1]} {KINDS[key[0], key[3]]} against {key[2]}: in the view, not in flat timing")

# A positive difference is a view that asks more of the ports than the layout needs. A view that promises less, a
# shorter setup or hold or a clock to output outside the flat range, can hide a miss at the next level.
classes = defaultdict(list)
for key in sorted(set(flat) & set(view)):
    kind, port, clock, side = key
    difference = view[key] - flat[key]
    pessimism = -difference if (kind, side) == ("output", "min") else difference
    group = clock_class(clock)
    if options.apart and fnmatch.fnmatchcase(port, options.apart):
        group += f" {options.apart}"
    classes[(KINDS[kind, side], group)].append((pessimism, port, view[key], flat[key]))
    if pessimism < -options.optimism:
        failures.append(f"{port} {KINDS[kind, side]} against {clock}: view {view[key]:.1f} ps, flat {flat[key]:.1f} ps")

layout = "{:<22} {:<18} {:>6} {:>9} {:>9}  {}"
print(layout.format("check", "clock", "arcs", "max (ps)", "min (ps)", "port at the largest difference"))
for (kind, clock), rows in sorted(classes.items()):
    rows.sort()
    largest = max(rows, key=lambda row: abs(row[0]))
    print(layout.format(kind, clock, len(rows), f"{rows[-1][0]:+.1f}", f"{rows[0][0]:+.1f}",
                        f"{largest[1]} (view {largest[2]:.1f}, flat {largest[3]:.1f})"))
print(f"each figure is the view's requirement less the flat one, positive where the view is the safer, with "
      f"{options.slew:g} ps at every input and {options.load:g} fF on every output; logs in {out}")
if options.json:
    summary = {"view": options.view, "slew": options.slew, "load": options.load, "classes": []}
    for (kind, clock), rows in sorted(classes.items()):
        worst = rows[0]
        summary["classes"].append({"check": kind, "clock": clock, "arcs": len(rows), "worst": round(worst[0], 3),
                                   "port": worst[1], "view": round(worst[2], 3), "flat": round(worst[3], 3),
                                   "largest": round(rows[-1][0], 3)})
    Path(options.json).write_text(json.dumps(summary, indent=1) + "\n")

if failures:
    for failure in failures[:40]:
        print(f"  {failure}")
    fail(f"{len(failures)} arcs differ")
print(f"liberty {options.view}: PASS, {len(view)} arcs against flat timing, none optimistic by over "
      f"{options.optimism:g} ps")
