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
for words in lines:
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


figures = [f"{'corner':<6} {'clock':<10} {'registers':<16} {'sinks':>6} {'earliest':>9} {'latest':>9} {'skew':>7} "
           f"{'pin':>7} {'insertion':>9}   (ps)"]
failures = []


def row(corner, clock, where, latencies, pin=0.0, skew_limit=None, insertion_limit=None):
    count, earliest, latest = spread(latencies, f"{clock} in {where} at {corner}")
    skew = latest - earliest
    insertion = latest - pin
    figures.append(f"{corner:<6} {clock:<10} {where:<16} {count:>6} {earliest:>9.1f} {latest:>9.1f} {skew:>7.1f} "
                   f"{pin:>7.1f} {insertion:>9.1f}")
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
        row(corner, "rx_clk", "partition", list(sinks[(scene, "rx_clk")].values()),
            skew_limit=SKEW_IN_PARTITION, insertion_limit=RX_INSERTION)
        row(corner, "clk_core", "partition", list(sinks[(scene, "clk_core")].values()), skew_limit=SKEW_IN_PARTITION)
        continue

    core = sinks[(scene, "clk_core")]
    row(corner, "clk_core", "whole die", list(core.values()), skew_limit=SKEW_ACROSS_LEVELS,
        insertion_limit=CORE_INSERTION)
    row(corner, "clk_core", "top", [value for pin, value in core.items() if not pin.startswith("u_port")])
    for index, instance in enumerate(settings["instances"]):
        inside = f"{instance}/"
        rx_clock = f"rx_clk{index}"
        rx = [value for pin, value in sinks[(scene, rx_clock)].items() if pin.startswith(inside)]
        row(corner, rx_clock, instance, rx, pin=pin_arrival(scene, rx_clock, f"{instance}/rx_clk"),
            skew_limit=SKEW_IN_PARTITION, insertion_limit=RX_INSERTION)
        row(corner, "clk_core", instance, [value for pin, value in core.items() if pin.startswith(inside)],
            pin=pin_arrival(scene, "clk_core", f"{instance}/clk_core"), skew_limit=SKEW_IN_PARTITION)
    for scene_name, clock in sorted(sinks):
        if scene_name == scene and clock != "clk_core" and not clock.startswith("rx_clk"):
            row(corner, clock, "top", list(sinks[(scene, clock)].values()))

figures.append("skew is the spread of the registers' latencies; insertion is the latest latency less the arrival at "
               "the level's pin")
finish(NAME, inputs, figures + parasitics, failures)
