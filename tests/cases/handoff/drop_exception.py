#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="a written hand-off SDC")
    parser.add_argument("--reason", required=True, help="the comment line above the exception")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # the commands under the comment that begins with the reason, up to the next blank line or comment, are left out
    lines = Path(options.sdc).read_text().splitlines()
    target = f"# {options.reason}".lower()
    found = [index for index, line in enumerate(lines) if line.lower().startswith(target)]
    if not found:
        sys.exit(f"no exception under '{target}' in {options.sdc}")
    start = found[0] + 1
    while start < len(lines) and lines[start].startswith("#"):
        start += 1
    end = start
    while end < len(lines) and lines[end].strip() and not lines[end].startswith("#"):
        end += 1
    if end == start:
        sys.exit(f"nothing under '{target}' in {options.sdc}")

    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text("\n".join(lines[:start] + lines[end:]) + "\n")
    commands = [line.split()[0] for line in lines[start:end] if line and not line.startswith((" ", "}"))]
    print(f"{options.out}: left out {len(commands)} commands ({', '.join(sorted(set(commands)))}) under "
          f"'{lines[found[0]]}'")


if __name__ == "__main__":
    main()
