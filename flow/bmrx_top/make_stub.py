#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

SOUTH_PORTS = ("rx_data", "rx_clk", "rx_rst_n")
CLOCKS = ("rx_clk", "clk_core")

# pins on M5 at the north and south edges, supply straps on M6
PIN_LAYER = "M5"
PIN_WIDTH = 0.024
PIN_DEPTH = 0.240
PIN_TRACK = 0.048
PIN_TRACK_OFFSET = 0.012
STRAP_LAYER = "M6"
STRAP_WIDTH = 0.288
STRAP_PITCH = 4.32
STRAP_OFFSET = 1.504
STRAP_SPACING = 0.096

# stand-in timing against clk_core and rx_clk, in ps
SETUP_PS = 60.0
HOLD_PS = 10.0
CLOCK_TO_OUTPUT_PS = 120.0
PIN_CAP_FF = 0.6
CORNERS = {"SS": (0.63, 100), "FF": (0.77, 25)}


def package_values(path):
    values = {}
    for match in re.finditer(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)\s*;", path.read_text()):
        values[match.group(1)] = int(match.group(2))
    return values


def port_list(path, values):
    text = re.sub(r"//.*", "", path.read_text())
    header = text[text.index("(", text.index("module")) + 1:text.index(");")]
    ports = []
    pattern = re.compile(r"(input|output)\s+logic\s*(\[([^\]]+):([^\]]+)\])?\s*(\w+)")
    for match in pattern.finditer(header):
        direction, _, msb, lsb, name = match.groups()
        width = 1
        if msb is not None:
            width = eval(msb, {}, dict(values)) - eval(lsb, {}, dict(values)) + 1
        ports.append((name, direction, width, msb is not None))
    return ports


def bits(port):
    name, _, width, is_bus = port
    if not is_bus:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def snap(value, grid=0.001):
    return round(round(value / grid) * grid, 3)


