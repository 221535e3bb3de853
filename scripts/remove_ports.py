#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def module_span(text, top):
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, flags=re.M)
    if not start:
        sys.exit(f"module {top} is not in the netlist")
    end = re.search(r"^\s*endmodule\b", text[start.start():], flags=re.M)
    if not end:
        sys.exit(f"module {top} has no endmodule")
    return start.start(), start.start() + end.start()


def remove_port(module, name):
    header_end = module.index(";")
    header = module[:header_end]
    listed = re.compile(rf"(\s*,\s*\\?{re.escape(name)}\b(?=\s*[,)])|\\?\b{re.escape(name)}\b\s*,\s*)")
    if not listed.search(header):
        sys.exit(f"port {name} is not in the port list")
    header = listed.sub("", header, count=1)

    # the port becomes an inner wire, so whatever drove it stays connected
    body = module[header_end:]
    wire = re.compile(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?\\?{re.escape(name)}\s*;\n?", flags=re.M)
    body = wire.sub("", body)
    declaration = re.compile(rf"^(\s*)(output|input|inout)(\s+(?:wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;",
                             flags=re.M)
    match = declaration.search(body)
    if not match:
        sys.exit(f"port {name} has no declaration")
    width = match.group(3).replace("wire", "").replace("logic", "").strip()
    replacement = f"{match.group(1)}wire {width + ' ' if width else ''}{name};"
    body = body[:match.start()] + replacement + body[match.end():]
    return header + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    start, end = module_span(text, options.top)
    module = text[start:end]
    for name in options.port:
        module = remove_port(module, name)

    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(text[:start] + module + text[end:])
    print(f"removed {' '.join(options.port)} from {options.top}: {options.out}")


if __name__ == "__main__":
    main()
