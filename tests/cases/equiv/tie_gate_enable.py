#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance name prefix, such as u_burst_ctl.")
    parser.add_argument("--cell", default="ICGx1")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # the first clock gate in the scope keeps its clock and test enable, and its enable pin is tied high
    instance = re.compile(rf"^\s*{re.escape(options.cell)}_ASAP7_75t_[A-Z]+\s+(\\?{re.escape(options.scope)}\S*)\s*\((.*?)\);",
                          flags=re.M | re.S)
    text = Path(options.netlist).read_text()
    match = instance.search(text)
    if not match:
        sys.exit(f"no {options.cell} gate under {options.scope}")

    pins, count = re.subn(r"\.ENA\s*\([^()]*\)", ".ENA(1'b1)", match.group(2))
    if count != 1:
        sys.exit(f"{match.group(1)}: {count} ENA pins")
    start, end = match.span(2)
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(text[:start] + pins + text[end:])
    print(f"{match.group(1)}: ENA tied high")


if __name__ == "__main__":
    main()