def edge_positions(count, width):
    tracks = int(width / PIN_TRACK) - 4
    step = max(1, tracks // (count + 1))
    if step * (count + 1) > tracks:
        raise SystemExit(f"{count} pins do not fit on an edge of {width} um")
    margin = (tracks - step * (count - 1)) // 2
    return [snap(PIN_TRACK_OFFSET + (margin + step * index) * PIN_TRACK) for index in range(count)]


def write_lef(path, ports, width, height):
    south = [p for p in ports if p[0] in SOUTH_PORTS]
    north = [p for p in ports if p[0] not in SOUTH_PORTS]

    # south edge in lane order, with the clock and reset at the centre
    data = [bit for p in south if p[0] == "rx_data" for bit in bits(p)]
    middle = len(data) // 2
    south_bits = data[:middle] + ["rx_clk", "rx_rst_n"] + data[middle:]
    north_bits = [bit for p in north for bit in bits(p)]
    directions = {bit: p[1] for p in ports for bit in bits(p)}

    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO bmrx_port",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
    ]
    for edge_bits, y_low in ((south_bits, 0.0), (north_bits, height - PIN_DEPTH)):
        for bit, x in zip(edge_bits, edge_positions(len(edge_bits), width)):
            use = "CLOCK" if bit in CLOCKS else "SIGNAL"
            lines += [
                f"  PIN {bit}",
                f"    DIRECTION {directions[bit].upper()} ;",
                f"    USE {use} ;",
                "    PORT",
                f"      LAYER {PIN_LAYER} ;",
                f"        RECT {x - PIN_WIDTH / 2:.3f} {y_low:.3f} {x + PIN_WIDTH / 2:.3f} {y_low + PIN_DEPTH:.3f} ;",
                "    END",
                f"  END {bit}",
            ]

    # supply straps alternate VDD and VSS from the south edge
    straps = {"VDD": [], "VSS": []}
    y = STRAP_OFFSET
    while y + STRAP_WIDTH * 2 + STRAP_SPACING < height - 1.0:
        straps["VDD"].append(y)
        straps["VSS"].append(y + STRAP_WIDTH + STRAP_SPACING)
        y += STRAP_PITCH
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {STRAP_LAYER} ;"]
        for y_low in straps[net]:
            lines.append(f"        RECT 0.000 {y_low:.3f} {width:.3f} {y_low + STRAP_WIDTH:.3f} ;")
        lines += ["    END", f"  END {net}"]

    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M6"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += [f"    LAYER {PIN_LAYER} ;", f"      RECT 0.000 {PIN_DEPTH * 2:.3f} {width:.3f} {height - PIN_DEPTH * 2:.3f} ;"]
    lines += ["  END", "END bmrx_port", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_liberty(path, ports, width, height, corner):
    voltage, temperature = CORNERS[corner]
    lines = [
        f"library (bmrx_port_{corner}) {{",
        "  delay_model : table_lookup ;",
        "  nom_process : 1 ;",
        f"  nom_voltage : {voltage} ;",
        f"  nom_temperature : {temperature} ;",
        f"  voltage_map (VDD, {voltage}) ;",
        "  voltage_map (VSS, 0) ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  leakage_power_unit : "1pW" ;',
        "  capacitive_load_unit (1, ff) ;",
        '  pulling_resistance_unit : "1kohm" ;',
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
    ]
    for width_bits in sorted({p[2] for p in ports if p[3]}):
        lines += [
            f"  type (bus_{width_bits}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {width_bits} ;",
            f"    bit_from : {width_bits - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    lines += ["  cell (bmrx_port) {", f"    area : {width * height:.3f} ;", "    is_macro_cell : true ;"]

    for name, direction, width_bits, is_bus in ports:
        body = [f"direction : {direction} ;"]
        if name in CLOCKS:
            body += ["clock : true ;", f"capacitance : {PIN_CAP_FF} ;"]
        else:
            related = "rx_clk" if name in SOUTH_PORTS else "clk_core"
            if name == "ptm_gray" or name.startswith("scan_"):
                related = None
            if direction == "input":
                body.append(f"capacitance : {PIN_CAP_FF} ;")
                if related:
                    body += timing_check(related, "setup_rising", SETUP_PS)
                    body += timing_check(related, "hold_rising", HOLD_PS)
            elif related:
                body += [
                    "timing () {",
                    f'  related_pin : "{related}" ;',
                    "  timing_type : rising_edge ;",
                    f'  cell_rise (scalar) {{ values ("{CLOCK_TO_OUTPUT_PS}") ; }}',
                    f'  cell_fall (scalar) {{ values ("{CLOCK_TO_OUTPUT_PS}") ; }}',
                    '  rise_transition (scalar) { values ("20") ; }',
                    '  fall_transition (scalar) { values ("20") ; }',
                    "}",
                ]
        if is_bus:
            lines.append(f"    bus ({name}) {{")
            lines.append(f"      bus_type : bus_{width_bits} ;")
        else:
            lines.append(f"    pin ({name}) {{")
        lines += ["      " + line for line in body]
        lines.append("    }")

    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def timing_check(related, kind, value):
    return [
        "timing () {",
        f'  related_pin : "{related}" ;',
        f"  timing_type : {kind} ;",
        f'  rise_constraint (scalar) {{ values ("{value}") ; }}',
        f'  fall_constraint (scalar) {{ values ("{value}") ; }}',
        "}",
    ]


def outline_from_report(path):
    match = re.search(r"^die\s+([\d.]+) x ([\d.]+) um", path.read_text(), re.MULTILINE)
    return float(match.group(1)), float(match.group(2))


def outline_from_def(path):
    text = path.read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
    return (x1 - x0) / units, (y1 - y0) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, required=True)
    parser.add_argument("--package", type=Path, required=True)
    parser.add_argument("--size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--def", dest="def_file", type=Path, help="the partition's placed DEF")
    parser.add_argument("--report", type=Path, help="the partition's floorplan report")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if args.def_file and args.def_file.exists():
        width, height = outline_from_def(args.def_file)
    elif args.report and args.report.exists():
        width, height = outline_from_report(args.report)
    elif args.size:
        width, height = args.size
    else:
        raise SystemExit("give --size, or an existing --def or --report")

    ports = port_list(args.rtl, package_values(args.package))
    args.out.mkdir(parents=True, exist_ok=True)
    write_lef(args.out / "bmrx_port.lef", ports, width, height)
    for corner in ("SS", "FF"):
        write_liberty(args.out / f"bmrx_port_{corner}.lib", ports, width, height, corner)
    print(f"bmrx_port stand-in: {width:.3f} x {height:.3f} um, {sum(p[2] for p in ports)} signal pins")


if __name__ == "__main__":
    main()
