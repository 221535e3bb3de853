#!/usr/bin/env python3
import argparse
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist
import simulate

SHIFT_PERIOD_PS = 5000
BUFFER_CELL = netlist.BUFFER_CELL
INVERTER_CELL = netlist.INVERTER_CELL
CLOCK_GATE_CELL = netlist.CLOCK_GATE_CELL
SCAN_FLOP_CELL = re.compile(r"^SDFH")
PLAIN_FLOP_CELL = re.compile(r"^DFFHQN")
CAPTURE_MARK = "scan-shift capture:"
CLOCK_MARK = "scan-shift clock:"

# The scan flop gives ~SI with SE high and ~D with SE low, and the model reports any edge that takes D in shift. It
# also reports an unknown clock, because an edge from or to X still moves the model, so a closed or unknown clock gate
# would otherwise shift as well as an open one.
SCAN_FLOP_MODEL = """
`timescale 1ns/10ps
module {cell} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  reg reported = 1'b0;
  reg clock_reported = 1'b0;
  always @(CLK) begin
    if (scan_shift_cells::shifting && $time > 0 && CLK !== 1'b0 && CLK !== 1'b1 && !clock_reported) begin
      $display("{clock_mark} %m saw CLK=%b at %0t", CLK, $time);
      clock_reported = 1'b1;
    end
  end
  always @(posedge CLK) begin
    if (scan_shift_cells::shifting && SE !== 1'b1 && !reported) begin
      $display("{mark} %m took D with SE=%b at %0t", SE, $time);
      reported = 1'b1;
    end
    QN <= SE ? ~SI : ~D;
  end
endmodule
"""

PLAIN_FLOP_MODEL = """
`timescale 1ns/10ps
module {cell} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  reg reported = 1'b0;
  always @(posedge CLK) begin
    if (scan_shift_cells::shifting && !reported) begin
      $display("{mark} %m took D, it has no scan input, at %0t", $time);
      reported = 1'b1;
    end
    QN <= ~D;
  end
endmodule
"""


class Chain:
    def __init__(self, number, scan_in):
        self.number = number
        self.scan_in = scan_in
        self.flops = []
        self.inverters = 0
        self.scan_out = None
        self.problem = None
        self.clocks = set()

    @property
    def parity(self):
        return (len(self.flops) + self.inverters) % 2


def chain_number(bit, name):
    match = re.fullmatch(re.escape(name) + r"(?:\[(\d+)\])?", bit)
    if not match:
        return None
    return int(match.group(1) or 0)


