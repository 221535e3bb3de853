#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist
from scan_shift_sim import Tracer, chain_number, BUFFER_CELL, INVERTER_CELL

HOLD_INVERTER = "INVxp33_ASAP7_75t_R"


def reference(name):
    return f"{name} " if name.startswith("\\") else name


def statement_span(text, cell, name):
    match = re.search(re.escape(cell) + r"\s+" + re.escape(reference(name)) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"instance {name} is not in the netlist text")
    return match.start(), text.index(";", match.end()) + 1


def pin_pattern(pin):
    return re.compile(r"\.(" + pin + r")\(\s*((?:\\\S+\s|[^()\s]+)?)\s*\)")


def pin_text(statement, pin):
    match = pin_pattern(pin).search(statement)
    if not match:
        raise SystemExit(f"pin {pin} is not connected in: {statement[:80]}")
    return match.group(2)


def reconnect(text, cell, name, pin, net_text):
    start, end = statement_span(text, cell, name)
    statement = pin_pattern(pin).sub(lambda match: f".{pin}({net_text})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def middle_flop(flat, number):
    tracer = Tracer(flat)
    for bit, direction, net in flat.ports:
        if direction == "input" and chain_number(bit, "scan_in") == number:
            chain = tracer.trace(number, net, bit)
            if chain.problem or not chain.flops:
                raise SystemExit(f"chain {number} {chain.problem or 'is empty'}")
            return flat.instances[chain.flops[len(chain.flops) // 2]], len(chain.flops) // 2
    raise SystemExit(f"no scan_in for chain {number}")


def driving_flop(flat, port):
    nets = [net for bit, direction, net in flat.ports if bit == port and direction == "output"]
    if not nets:
        raise SystemExit(f"no output {port}")
    net = nets[0]
    for _ in range(100):
        drivers = flat.drivers.get(net, [])
        if len(drivers) != 1:
            raise SystemExit(f"{flat.net_name(net)} has {len(drivers)} drivers")
        cell, name, connections = flat.instances[drivers[0][0]]
        if "CLK" in connections:
            return cell, name
        if not (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
            raise SystemExit(f"{port} is driven through {cell}, not a buffer or inverter")
        net = connections["A"]
    raise SystemExit(f"no flop behind {port}")


def main():
    parser = argparse.ArgumentParser(description="netlist copies with one known fault, for the checks' bad cases")
    parser.add_argument("mode", choices=["si", "se", "reset"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=0, help="si, se: the chain whose middle flop is changed")
    parser.add_argument("--output", default="rx_active", help="reset: the output whose flop loses its reset")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        flat = netlist.Flat(netlist.read_verilog([args.netlist]), args.top, netlist.read_lef_pins(args.lef))
    except netlist.NetlistError as error:
        raise SystemExit(str(error))
    text = Path(args.netlist).read_text()

    if args.mode in ("si", "se"):
        (cell, name, _), position = middle_flop(flat, args.chain)
        start, end = statement_span(text, cell, name)
        if args.mode == "si":
            text = reconnect(text, cell, name, "SI", pin_text(text[start:end], "D"))
            print(f"{name} (flop {position + 1} of chain {args.chain}): SI now reads its own D net")
        else:
            text = reconnect(text, cell, name, "SE", "1'b0")
            print(f"{name} (flop {position + 1} of chain {args.chain}): SE tied low")
    else:
        cell, name = driving_flop(flat, args.output)
        start, end = statement_span(text, cell, name)
        output = pin_text(text[start:end], "QN")
        text = reconnect(text, cell, name, "D", "reset_check_hold")

        # the flop now loads its own state, so it keeps its power-up value
        header = re.search(r"module\s+" + re.escape(args.top) + r"\b", text)
        first_wire = re.compile(r"^\s*wire\b", re.M).search(text, header.end()).start()
        text = text[:first_wire] + "  wire reset_check_hold;\n" + text[first_wire:]
        end = text.index("endmodule", first_wire)
        text = (text[:end] + f"  {HOLD_INVERTER} reset_check_hold_inverter (.A({output}), .Y(reset_check_hold));\n"
                + text[end:])
        print(f"{name} (behind {args.output}): D now reloads its own state, which removes its reset")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
