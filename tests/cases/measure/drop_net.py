#!/usr/bin/env python3
import argparse
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True, help="the top's SPEF")
parser.add_argument("--partition-cell", default="bmrx_port")
parser.add_argument("--out", required=True)
options = parser.parse_args()

out = Path(options.out)
out.parent.mkdir(parents=True, exist_ok=True)
names = {}
dropped = {}
block = []

# Two nets are left out: the first with a driver and a load inside the top, and the first that reaches a partition
# pin, whose other half stays in the partition's SPEF. Every other line is copied.
with open(options.spef) as source, open(out, "w") as target:
    for line in source:
        words = line.split()
        if block:
            block.append(line)
            if words[:1] == ["*END"]:
                connections = [entry.split() for entry in block if entry.startswith(("*I ", "*P "))]
                drivers = [entry for entry in connections if entry[2] == ("O" if entry[0] == "*I" else "I")]
                boundary = any(entry[-1] == options.partition_cell for entry in connections)
                kind = "boundary" if boundary else "inner"
                if kind not in dropped and drivers and len(connections) > len(drivers):
                    dropped[kind] = block[0].split()[1]
                else:
                    target.writelines(block)
                block = []
            continue
        if words[:1] == ["*D_NET"]:
            block = [line]
            continue
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            names[words[0]] = words[1]
        target.write(line)

for kind in ("inner", "boundary"):
    if kind not in dropped:
        raise SystemExit(f"{options.spef}: no {kind} net with a driver and a load")
    print(f"dropped {kind} net {names.get(dropped[kind], dropped[kind])}")
print(f"wrote {out}")
