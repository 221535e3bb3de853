#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance name prefix, such as u_slicer.")
    parser.add_argument("--cell", default="AND2x2")
    parser.add_argument("--to", default="OR2x2")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # the first gate of that kind in the scope, in any vt flavour, becomes the other kind with the same pins
    instance = re.compile(rf"^(\s*){re.escape(options.cell)}(_ASAP7_75t_[A-Z]+)(\s+\\?{re.escape(options.scope)}\S*)",
                          flags=re.M)
    text = Path(options.netlist).read_text()
    match = instance.search(text)
    if not match:
        sys.exit(f"no {options.cell} gate under {options.scope}")

    changed = f"{match.group(1)}{options.to}{match.group(2)}{match.group(3)}"
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(text[:match.start()] + changed + text[match.end():])
    print(f"{match.group(3).strip()}: {options.cell}{match.group(2)} changed to {options.to}{match.group(2)}")


if __name__ == "__main__":
    main()
