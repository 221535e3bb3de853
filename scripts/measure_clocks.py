#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from measure_common import (MeasureError, add_flat_options, add_library_options, annotation, cannot_run, finish,
                            flat_settings, port_settings, run_session)

NAME = "clock skew and insertion"
CORNERS = ("SS", "FF")
SKEW_IN_PARTITION = 60.0
SKEW_ACROSS_LEVELS = 120.0
RX_INSERTION = 380.0
CORE_INSERTION = 650.0

parser = argparse.ArgumentParser()
add_library_options(parser)
add_flat_options(parser)
parser.add_argument("--level", choices=["flat", "port"], default="flat")
parser.add_argument("--sdc", required=True, help="functional constraints of the level")
options = parser.parse_args()

try:
    if options.level == "flat":
        settings, inputs = flat_settings(options, [("func", options.sdc)], crossings=False)
    else:
        settings, inputs = port_settings(options, [("func", options.sdc)])
    settings["clock_pins"] = ["rx_clk", "clk_core"]
    lines = run_session("measure_clocks.tcl", settings, options.out, options.timer, options.timeout)
    parasitics = annotation(options.out)
except MeasureError as error:
    cannot_run(NAME, error)

sinks = defaultdict(dict)
pins = {}
gates = {}
gated = set()
for words in lines:
    if words[0] == "gate" and len(words) == 5 and all(word.isdigit() for word in words[2:]):
        gates[words[1]] = tuple(int(word) for word in words[2:])
        continue
    if words[0] == "gated" and len(words) == 2:
        gated.add(words[1])
        continue
    try:
        kind, scene, clock, pin, value = words
        latency = float(value)
    except ValueError:
        cannot_run(NAME, f"unparsed line from the session: {' '.join(words)}")
    if kind == "sink":
        sinks[(scene, clock)][pin] = latency
    elif kind == "pin":
        pins[(scene, clock, pin)] = latency
    else:
        cannot_run(NAME, f"unparsed line from the session: {' '.join(words)}")


def spread(latencies, what):
    if not latencies:
        cannot_run(NAME, f"no register of {what}")
    return len(latencies), min(latencies), max(latencies)


figures = [f"{'corner':<6} {'clock':<10} {'registers':<16} {'sinks':<6} {'count':>6} {'earliest':>9} {'latest':>9} "
           f"{'skew':>7} {'pin':>7} {'insertion':>9}   (ps)"]
failures = []


def row(corner, clock, where, found, pin=0.0, skew_limit=None, insertion_limit=None):
    """Figures of every sink of a group, then of its gated and free sinks apart. The limits hold for every sink."""
    count, earliest, latest = spread(list(found.values()), f"{clock} in {where} at {corner}")
    skew = latest - earliest
    insertion = latest - pin
    figures.append(f"{corner:<6} {clock:<10} {where:<16} {'all':<6} {count:>6} {earliest:>9.1f} {latest:>9.1f} "
                   f"{skew:>7.1f} {pin:>7.1f} {insertion:>9.1f}")
    for kind, part in (("gated", [value for name, value in found.items() if name in gated]),
                       ("free", [value for name, value in found.items() if name not in gated])):
        if part:
            figures.append(f"{'':<6} {'':<10} {'':<16} {kind:<6} {len(part):>6} {min(part):>9.1f} {max(part):>9.1f} "
                           f"{max(part) - min(part):>7.1f} {'':>7} {max(part) - pin:>9.1f}")
        else:
            figures.append(f"{'':<6} {'':<10} {'':<16} {kind:<6} {0:>6}")
    if skew_limit is not None and skew > skew_limit:
        failures.append(f"{corner} {clock} skew in {where} {skew:.1f} ps, limit {skew_limit:.0f} ps")
    if insertion_limit is not None and insertion > insertion_limit:
        failures.append(f"{corner} {clock} insertion in {where} {insertion:.1f} ps, limit {insertion_limit:.0f} ps")


def pin_arrival(scene, clock, pin):
    if (scene, clock, pin) not in pins:
        cannot_run(NAME, f"no arrival of {clock} at {pin} in {scene}")
    return pins[(scene, clock, pin)]


for corner in CORNERS:
    scene = f"func_{corner}"
    if options.level == "port":
        row(corner, "rx_clk", "partition", sinks[(scene, "rx_clk")],
            skew_limit=SKEW_IN_PARTITION, insertion_limit=RX_INSERTION)
        row(corner, "clk_core", "partition", sinks[(scene, "clk_core")], skew_limit=SKEW_IN_PARTITION)
        continue

    core = sinks[(scene, "clk_core")]
    row(corner, "clk_core", "whole die", core, skew_limit=SKEW_ACROSS_LEVELS, insertion_limit=CORE_INSERTION)
    row(corner, "clk_core", "top", {pin: value for pin, value in core.items() if not pin.startswith("u_port")})
    for index, instance in enumerate(settings["instances"]):
        inside = f"{instance}/"
        rx_clock = f"rx_clk{index}"
        rx = {pin: value for pin, value in sinks[(scene, rx_clock)].items() if pin.startswith(inside)}
        row(corner, rx_clock, instance, rx, pin=pin_arrival(scene, rx_clock, f"{instance}/rx_clk"),
            skew_limit=SKEW_IN_PARTITION, insertion_limit=RX_INSERTION)
        row(corner, "clk_core", instance, {pin: value for pin, value in core.items() if pin.startswith(inside)},
            pin=pin_arrival(scene, "clk_core", f"{instance}/clk_core"), skew_limit=SKEW_IN_PARTITION)
    for scene_name, clock in sorted(sinks):
        if scene_name == scene and clock != "clk_core" and not clock.startswith("rx_clk"):
            row(corner, clock, "top", sinks[(scene, clock)])

# Every clock gate must reach a register or a macro, and every register behind a gate must have an arrival at each
# corner, or the gated figures above would leave it out.
if not gates:
    figures.append("clock gates: none")
for corner in CORNERS:
    timed = set()
    for (scene, _), found in sinks.items():
        if scene == f"func_{corner}":
            timed.update(found)
    untimed = sorted(gated - timed)
    if untimed:
        failures.append(f"{len(untimed)} registers behind clock gates have no clock arrival at {corner}, "
                        f"first {untimed[0]}")
empty = sorted(name for name, (registers, macros, _) in gates.items() if registers + macros == 0)
if empty:
    verb = "gate reaches" if len(empty) == 1 else "gates reach"
    failures.append(f"{len(empty)} clock {verb} no register and no macro, first {empty[0]}")
if gates:
    counts = [registers for registers, macros, _ in gates.values() if registers]
    figures.append(f"clock gates: {len(gates)}, {len(gated)} registers behind them "
                   f"({min(counts, default=0)} to {max(counts, default=0)} a gate), "
                   f"{sum(macros for _, macros, _ in gates.values())} macro clock pins, "
                   f"{sum(others for _, _, others in gates.values())} other loads")
    with open(Path(options.out) / "gates.rpt", "w") as handle:
        handle.write(f"{'gate':<60} {'registers':>9} {'macros':>6} {'others':>6}\n")
        for name, (registers, macros, others) in sorted(gates.items()):
            handle.write(f"{name:<60} {registers:>9} {macros:>6} {others:>6}\n")

figures.append("skew is the spread of the registers' latencies; insertion is the latest latency less the arrival at "
               "the level's pin; gated sinks are registers behind a clock gate, free sinks the rest; the limits "
               "hold for all")
finish(NAME, inputs, figures + parasitics, failures)
