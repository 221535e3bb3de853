#!/usr/bin/env python3
import argparse
import fnmatch
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist
import simulate

CONTROL_PATTERNS = ["*_valid", "*_ready", "*_active", "*_tag", "hreadyout", "hresp"]
RELEASE_DELAY_PS = 50
SAMPLE_DELAY_PS = 1


def pairs(items, what):
    result = {}
    for item in items:
        if "=" not in item:
            raise SystemExit(f"{what} {item} is not NAME=VALUE")
        name, value = item.split("=", 1)
        result[name] = value
    return result


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def write_testbench(top, ports, clocks, resets, inputs, holds, end_ps, sample_clock, outputs, path, trace_path):
    lines = ["`timescale 1ps/1ps", "module reset_x_tb;", ""]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in clocks:
            lines.append(f"  logic {name} = 1'b0;")
        elif name in resets:
            lines.append(f"  logic {name} = 1'b0;")
        else:
            lines.append(f"  logic {vector}{name} = {width}'d{inputs.get(name, 0)};")
    lines += ["  integer trace;", "", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", ""]

    # clocks, staggered
    for offset, (name, period) in enumerate(sorted(clocks.items())):
        high = period // 2
        lines += ["  initial begin", f"    #{7 + 37 * offset};", "    forever begin",
                  f"      {name} = 1'b1;", f"      #{high};", f"      {name} = 1'b0;", f"      #{period - high};",
                  "    end", "  end", ""]
    for name, clock in sorted(resets.items()):
        lines += ["  initial begin", f"    #{holds[name]};", f"    @(posedge {clock});", f"    #{RELEASE_DELAY_PS};",
                  f"    {name} = 1'b1;", "  end", ""]

    fields = " ".join("%b" for _ in outputs)
    arguments = ", ".join(outputs)
    lines += ["  initial begin", f"    trace = $fopen(\"{trace_path}\", \"w\");",
              f"    #{end_ps};", "    $fclose(trace);", "    $display(\"reset-x done\");", "    $finish;",
              "  end", "", f"  always @(negedge {sample_clock}) begin", f"    #{SAMPLE_DELAY_PS};",
              f"    $fwrite(trace, \"%0t {fields}\\n\", $time, {arguments});", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of a synthesized netlist")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, the level's own first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True, help="kit cell models, threshold flavour R")
    parser.add_argument("--flavours", nargs="+", default=["R"])
    parser.add_argument("--model", nargs="*", default=[], help="macro and extra cell models")
    parser.add_argument("--clock", nargs="+", required=True, metavar="PORT=PERIOD_PS")
    parser.add_argument("--reset", nargs="+", required=True, metavar="PORT=CLOCK", help="active-low resets")
    parser.add_argument("--input", nargs="*", default=[], metavar="PORT=VALUE", help="inputs not held at 0")
    parser.add_argument("--control", nargs="*", default=CONTROL_PATTERNS, help="outputs never to be unknown")
    parser.add_argument("--qualify", nargs="*", default=[], metavar="DATA=VALID",
                        help="data outputs that must be known while their valid is high")
    parser.add_argument("--reset-cycles", type=int, default=4, help="cycles of its own clock that a reset is held")
    parser.add_argument("--run-cycles", type=int, default=256, help="edges of the sample clock after release")
    parser.add_argument("--sample-clock", default="clk_core")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.monotonic()
    level = args.top
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    print(f"reset check {level}: netlists {' '.join(args.netlist)}")
    clocks = {name: int(period) for name, period in pairs(args.clock, "clock").items()}
    resets = pairs(args.reset, "reset")
    inputs = {name: int(value, 0) for name, value in pairs(args.input, "input").items()}
    qualifiers = pairs(args.qualify, "qualifier")

    try:
        modules = netlist.read_verilog(args.netlist)
        if level not in modules:
            raise netlist.NetlistError(f"top module {level} is not in the netlist")
        for model in args.model:
            if not Path(model).is_file():
                raise netlist.NetlistError(f"model {model} is missing")
        files = netlist.kit_cell_models(args.cell_models, args.flavours, out_dir / "cells")
    except netlist.NetlistError as error:
        print(f"reset check {level}: FAIL, {error}")
        return 1
    module = modules[level]
    ports = {port: (module.directions[port], len(module.bits(port))) for port in module.ports}
    for name in list(clocks) + list(resets) + list(inputs) + [args.sample_clock]:
        if name not in ports or ports[name][0] != "input":
            print(f"reset check {level}: FAIL, {name} is not an input of {level}")
            return 1
    missing = sorted(set(resets.values()) - set(clocks) | {args.sample_clock} - set(clocks))
    if missing:
        print(f"reset check {level}: FAIL, no period for {', '.join(missing)}")
        return 1
    unused = [name for name, (direction, _) in ports.items() if direction == "input" and
              matches(name, ["*rst*_n", "*resetn", "*reset_n"]) and name not in resets]
    if unused:
        print(f"reset check {level}: FAIL, reset inputs without a clock: {', '.join(unused)}")
        return 1

    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    controls = [name for name in outputs if matches(name, args.control)]
    qualified = {}
    for name in outputs:
        for pattern, valid in qualifiers.items():
            if name not in controls and fnmatch.fnmatchcase(name, pattern):
                if valid not in controls:
                    print(f"reset check {level}: FAIL, qualifier {valid} is not a control output")
                    return 1
                qualified[name] = valid
    unchecked = [name for name in outputs if name not in controls and name not in qualified]

    holds = {name: args.reset_cycles * clocks[clock] for name, clock in resets.items()}
    releases = {name: holds[name] + clocks[clock] + RELEASE_DELAY_PS for name, clock in resets.items()}
    hold_ps = max(holds.values())
    release_ps = max(releases.values())
    end_ps = release_ps + args.run_cycles * clocks[args.sample_clock]
    testbench = out_dir / "reset_x_tb.sv"
    trace_path = out_dir / "outputs.txt"
    trace_path.unlink(missing_ok=True)
    write_testbench(level, ports, clocks, resets, inputs, holds, end_ps, args.sample_clock, outputs, testbench,
                    trace_path)
    log_path = out_dir / "simulation.log"
    files = [testbench] + files + [Path(path).resolve() for path in args.model + args.netlist]
    try:
        code, seconds = simulate.run(args.simulator, files, "reset_x_tb", out_dir, log_path, args.timeout)
    except simulate.SimulationError as error:
        print(f"reset check {level}: FAIL, {error} (log {log_path})")
        return 1

    problems = []
    log = log_path.read_text(errors="replace")
    if code != 0:
        problems.append(f"the simulator exited with {code} (log {log_path})")
    elif "reset-x done" not in log:
        problems.append(f"the simulation did not reach its end (log {log_path})")

    # one sample a falling edge of the sample clock, checked from the end of the longest reset hold
    samples = []
    if trace_path.is_file():
        for line in trace_path.read_text().splitlines():
            words = line.split()
            if len(words) != len(outputs) + 1:
                problems.append(f"unparsed line in {trace_path}: {line[:60]}")
                break
            samples.append((int(words[0]), dict(zip(outputs, words[1:]))))
    checked = [(moment, values) for moment, values in samples if moment >= hold_ps]
    if not checked:
        problems.append("no sample after the reset hold")

    print(f"{'output':<16} {'kind':<16} {'checked':>7} {'unknown':>7}  {'first unknown':>13}  final")
    for name in controls + list(qualified):
        looked = 0
        unknown = 0
        first = None
        for moment, values in checked:
            value = values[name]
            if name in qualified:
                valid = values[qualified[name]]
                width = len(value) // len(valid)
                value = "".join(value[index * width:(index + 1) * width]
                                for index, bit in enumerate(valid) if bit == "1")
                if not value:
                    continue
            looked += 1
            if "x" in value or "z" in value:
                unknown += 1
                first = moment if first is None else first
        kind = "control" if name in controls else f"with {qualified[name]}"
        final = checked[-1][1][name] if checked else "-"
        final = final if len(final) <= 16 else f"{len(final)} bits" + (", some unknown" if "x" in final else "")
        where = "-" if first is None else f"{first} ps"
        print(f"{name:<16} {kind:<16} {looked:>7} {unknown:>7}  {where:>13}  {final}")
        if unknown:
            phase = "before every reset was released" if first < release_ps else "after release"
            problems.append(f"{name} is unknown in {unknown} of {looked} samples, first at {first} ps ({phase})")
    if unchecked:
        print(f"not checked: {', '.join(unchecked)}")

    figures = (f"{len(controls)} control and {len(qualified)} qualified outputs, {len(checked)} samples from "
               f"{hold_ps} ps, resets held {args.reset_cycles} cycles and released by {release_ps} ps, "
               f"simulation {seconds:.0f} s, total {time.monotonic() - started:.0f} s")
    for problem in problems:
        print(f"  {problem}")
    print(f"reset check {level}: {'FAIL' if problems else 'PASS'}, {figures}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
