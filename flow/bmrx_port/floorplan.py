#!/usr/bin/env python3
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import pnr_session  # noqa: E402

results = os.environ["FLOW_RESULTS"]
reports = os.environ["FLOW_REPORTS"]
design = os.environ["FLOW_DESIGN"]
netlist = os.environ["FLOW_NETLIST"]
os.makedirs(reports, exist_ok=True)

utilization = float(os.environ["FP_UTILIZATION"]) / 100.0
aspect = float(os.environ["FP_ASPECT"])
growth = float(os.environ["FP_GROWTH"])
core_space = float(os.environ["FP_CORE_SPACE"])
pin_layer = os.environ["FP_PIN_LAYER"]
tap_distance = float(os.environ["FP_TAP_DISTANCE"])
site_width = 0.054
row_height = 0.27
scan_flop_area = 1.35 * row_height
tap_width = 0.108

# query the netlist: ports, cell area, flops that the scan swap will grow
query = os.path.join(results, "floorplan_query.txt")
pnr_session.run(
    pnr_session.read_cells_tcl()
    + f"""read_verilog {netlist}
link_design {design}
set channel [open {query} w]
foreach port [get_ports *] {{
  puts $channel "port [get_full_name $port] [get_property $port direction]"
}}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  puts $channel "cell [$master getName] [expr {{[$master getWidth] * [$master getHeight]}}]"
}}
close $channel
""",
    os.path.join(results, "floorplan_query.tcl"),
    os.path.join(reports, "floorplan_query.log"),
)

ports = []
cell_area = 0.0
flop_count = 0
flop_area = 0.0
with open(query) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "port":
            ports.append((words[1], words[2]))
        else:
            area = int(words[2]) / 1e6
            cell_area += area
            if words[1].startswith("DFFHQN"):
                flop_count += 1
                flop_area += area

# outline: synthesized area, scan flops, taps and the placement's own growth at the target utilization
scan_area = flop_count * scan_flop_area - flop_area
placed_area = (cell_area + scan_area) * (1.0 + growth)
core_area = placed_area / utilization
core_width = math.sqrt(core_area / aspect)
tap_columns = math.ceil(core_width / tap_distance) + 1
core_area += tap_columns * tap_width * core_width * aspect
sites = int(round(math.sqrt(core_area / aspect) / site_width))
rows = int(round(core_area / (sites * site_width) / row_height))
rows += rows % 2

core_width = sites * site_width
core_height = rows * row_height
die_width = core_width + 2 * core_space
die_height = core_height + 2 * core_space

with open(os.path.join(reports, "floorplan.rpt"), "w") as handle:
    handle.write(f"synthesized cell area   {cell_area:10.1f} um2\n")
    handle.write(f"scan swap adds          {scan_area:10.1f} um2 ({flop_count} flops)\n")
    handle.write(f"placement growth        {growth * 100:10.1f} %\n")
    handle.write(f"target utilization      {utilization * 100:10.1f} %\n")
    handle.write(f"core                    {core_width:.3f} x {core_height:.3f} um ({sites} sites, {rows} rows)\n")
    handle.write(f"die                     {die_width:.3f} x {die_height:.3f} um\n")


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, 0)


def ports_like(pattern):
    found = [name for name, _ in ports if re.fullmatch(pattern, name)]
    return sorted(found, key=bit_key)


# south edge: samples in lane order, west to east, with the receive clock and reset at the centre
south_data = ports_like(r"rx_data\[\d+\]")
south_centre = ports_like(r"rx_clk") + ports_like(r"rx_rst_n")
half = len(south_data) // 2
south = south_data[:half] + south_centre + south_data[half:]

# north edge, west to east: seed, configuration, time, core clock and reset, scan, payload, report
north_groups = [
    r"seed_.*",
    r"cfg_.*",
    r"ptm_gray.*",
    r"clk_core",
    r"core_rst_n",
    r"rx_active",
    r"scan_.*",
    r"pay_.*",
    r"rpt_.*",
]
north = []
for pattern in north_groups:
    north += [name for name in ports_like(pattern) if name not in north]

placed = set(south) | set(north)
missing = [name for name, _ in ports if name not in placed]
if missing:
    sys.exit(f"ports without an edge: {' '.join(missing[:10])}")


def spread(names, y):
    step = core_width / len(names)
    return [(name, core_space + (index + 0.5) * step, y) for index, name in enumerate(names)]


pins = spread(south, 0.0) + spread(north, die_height)

# the core clock sits at the middle of the north edge, where the top's tree ends
clock_index = north.index("clk_core")
middle = len(north) // 2
if clock_index != middle:
    name_middle = north[middle]
    positions = {name: (x, y) for name, x, y in pins}
    positions["clk_core"], positions[name_middle] = positions[name_middle], positions["clk_core"]
    pins = [(name, *positions[name]) for name, _, _ in pins]

pin_lines = "\n".join(
    f"place_pin -pin_name {{{name}}} -layer {pin_layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary"
    for name, x, y in pins
)

output = os.path.join(results, "2_floorplan.odb")
pnr_session.run(
    pnr_session.read_cells_tcl()
    + f"""source {os.environ['FLOW_COMMON']}/session.tcl
read_verilog {netlist}
link_design {design}
flow_constraints

initialize_floorplan -site {os.environ['FLOW_SITE']} -rows {rows} -sites {sites} -core_space {core_space}
source {os.environ['FLOW_COMMON']}/tracks.tcl

tapcell -distance {tap_distance} -tapcell_master {os.environ['FLOW_TAP_CELL']} -endcap_master {os.environ['FLOW_TAP_CELL']}

{pin_lines}

write_db {output}
report_design_area
""",
    os.path.join(results, "floorplan.tcl"),
    os.path.join(reports, "floorplan.log"),
)
