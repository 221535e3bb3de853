#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "views_netlist_check.tcl"
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "bidirect": "INOUT"}

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--pg-netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the views come from")
parser.add_argument("--dump", required=True, help="the abstract as the layout session read it back")
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--timer", required=True)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--out", required=True)
options = parser.parse_args()

out = Path(options.out)
out.mkdir(parents=True, exist_ok=True)
failures = []


def stop(message):
    print(f"netlist {options.top}: FAIL, {message}")
    sys.exit(1)


def run_session(name, netlist, spef=None):
    environment = dict(os.environ, VIEWS_LIBS=" ".join(options.libs), VIEWS_NETLIST=netlist, VIEWS_TOP=options.top)
    if spef:
        environment["VIEWS_SPEF"] = spef
    log = out / f"{name}.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(shlex.split(options.timer) + [str(SCRIPT)], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            stop(f"the {name} session ran past {options.timeout} s (log {log})")
    found = {"instances": None, "ports": {}, "unannotated": [], "done": False}
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "views":
                continue
            if words[1] == "instances":
                found["instances"] = int(words[2])
            elif words[1] == "port":
                found["ports"][words[2]] = DIRECTIONS.get(words[3], words[3])
            elif words[1] == "unannotated":
                found["unannotated"].append((words[2], int(words[3])))
            elif words[1] == "done":
                found["done"] = True
    if result.returncode != 0 or not found["done"]:
        stop(f"the {name} session ended with {result.returncode} before its end (log {log})")
    return found


for path in (options.netlist, options.pg_netlist, options.spef, options.def_file, options.dump):
    if not Path(path).is_file():
        stop(f"missing input {path}")

# pins of the abstract, which every netlist must show as its ports
abstract = {}
with open(options.dump) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] == "pin":
            abstract[words[1]] = (words[2], words[3])
signals = {name: direction for name, (use, direction) in abstract.items() if use not in ("POWER", "GROUND")}

components = None
with open(options.def_file) as handle:
    for line in handle:
        match = re.match(r"COMPONENTS (\d+) ;", line)
        if match:
            components = int(match.group(1))
            break
if components is None:
    stop(f"{options.def_file} has no COMPONENTS section")

with open(options.spef) as handle:
    header = handle.read(4096)
match = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', header, re.MULTILINE)
if not match or match.group(1) != options.top:
    failures.append(f"{options.spef} is written for {match.group(1) if match else 'no design'}, not {options.top}")

plain = run_session("netlist", options.netlist, options.spef)
supplied = run_session("pg_netlist", options.pg_netlist)

for name, found in (("netlist", plain), ("pg_netlist", supplied)):
    if found["instances"] != components:
        failures.append(f"{name}: {found['instances']} instances, the DEF has {components}")
expected = {"netlist": signals, "pg_netlist": {name: direction for name, (_, direction) in abstract.items()}}
for name, found in (("netlist", plain), ("pg_netlist", supplied)):
    ports = found["ports"]
    for port in sorted(set(expected[name]) - set(ports)):
        failures.append(f"{name}: no port {port}, which the abstract has")
    for port in sorted(set(ports) - set(expected[name])):
        failures.append(f"{name}: port {port} is not in the abstract")
    for port in sorted(set(ports) & set(expected[name])):
        if ports[port] != expected[name][port]:
            failures.append(f"{name}: port {port} is {ports[port]}, the abstract has {expected[name][port]}")

loaded = [(pin, loads) for pin, loads in plain["unannotated"] if loads > 0]
for pin, loads in loaded:
    failures.append(f"spef: driver {pin} with {loads} loads has no parasitics")

# every instance of the netlist with supplies connects each supply
instance = re.compile(r"^ (\S+) (\S+) \(")
missing = {supply: [] for supply in options.supplies}
current = None
body = []
with open(options.pg_netlist) as handle:
    for line in handle:
        if current is None:
            match = instance.match(line)
            if match:
                current = match.group(2)
                body = [line]
        else:
            body.append(line)
        if current is not None and line.rstrip().endswith(");"):
            text = "".join(body)
            for supply in options.supplies:
                if f".{supply}({supply})" not in text:
                    missing[supply].append(current)
            current = None
for supply, names in missing.items():
    if names:
        failures.append(f"pg_netlist: {len(names)} instances without {supply}, first {names[0]}")

print(f"netlist {options.top}: {plain['instances']} instances in both netlists and the DEF, "
      f"{len(plain['ports'])} ports, {len(supplied['ports'])} with {' and '.join(options.supplies)}")
print(f"netlist {options.top}: SPEF read onto the netlist, {len(plain['unannotated'])} drivers without parasitics, "
      f"{len(loaded)} of them with loads")
if failures:
    for failure in failures[:40]:
        print(f"  {failure}")
    stop(f"{len(failures)} differences")
print(f"netlist {options.top}: PASS")
