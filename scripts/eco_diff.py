#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys
from collections import Counter

# cells whose outputs start a cone; the partitions and SRAMs are compared at their input pins
REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


# Each compare point is simulated on the same random values of the cone's sources in both netlists, so that logic
# that synthesis restructured still compares equal. Equal signatures do not prove equality; the equivalence check of
# the finished layout does that.
WIDTH = 8192
MASK = (1 << WIDTH) - 1


def source_value(name):
    digest = b"".join(hashlib.sha256(f"{name}/{part}".encode()).digest() for part in range(WIDTH // 256))
    return int.from_bytes(digest, "big") & MASK


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_text in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = cell_text.split(")", 1)[0].strip().strip('"')
            for pin, body in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", cell_text, re.S):
                match = re.search(r"\n\s*function\s*:\s*\"([^\"]+)\"", body)
                if match and "direction : output" in body:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


def plain(name):
    return name.strip().lstrip("\\").strip()


def register_name(instance):
    return instance.split("$")[0]


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        text = open(path).read()
        self.inputs = set()
        self.outputs = set()
        for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", text, re.M):
            bits = [plain(name)]
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                bits = [f"{plain(name)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.cells = {}
        for kind, name, body in INSTANCE.findall(text):
            if kind in ("module", "input", "output", "wire", "assign"):
                continue
            self.cells[plain(name)] = (kind, {pin: plain(net) for pin, net in CONNECTION.findall(body)})
        self.aliases = {plain(left): plain(right) for left, right in
                        re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", text, re.M)}

        # drivers among the kit's cells, then the pins of blocks that nothing else drives
        self.driver = {}
        for name, (kind, pins) in self.cells.items():
            if self.is_cell(kind):
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS and net:
                        self.driver[net] = (name, pin)
        self.box_inputs = []
        for name, (kind, pins) in self.cells.items():
            if self.is_cell(kind):
                continue
            for pin, net in pins.items():
                net = self.aliases.get(net, net)
                if not net:
                    continue
                if net in self.driver or net in self.inputs or net.startswith(("1'b", "0", "1")):
                    self.box_inputs.append((f"{name}/{pin}", net))
                else:
                    self.driver[net] = (name, pin)
        self.memo = {}

    @staticmethod
    def is_cell(kind):
        return kind.endswith(("_R", "_L", "_SL"))

    def signature(self, net):
        # iterative, since cones can be deep
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            current_net = self.aliases.get(current, current)
            if current_net in ("1'b0", "1'h0"):
                self.memo[current] = 0
                stack.pop()
                continue
            if current_net in ("1'b1", "1'h1"):
                self.memo[current] = MASK
                stack.pop()
                continue
            source = self.driver.get(current_net)
            if source is None:
                self.memo[current] = source_value("net " + current_net)
                stack.pop()
                continue
            name, pin = source
            kind, pins = self.cells[name]
            if REGISTER.match(kind) or not self.is_cell(kind):
                value = source_value(f"{register_name(name)}" if REGISTER.match(kind) else f"{name}/{pin}")
                self.memo[current] = value ^ MASK if pin == "QN" else value
                stack.pop()
                continue
            inputs = [(input_pin, input_net) for input_pin, input_net in pins.items() if input_pin not in OUTPUT_PINS]
            missing = [input_net for _, input_net in inputs if input_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(kind, {}).get(pin)
            if function is None:
                sys.exit(f"no function for {kind} pin {pin}")
            values = {input_pin: self.memo[input_net] for input_pin, input_net in inputs}
            self.memo[current] = eval(function, {}, values) & MASK
            stack.pop()
        return self.memo[net]

    def compare_points(self):
        points = {}
        for name, (kind, pins) in self.cells.items():
            if REGISTER.match(kind):
                for pin, net in pins.items():
                    if pin not in OUTPUT_PINS and pin != "CLK" and net:
                        points[f"{register_name(name)}/{pin}"] = net
        for point, net in self.box_inputs:
            points[point] = net
        for port in self.outputs:
            points[f"port {port}"] = port
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    options = parser.parse_args()

    functions = read_functions(options.libs)
    before = Netlist(options.before, functions)
    after = Netlist(options.after, functions)
    before_points = before.compare_points()
    after_points = after.compare_points()

    only_before = sorted(set(before_points) - set(after_points))
    only_after = sorted(set(after_points) - set(before_points))
    changed = sorted(point for point in set(before_points) & set(after_points)
                     if before.signature(before_points[point]) != after.signature(after_points[point]))

    changed_registers = sorted({point.rsplit("/", 1)[0] for point in changed if point.endswith("/D")})
    other = [point for point in changed if not point.endswith("/D")]

    groups = Counter(re.sub(r"\[\d+\]", "[*]", name.rsplit(".", 1)[0]) for name in changed_registers)
    lines = [
        f"compare points: {len(before_points)} before, {len(after_points)} after",
        f"only before: {len(only_before)}, only after: {len(only_after)}",
        f"registers whose next state differs: {len(changed_registers)}",
    ]
    lines += [f"  {count:5d} {group}" for group, count in sorted(groups.items())]
    lines.append(f"other compare points that differ: {len(other)}")
    lines += [f"  {point}" for point in other[:40]]
    lines += [f"  only before {point}" for point in only_before[:20]]
    lines += [f"  only after {point}" for point in only_after[:20]]
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(options.changed, "w") as handle:
        handle.write("# registers whose next state differs, written by scripts/eco_diff.py\n")
        handle.write("".join(name + "\n" for name in changed_registers))

    # a change elsewhere than in the registers' next state is not one that the layout script makes
    if only_before or only_after or other:
        print("\n".join(lines))
        sys.exit("the netlists differ beyond the next state of registers")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
