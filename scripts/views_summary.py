#!/usr/bin/env python3
"""Worst arc of each class: the writer's view, the derated one, its guard band and the handed-off view's read-back."""
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="the views folder of make views")
parser.add_argument("--levels", nargs="+", default=["bmrx_port", "bmrx_top"])
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--points", nargs="+", default=["p0", "p1"])
options = parser.parse_args()


def load(path):
    if not path.is_file():
        sys.exit(f"views_summary: missing {path}")
    summary = json.loads(path.read_text())
    return {(entry["check"], entry["clock"]): entry for entry in summary["classes"]}, summary


rows = []
for level in options.levels:
    for corner in options.corners:
        for point in options.points:
            work = Path(options.views) / level / "work"
            writer, summary = load(work / f"writer_{corner}_{point}.json")
            derated, _ = load(work / f"derated_{corner}_{point}.json")
            handed, _ = load(Path(options.views) / level / "check" / f"liberty_{corner}_{point}.json")
            text = (Path(options.views) / level / f"{level}_{corner}.lib").read_text()
            start = text.find("/* Written by scripts/views_safe.py")
            if start < 0:
                sys.exit(f"views_summary: {level}_{corner}.lib was not written by views_safe.py")
            guards = {}
            for check, clock, guard in re.findall(r"^   (.+?) (\S+(?: scan_\*)?): guard band (\d+(?:\.\d+)?) ps",
                                                  text[start:text.index("*/", start)], re.M):
                guards[(check, clock)] = float(guard)
            for key in sorted(writer):
                if "scan_*" in key[1]:
                    continue
                rows.append((level, corner, f"{summary['slew']:g} ps / {summary['load']:g} fF", key[0], key[1],
                             writer[key]["worst"], writer[key]["port"], derated[key]["worst"], guards.get(key, 0.0),
                             handed[key]["worst"]))

header = ("level", "corner", "point", "check", "clock", "writer", "at", "derated", "guard", "handed off")
widths = [max(len(str(row[i])) if not isinstance(row[i], float) else 7 for row in rows + [header]) for i in range(10)]
line = "  ".join("=" * width for width in widths)
print(line)
print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
print(line)
for row in rows:
    cells = [f"{value:+.1f}" if isinstance(value, float) and index != 8 else
             (f"{value:g}" if isinstance(value, float) else str(value)) for index, value in enumerate(row)]
    print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)))
print(line)