class Tracer:
    def __init__(self, flat):
        self.flat = flat
        self.clock_roots = {}

    def cell(self, index):
        return self.flat.instances[index][0]

    def output_net(self, index, pins=("Y",)):
        return self.flat.output_net(index, pins)

    def next_stops(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.flat.output_ports.get(net, []):
                if chain_number(bit, "scan_out") is not None:
                    stops.append(("port", bit, inverted))
            for index, pin in self.flat.loads.get(net, []):
                cell = self.cell(index)
                if SCAN_FLOP_CELL.match(cell) and pin == "SI":
                    stops.append(("flop", index, inverted))
                elif BUFFER_CELL.match(cell) and self.output_net(index) is not None:
                    pending.append((self.output_net(index), inverted))
                elif INVERTER_CELL.match(cell) and self.output_net(index) is not None:
                    pending.append((self.output_net(index), 1 - inverted))
        return stops

    def source(self, net):
        """The port and the inversion behind a net, through buffers, inverters and clock gates."""
        port, inverted, _ = self.flat.trace_back(net)
        return port, inverted

    def clock_root(self, net):
        if net not in self.clock_roots:
            self.clock_roots[net] = self.source(net)[0]
        return self.clock_roots[net]

    def trace(self, number, scan_in_net, scan_in_bit):
        chain = Chain(number, scan_in_bit)
        on_chain = set()
        net = scan_in_net
        while True:
            stops = self.next_stops(net)
            last = self.flat.instances[chain.flops[-1]][1] if chain.flops else scan_in_bit
            if not stops:
                chain.problem = f"stops after {len(chain.flops)} flops: {last} reaches no SI pin and no scan_out"
                return chain
            if len(stops) > 1:
                names = [stop[1] if stop[0] == "port" else self.flat.instances[stop[1]][1] for stop in stops[:4]]
                chain.problem = f"forks after {len(chain.flops)} flops at {last}: {', '.join(names)}"
                return chain
            kind, target, inverted = stops[0]
            chain.inverters += inverted
            if kind == "port":
                chain.scan_out = target
                if chain_number(target, "scan_out") != number:
                    chain.problem = f"ends at {target}"
                return chain
            if target in on_chain:
                chain.problem = f"loops back to {self.flat.instances[target][1]}"
                return chain
            on_chain.add(target)
            chain.flops.append(target)
            connections = self.flat.instances[target][2]
            if "CLK" in connections:
                chain.clocks.add(self.clock_root(connections["CLK"]))
            net = connections.get("QN")
            if net is None:
                chain.problem = f"{self.flat.instances[target][1]} has no QN net"
                return chain


def count(items, noun):
    return f"{len(items)} {noun}{'' if len(items) == 1 else 's'}"


def pattern_bits(number, length):
    generator = random.Random(1000 + number)
    return [generator.randint(0, 1) for _ in range(length)]


def write_models(flat, kit_models, flavours, gate_model_files, out_dir):
    used = sorted({cell for cell, _, _ in flat.instances})
    gates = [cell for cell in used if CLOCK_GATE_CELL.match(cell)]
    sequential = [cell for cell in used if "CLK" in flat.cell_pins[cell] and not CLOCK_GATE_CELL.match(cell)]
    unknown = [cell for cell in sequential if not SCAN_FLOP_CELL.match(cell) and not PLAIN_FLOP_CELL.match(cell)]
    if unknown:
        raise netlist.NetlistError(f"no shift model for {', '.join(unknown)}")

    own = out_dir / "scan_shift_cells.sv"
    text = ["package scan_shift_cells;\n  bit shifting;\nendpackage\n"]
    replaced = set()
    for cell in sequential:
        template = SCAN_FLOP_MODEL if SCAN_FLOP_CELL.match(cell) else PLAIN_FLOP_MODEL
        text.append(template.format(cell=cell, mark=CAPTURE_MARK, clock_mark=CLOCK_MARK))
        replaced.add(re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell))
    own.write_text("".join(text))

    # the kit's gate models are left out, so that each gate runs on the project's own model
    gate_files, gate_cells = netlist.gate_models(gate_model_files, gates, out_dir / "gates")
    return [own] + gate_files + netlist.kit_cell_models(kit_models, flavours, out_dir / "cells",
                                                        drop=replaced | gate_cells)


