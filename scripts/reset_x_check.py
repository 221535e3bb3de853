#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist
import simulate

CONTROL_PATTERNS = ["*_valid", "*_ready", "*_active", "*_tag", "hreadyout", "hresp"]
RELEASE_DELAY_PS = 50
SAMPLE_DELAY_PS = 1
SAMPLE_CHUNK = 64
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
LAST_INDEX = re.compile(r"^(.*)\[(\d+)\]$")
SAMPLE_CYCLES = (0, 4, 8)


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


def write_testbench(top, ports, clocks, resets, inputs, holds, end_ps, sample_clock, outputs, path, trace_path,
                    registers, register_path, declarations=()):
    lines = ["`timescale 1ps/1ps", "module reset_x_tb;", ""] + list(declarations)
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
    lines += ["  integer trace;", "  integer register_trace;", "", f"  {top} dut ("]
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

    # registers behind clock gates, each domain sampled from the end of its reset hold
    lines += ["  initial register_trace = $fopen(\"" + str(register_path) + "\", \"w\");", ""]
    for domain, moments, references in registers:
        lines += ["  initial begin"]
        for previous, moment in zip((0,) + moments, moments):
            lines.append(f"    #{moment - previous};")
            for start in range(0, len(references), SAMPLE_CHUNK):
                chunk = ", ".join(references[start:start + SAMPLE_CHUNK])
                lines.append(f"    $fwrite(register_trace, \"{domain} {moment} %b\\n\", {{{chunk}}});")
        lines += ["  end", ""]

    fields = " ".join("%b" for _ in outputs)
    arguments = ", ".join(outputs)
    lines += ["  initial begin", f"    trace = $fopen(\"{trace_path}\", \"w\");",
              f"    #{end_ps};", "    $fclose(trace);", "    $fclose(register_trace);",
              "    $display(\"reset-x done\");", "    $finish;",
              "  end", "", f"  always @(negedge {sample_clock}) begin", f"    #{SAMPLE_DELAY_PS};",
              f"    $fwrite(trace, \"%0t {fields}\\n\", $time, {arguments});", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def rtl_name(flat, index):
    """The RTL register of a synthesized one: the same path with the register kind taken off its name."""
    parts = [part.lstrip("\\") for part in flat.paths[index]]
    parts[-1] = REGISTER_SUFFIX.sub("", parts[-1])
    return ".".join(parts)


def read_registers(path, domains, moments):
    """Sampled register outputs by instance index and moment, in the order of the testbench's concatenations."""
    if not path.is_file():
        raise netlist.NetlistError(f"no register samples in {path}")
    bits = {(clock, moment): "" for clock in domains for moment in moments[clock]}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 3 or not words[1].isdigit() or (words[0], int(words[1])) not in bits:
            raise netlist.NetlistError(f"unparsed line in {path}: {line[:60]}")
        bits[(words[0], int(words[1]))] += words[2]
    values = {}
    for (clock, moment), sampled in bits.items():
        members = domains[clock]
        if len(sampled) != len(members):
            raise netlist.NetlistError(f"{len(sampled)} samples of {clock} at {moment} ps for {len(members)} "
                                       f"registers in {path}")
        for (index, _, _), value in zip(members, sampled):
            values[(index, moment)] = value
    return values


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of a synthesized netlist")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, the level's own first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True, help="kit cell models, threshold flavour R")
    parser.add_argument("--flavours", nargs="+", default=["R"])
    parser.add_argument("--model", nargs="*", default=[], help="macro and extra cell models")
    parser.add_argument("--gate-model", nargs="*", default=[], help="clock gate cell models, threshold flavour R")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL of the level, the reference for gated registers")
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
        flat = netlist.Flat(modules, level, netlist.read_lef_pins(args.lef))
        gate_cells = sorted({cell for cell, _, _ in flat.instances if netlist.CLOCK_GATE_CELL.match(cell)})
        gate_files, replaced = netlist.gate_models(args.gate_model, gate_cells, out_dir / "gates")
        files = netlist.kit_cell_models(args.cell_models, args.flavours, out_dir / "cells", drop=replaced)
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

    # Registers behind clock gates by the clock port behind the gate, sampled as that clock's reset hold ends and a few
    # cycles on, because the resets reach some registers through pipes longer than the hold.
    gated, gates = flat.gated_registers()
    domain_holds = {}
    for name, clock in resets.items():
        domain_holds[clock] = min(holds[name], domain_holds.get(clock, holds[name]))
    domains = {}
    for index in sorted(gated):
        cell, name, connections = flat.instances[index]
        clock = flat.trace_back(connections["CLK"])[0]
        outputs_of_cell = [pin for pin, direction in flat.cell_pins[cell].items() if direction == "output"]
        if clock not in domain_holds or len(outputs_of_cell) != 1:
            reason = "one output" if len(outputs_of_cell) != 1 else "a clock with a reset"
            print(f"reset check {level}: FAIL, {name} behind {flat.instances[gated[index][0]][1]} has no {reason}")
            return 1
        member = (index, flat.reference(index, outputs_of_cell[0]), rtl_name(flat, index))
        domains.setdefault(clock, []).append(member)
    # Synthesis numbers the bits of a packed array of several dimensions as one vector, so the RTL register is read
    # through a flat copy of the word that the name's last index selects from.
    words = {}
    rtl_bits = {}
    for clock, members in domains.items():
        for index, _, name in members:
            match = LAST_INDEX.match(name)
            if not match:
                rtl_bits[index] = f"dut.{name}"
                continue
            word = words.setdefault(match.group(1), f"rtl_word_{len(words)}")
            rtl_bits[index] = f"{word}[{match.group(2)}]"
    declarations = [f"  wire [$bits(dut.{name})-1:0] {word} = dut.{name};" for name, word in words.items()]
    moments = {clock: tuple(domain_holds[clock] + cycles * clocks[clock] for cycles in SAMPLE_CYCLES)
               for clock in domains}
    sampled = {"gated": [(clock, moments[clock], [f"dut.{reference}" for _, reference, _ in members])
                         for clock, members in sorted(domains.items())],
               "reference": [(clock, moments[clock], [rtl_bits[index] for index, _, _ in members])
                             for clock, members in sorted(domains.items())]}
    reference_end = max([hold_ps] + [moment for times in moments.values() for moment in times]) + 1
    print(f"clock gates: {len(gates)}, {len(gated)} registers behind them, each domain sampled at the end of its "
          f"reset hold and {' and '.join(map(str, SAMPLE_CYCLES[1:]))} cycles on "
          f"({', '.join(f'{clock} from {domain_holds[clock]} ps' for clock in sorted(domains)) or 'none'})")

    netlists = [Path(path).resolve() for path in args.model + args.netlist]
    runs = {}
    for run in ("reference", "gated"):
        run_dir = out_dir / run if run == "reference" else out_dir
        run_dir.mkdir(parents=True, exist_ok=True)
        testbench = run_dir / "reset_x_tb.sv"
        trace_path = run_dir / "outputs.txt"
        register_path = run_dir / "gated_registers.txt"
        trace_path.unlink(missing_ok=True)
        register_path.unlink(missing_ok=True)
        if run == "reference":
            run_files = [testbench] + gate_files + [Path(path).resolve() for path in args.model + args.rtl]
            write_testbench(level, ports, clocks, resets, inputs, holds, reference_end, args.sample_clock, outputs,
                            testbench, trace_path, sampled[run], register_path, declarations + [""])
        else:
            run_files = [testbench] + gate_files + files + netlists
            write_testbench(level, ports, clocks, resets, inputs, holds, end_ps, args.sample_clock, outputs,
                            testbench, trace_path, sampled[run], register_path)
        log_path = run_dir / "simulation.log"
        try:
            code, seconds = simulate.run(args.simulator, run_files, "reset_x_tb", run_dir, log_path, args.timeout)
        except simulate.SimulationError as error:
            print(f"reset check {level}: FAIL, {run} run: {error} (log {log_path})")
            return 1
        log = log_path.read_text(errors="replace")
        if code != 0:
            print(f"reset check {level}: FAIL, the simulator exited with {code} in the {run} run (log {log_path})")
            return 1
        if "reset-x done" not in log:
            print(f"reset check {level}: FAIL, the {run} run did not reach its end (log {log_path})")
            return 1
        try:
            runs[run] = (read_registers(register_path, domains, moments), seconds)
        except netlist.NetlistError as error:
            print(f"reset check {level}: FAIL, {run} run: {error}")
            return 1
    trace_path = out_dir / "outputs.txt"
    seconds = runs["gated"][1]
    problems = []

    # every gated register that the RTL brings to a known value must have it in the netlist, whose output is the
    # register's complement
    reference, gated_values = runs["reference"][0], runs["gated"][0]
    complement = {"0": "1", "1": "0"}
    known = [key for key in sorted(reference) if reference[key] in complement]
    wrong = [key for key in known if gated_values.get(key) != complement[reference[key]]]
    with_reset = sorted({index for index, _ in known})
    missed = sorted({index for index, _ in wrong})
    gates_with_reset = {gated[index][0] for index in with_reset}
    gates_missed = {gated[index][0] for index in missed}
    hold_moments = {moments[clock][0] for clock in moments}
    at_hold = [key for key in known if key[1] in hold_moments]
    at_hold_wrong = [key for key in wrong if key[1] in hold_moments]
    print(f"registers behind gates: {len(gated)}, {len(at_hold)} with their reset value in the RTL as the hold ends, "
          f"{len(at_hold) - len(at_hold_wrong)} of them reached it; {len(with_reset)} behind {len(gates_with_reset)} "
          f"gates known in the RTL at some sample, {len(with_reset) - len(missed)} of them matched")
    if gated and not at_hold:
        problems.append("no register behind a clock gate has a reset value in the RTL")
    if missed:
        first, moment = min(wrong, key=lambda key: (key[1], key[0]))
        behind = f"{len(gates_missed)} clock gate{'' if len(gates_missed) == 1 else 's'}"
        problems.append(f"{len(missed)} registers behind {behind} missed their RTL value, "
                        f"first {flat.instances[first][1]} behind {flat.instances[gated[first][0]][1]} at {moment} ps "
                        f"(output {gated_values.get((first, moment), '-')}, RTL register {reference[(first, moment)]})")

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

    figures = (f"{len(with_reset) - len(missed)} of {len(with_reset)} gated registers as in the RTL, "
               f"{len(controls)} control and {len(qualified)} qualified outputs, {len(checked)} samples from "
               f"{hold_ps} ps, resets held {args.reset_cycles} cycles and released by {release_ps} ps, "
               f"simulation {seconds:.0f} s, total {time.monotonic() - started:.0f} s")
    for problem in problems:
        print(f"  {problem}")
    print(f"reset check {level}: {'FAIL' if problems else 'PASS'}, {figures}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
