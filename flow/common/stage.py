#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_digest(inputs, command, variables):
    digest = hashlib.sha256()
    digest.update("\0".join(command).encode())
    for name in sorted(variables):
        digest.update(f"\0{name}={os.environ.get(name, '')}".encode())
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage input is missing: {path}")
        digest.update(f"\0{path}\0{file_digest(path)}".encode())
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--stamps", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--outputs", nargs="*", default=[])
parser.add_argument("--variables", nargs="*", default=[])
parser.add_argument("command", nargs=argparse.REMAINDER)
options = parser.parse_args()
command = options.command[1:] if options.command[:1] == ["--"] else options.command

os.makedirs(options.stamps, exist_ok=True)
os.makedirs(os.path.dirname(options.log), exist_ok=True)
stamp = os.path.join(options.stamps, options.name)
digest = stage_digest(options.inputs, command, options.variables)

outputs_present = all(os.path.isfile(path) for path in options.outputs)
if outputs_present and os.path.isfile(stamp):
    with open(stamp) as handle:
        if handle.read().strip() == digest:
            print(f"{options.name}: inputs unchanged, kept")
            sys.exit(0)

if os.path.isfile(stamp):
    os.remove(stamp)
print(f"{options.name}: running, log {options.log}", flush=True)
start = time.time()
with open(options.log, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
elapsed = time.time() - start

with open(options.log) as log:
    lines = log.readlines()
if result.returncode != 0:
    sys.stdout.write("".join(lines[-40:]))
    sys.exit(f"{options.name}: failed after {elapsed:.0f} s")
missing = [path for path in options.outputs if not os.path.isfile(path)]
if missing:
    sys.exit(f"{options.name}: did not write {' '.join(missing)}")

for line in lines:
    if line.startswith(("summary", "scan chain", "scan swap", "guide")) or "FLOW-040" in line:
        sys.stdout.write("  " + line)
print(f"{options.name}: done in {elapsed:.0f} s")
with open(stamp, "w") as handle:
    handle.write(digest + "\n")
with open(os.path.join(options.stamps, "times.txt"), "a") as handle:
    handle.write(f"{options.name} {elapsed:.0f}\n")