def write_testbench(flat, top, clock_ports, cycles, patterns, path, trace_path):
    chain_count = max(patterns) + 1
    width = len(next(iter(patterns.values())))
    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;", "",
             f"  localparam int CYCLES = {cycles};", f"  localparam int PATTERN_BITS = {width};", "",
             "  logic scan_clk = 1'b0;", f"  logic [{chain_count - 1}:0] scan_in = '0;",
             f"  wire [{chain_count - 1}:0] scan_out;", f"  logic [PATTERN_BITS-1:0] pattern [{chain_count}];",
             "  integer trace;", ""]

    connections = []
    port_widths = {}
    for bit, direction, _ in flat.ports:
        name = bit.split("[")[0]
        port_widths.setdefault(name, [direction, 0])[1] += 1
    for name, (direction, width_bits) in port_widths.items():
        if name == "scan_in":
            connections.append(f".{name}(scan_in)")
        elif name == "scan_out":
            connections.append(f".{name}(scan_out)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name in clock_ports:
            connections.append(f".{name}(scan_clk)")
        elif direction == "input":
            connections.append(f".{name}({width_bits}'bx)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", "", f"  always #{SHIFT_PERIOD_PS // 2} scan_clk = ~scan_clk;", "", "  initial begin"]
    for number, bits in sorted(patterns.items()):
        value = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"    pattern[{number}] = {width}'b{value};")
    lines += [f"    trace = $fopen(\"{trace_path}\", \"w\");",
              "    scan_shift_cells::shifting = 1'b1;",
              "    #1000;",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      $fwrite(trace, \"%b\\n\", scan_out);"]
    for number in sorted(patterns):
        lines.append(f"      scan_in[{number}] = cycle < PATTERN_BITS ? pattern[{number}][cycle] : 1'b0;")
    lines += [f"      #{SHIFT_PERIOD_PS};", "    end", "    $fclose(trace);",
              "    $display(\"scan-shift done: %0d cycles\", CYCLES);", "    $finish;", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def judge(trace_path, chains, patterns):
    if not trace_path.is_file():
        return {number: "no trace was written" for number in patterns}, {}
    rows = [line.strip() for line in trace_path.read_text().splitlines()]
    chain_count = max(patterns) + 1
    results = {}
    lengths = {}
    for number, bits in patterns.items():
        samples = [row[chain_count - 1 - number] if len(row) == chain_count else "?" for row in rows]
        first = next((cycle for cycle, value in enumerate(samples) if value in "01"), None)
        if first is None:
            results[number] = "scan_out never leaves X"
            continue
        parity = int(samples[first]) ^ bits[0]
        expected = [str(bit ^ parity) for bit in bits]
        seen = samples[first:first + len(bits)]
        wrong = [index for index, (value, want) in enumerate(zip(seen, expected)) if value != want]
        if len(seen) < len(bits):
            results[number] = f"only {len(seen)} of {len(bits)} bits came out"
        elif wrong:
            results[number] = f"{len(wrong)} of {len(bits)} bits wrong, first at bit {wrong[0]}"
        else:
            results[number] = None
        lengths[number] = (first, parity)
    return results, lengths


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a stitched netlist")
    parser.add_argument("--netlist", nargs="+", required=True, help="stitched netlists, the level's own first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--cell-models", nargs="+", required=True, help="kit cell models, threshold flavour R")
    parser.add_argument("--flavours", nargs="+", default=["R"])
    parser.add_argument("--model", nargs="*", default=[], help="macro models")
    parser.add_argument("--gate-model", nargs="*", default=[], help="clock gate cell models, threshold flavour R")
    parser.add_argument("--chain-clock", nargs="*", default=[], metavar="CHAIN CLOCK",
                        help="pairs of a chain number and the clock port of its flops")
    parser.add_argument("--pattern-bits", type=int, default=256)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.monotonic()
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    level = args.top
    print(f"scan shift {level}: netlists {' '.join(args.netlist)}")
    problems = []

    try:
        modules = netlist.read_verilog(args.netlist)
        flat = netlist.Flat(modules, args.top, netlist.read_lef_pins(args.lef))
        for model in args.model:
            if not Path(model).is_file():
                raise netlist.NetlistError(f"model {model} is missing")
    except netlist.NetlistError as error:
        print(f"scan shift {level}: FAIL, {error}")
        return 1

    # chains, traced from each scan input
    tracer = Tracer(flat)
    chains = {}
    for bit, direction, net in flat.ports:
        number = chain_number(bit, "scan_in")
        if direction == "input" and number is not None:
            chains[number] = tracer.trace(number, net, bit)
    if not chains:
        print(f"scan shift {level}: FAIL, no scan_in port")
        return 1

    scan_flops = [index for index, (cell, _, _) in enumerate(flat.instances) if SCAN_FLOP_CELL.match(cell)]
    plain_flops = [flat.instances[index][1] for index, (cell, _, _) in enumerate(flat.instances)
                   if PLAIN_FLOP_CELL.match(cell)]
    chained = set()
    for chain in chains.values():
        chained.update(chain.flops)
        if chain.problem:
            problems.append(f"chain {chain.number} {chain.problem}")
    off_chain = [flat.instances[index][1] for index in scan_flops if index not in chained]
    if off_chain:
        problems.append(f"{count(off_chain, 'scan flop')} on no chain, first {off_chain[0]}")
    if plain_flops:
        problems.append(f"{count(plain_flops, 'flop')} without a scan input, first {plain_flops[0]}")

    # every register clock gate opens on scan_en; a gate without registers (an SRAM's) keeps its own test enable
    gated, gates = flat.gated_registers()
    register_gates = {gate: behind for gate, behind in gates.items() if behind}
    gates_off = []
    for gate, behind in sorted(register_gates.items()):
        connections = flat.instances[gate][2]
        source, inverted = tracer.source(connections["SE"]) if "SE" in connections else (None, 0)
        if source != "scan_en" or inverted:
            gates_off.append(f"{flat.instances[gate][1]} ({count(behind, 'flop')} behind it)")
    if gates_off:
        problems.append(f"{count(gates_off, 'clock gate')} with SE off scan_en, first {gates_off[0]}")

    # scan enable and clocks at every flop
    disabled = []
    for index in scan_flops:
        connections = flat.instances[index][2]
        source, inverted = tracer.source(connections["SE"]) if "SE" in connections else (None, 0)
        if source != "scan_en" or inverted:
            disabled.append(flat.instances[index][1])
    if disabled:
        problems.append(f"{count(disabled, 'scan flop')} with SE off scan_en, first {disabled[0]}")
    if len(args.chain_clock) % 2:
        print(f"scan shift {level}: FAIL, --chain-clock takes pairs of a chain and a clock")
        return 1
    expected_clocks = dict(zip(args.chain_clock[::2], args.chain_clock[1::2]))
    for chain in chains.values():
        if None in chain.clocks:
            problems.append(f"chain {chain.number} has flops whose clock reaches no port")
        elif len(chain.clocks) > 1:
            problems.append(f"chain {chain.number} mixes clocks: {', '.join(sorted(chain.clocks))}")
        want = expected_clocks.get(str(chain.number))
        if want and chain.clocks and chain.clocks != {want}:
            problems.append(f"chain {chain.number} is clocked from {', '.join(sorted(map(str, chain.clocks)))}, "
                            f"not {want}")
    clock_ports = set()
    for cell, _, connections in flat.instances:
        for pin in ("CLK", "rclk", "wclk"):
            root = tracer.clock_root(connections[pin]) if pin in connections else None
            if root is not None:
                clock_ports.add(root.split("[")[0])

    # shift a pattern through every chain at once
    try:
        files = write_models(flat, args.cell_models, args.flavours, args.gate_model, out_dir) + \
            [Path(model).resolve() for model in args.model] + [Path(path).resolve() for path in args.netlist]
    except netlist.NetlistError as error:
        print(f"scan shift {level}: FAIL, {error}")
        return 1
    if any(chain.problem for chain in chains.values()):
        longest = len(scan_flops)
    else:
        longest = max(len(chain.flops) for chain in chains.values())
    cycles = longest + args.pattern_bits + 8
    patterns = {number: pattern_bits(number, args.pattern_bits) for number in chains}
    testbench = out_dir / "scan_shift_tb.sv"
    trace_path = out_dir / "scan_out.txt"
    trace_path.unlink(missing_ok=True)
    write_testbench(flat, args.top, clock_ports, cycles, patterns, testbench, trace_path)
    print(f"shift clock on {', '.join(sorted(clock_ports))}, scan_en high, other inputs unknown")
    print(f"clock gates: {len(gates)}, {len(register_gates)} of them with registers behind them, "
          f"{len(gates) - len(register_gates)} without")
    log_path = out_dir / "simulation.log"
    try:
        code, seconds = simulate.run(args.simulator, [testbench] + files, "scan_shift_tb", out_dir, log_path,
                                     args.timeout)
    except simulate.SimulationError as error:
        print(f"scan shift {level}: FAIL, {error} (log {log_path})")
        return 1
    log = log_path.read_text(errors="replace")
    captures = [line for line in log.splitlines() if line.startswith(CAPTURE_MARK)]
    unknown_clocks = [line for line in log.splitlines() if line.startswith(CLOCK_MARK)]
    gated_names = {"scan_shift_tb.dut." + ".".join(part.lstrip("\\") for part in flat.paths[index]): index
                   for index in gated}
    unclocked = {gated_names.get(line[len(CLOCK_MARK):].split()[0]) for line in unknown_clocks} - {None}
    if code != 0:
        problems.append(f"the simulator exited with {code} (log {log_path})")
    elif "scan-shift done:" not in log:
        problems.append(f"the simulation did not reach its end (log {log_path})")
    if captures:
        problems.append(f"{count(captures, 'flop')} took D while scan_en was high, first: "
                        f"{captures[0][len(CAPTURE_MARK):].strip()}")
    if unknown_clocks:
        problems.append(f"{count(unknown_clocks, 'flop')} saw an unknown clock, first: "
                        f"{unknown_clocks[0][len(CLOCK_MARK):].strip()}")

    results, measured = judge(trace_path, chains, patterns)
    print(f"{'chain':>5}  {'clock':<12} {'traced':>7} {'gated':>7} {'shifted':>7}  {'parity':<14} pattern")
    gated_shifted = 0
    for number in sorted(chains):
        chain = chains[number]
        clock = ",".join(sorted(str(root) for root in chain.clocks)) or "-"
        traced = "-" if chain.problem else str(len(chain.flops))
        shifted, parity = measured.get(number, (None, None))
        parity_text = "-" if parity is None else ("inverting" if parity else "non-inverting")
        outcome = results.get(number)
        behind_gates = sum(1 for index in chain.flops if index in gated)
        print(f"{number:>5}  {clock:<12} {traced:>7} {behind_gates:>7} {shifted if shifted is not None else '-':>7}  "
              f"{parity_text:<14} {'intact' if outcome is None else outcome}")
        if outcome is None and not chain.problem and shifted == len(chain.flops):
            gated_shifted += sum(1 for index in chain.flops if index in gated and index not in unclocked)
        if outcome is not None:
            problems.append(f"chain {number}: {outcome}")
        elif not chain.problem:
            if shifted != len(chain.flops):
                problems.append(f"chain {number} shifted through {shifted} flops, traced {len(chain.flops)}")
            if parity != chain.parity:
                problems.append(f"chain {number} came out {parity_text}, the trace gives the other parity")

    total = sum(len(chain.flops) for chain in chains.values())
    gated_flops = [index for index in scan_flops if index in gated]
    if gated_shifted != len(gated_flops):
        problems.append(f"{gated_shifted} of {len(gated_flops)} flops behind clock gates shifted")
    figures = (f"{len(chains)} chains, {total} of {len(scan_flops)} scan flops, "
               f"{gated_shifted} of {len(gated_flops)} flops behind {len(register_gates)} clock gates shifted, "
               f"{count(unknown_clocks, 'unknown clock')}, {args.pattern_bits}-bit pattern, "
               f"{cycles} shift cycles at {SHIFT_PERIOD_PS} ps, {count(captures, 'capture')} of D, "
               f"simulation {seconds:.0f} s, total {time.monotonic() - started:.0f} s")
    for problem in problems:
        print(f"  {problem}")
    print(f"scan shift {level}: {'FAIL' if problems else 'PASS'}, {figures}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
