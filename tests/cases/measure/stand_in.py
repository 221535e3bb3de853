#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

PARTITION = "bmrx_port"
FLOP = "DFFHQNx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
# the timer reads no SPEF without a net, so the clock pin gets a lumped load
SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "{top}"
*DATE ""
*VENDOR ""
*PROGRAM "stand_in.py"
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk_core I

*D_NET clk_core 0.001
*CONN
*P clk_core I
*CAP
1 clk_core 0.001
*END
"""


def partition_ports(netlist):
    """Direction and width of each port of the partition, from its netlist's declarations."""
    ports = {}
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {PARTITION} "):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", line)
            if match:
                ports[match.group(3)] = (match.group(1), int(match.group(2) or 0) + 1)
            elif ports and not line.strip().startswith(("input", "output")):
                break
    if "clk_core" not in ports or "ptm_gray" not in ports:
        raise SystemExit(f"{netlist}: no {PARTITION} port list")
    return ports


def declare(direction, name, width):
    return f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};"


def chain(lines, name, source, length):
    """A chain of buffers from source; returns the net at its end."""
    net = source
    for index in range(length):
        output = f"{name}_{index}"
        lines.append(f"  wire {output};")
        lines.append(f"  {BUFFER} {name}_buffer_{index} (.A({net}), .Y({output}));")
        net = output
    return net


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the partition's netlist")
parser.add_argument("--partitions", type=int, default=8)
parser.add_argument("--slow-clock", default="", metavar="PORT:BUFFERS", help="buffers on one partition's clk_core")
parser.add_argument("--slow-gray", default="", metavar="PORT:BIT:BUFFERS", help="buffers on one Gray bit")
parser.add_argument("--out", required=True)
options = parser.parse_args()

ports = partition_ports(options.netlist)
slow_clock = tuple(int(word) for word in options.slow_clock.split(":")) if options.slow_clock else (-1, 0)
slow_gray = tuple(int(word) for word in options.slow_gray.split(":")) if options.slow_gray else (-1, -1, 0)
top = "measure_stand_in"

header = ["clk_core"]
body = [declare("input", "clk_core", 1)]
for port in range(options.partitions):
    for name, (direction, width) in ports.items():
        if name == "clk_core":
            continue
        source = "ptm_count" if name == "ptm_gray" else name
        header.append(f"{source}{port}")
        body.append(declare(direction, f"{source}{port}", width))

lines = []
for port in range(options.partitions):
    clock = "clk_core"
    if port == slow_clock[0]:
        clock = chain(lines, f"slow_clock{port}", clock, slow_clock[1])

    # gray registers named as in the top, so that the bus is found by the same path
    lines.append(f"  wire [31:0] gray{port};")
    for bit in range(32):
        output = f"gray_q{port}_{bit}"
        lines.append(f"  wire {output};")
        lines.append(f"  {FLOP} \\u_pon_time.g_port[{port}].gray_q[{bit}]$_SDFF_PP0_  "
                     f"(.CLK(clk_core), .D(ptm_count{port}[{bit}]), .QN({output}));")
        if (port, bit) == slow_gray[:2]:
            output = chain(lines, f"slow_gray{port}_{bit}", output, slow_gray[2])
        lines.append(f"  assign gray{port}[{bit}] = {output};")

    connections = []
    for name in ports:
        if name == "clk_core":
            connections.append(f".clk_core({clock})")
        elif name == "ptm_gray":
            connections.append(f".ptm_gray(gray{port})")
        else:
            connections.append(f".{name}({name}{port})")
    lines.append(f"  {PARTITION} u_port{port} ({', '.join(connections)});")

out = Path(options.out)
out.mkdir(parents=True, exist_ok=True)
with open(out / "stand_in.v", "w") as handle:
    handle.write(f"module {top} ({', '.join(header)});\n")
    handle.write("\n".join(body + lines) + "\nendmodule\n")
with open(out / "stand_in.spef", "w") as handle:
    handle.write(SPEF.format(top=top))
print(f"wrote {out / 'stand_in.v'} and {out / 'stand_in.spef'}")
