#!/usr/bin/env python3
import fnmatch
import math
import os
import re
import sys

from top_session import build, query, run, setting

port_cell = os.environ["TOP_PORT_CELL"]
sram_cell = os.environ["TOP_SRAM_CELL"]
port_count = int(os.environ["TOP_PORT_COUNT"])

# sites and M5 tracks meet every 0.432 um, rows and M4 tracks every 2.16 um
row_height = 0.27
x_grid = 0.432
y_grid = 2.16
scan_flop_area = 1.35 * row_height


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def plain(name):
    return name.replace("\\", "")


# query the netlist: macro outlines, macro instances, and the cell area of the top's own logic
lines = query(
    "floorplan_query",
    f"""foreach name {{{port_cell} {sram_cell}}} {{
  set master [[ord::get_db] findMaster $name]
  puts $query_out "master $name [$master getWidth] [$master getHeight]"
}}
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  set kind [expr {{[$master isBlock] ? "macro" : "cell"}}]
  puts $query_out "$kind [$inst getName] [$master getName] [expr {{[$master getWidth] * [$master getHeight]}}]"
}}
""",
)

dbu = 1000.0
masters = {}
macros = []
cells = []
for words in lines:
    if words[0] == "master":
        masters[words[1]] = (int(words[2]) / dbu, int(words[3]) / dbu)
    elif words[0] == "macro":
        macros.append((words[1], words[2]))
    else:
        cells.append((words[1], words[2], int(words[3]) / dbu / dbu))

port_width, port_height = masters[port_cell]
sram_width, sram_height = masters[sram_cell]

# the top's own area after the scan swap and the placement's growth
growth = setting("TOP_GROWTH") / 100.0


def placed_area(master, area):
    return scan_flop_area if master.startswith("DFFHQN") else area


flop_count = sum(1 for _, master, _ in cells if master.startswith("DFFHQN"))
cell_area = sum(area for _, _, area in cells)
top_area = sum(placed_area(master, area) for _, master, area in cells) * (1.0 + growth)
ahb_pattern = os.environ["TOP_AHB_PATTERN"]
ahb_area = sum(placed_area(master, area) for name, master, area in cells if fnmatch.fnmatch(plain(name), ahb_pattern))
ahb_area *= 1.0 + growth

margin = setting("TOP_CORE_MARGIN")
halo = setting("TOP_MACRO_HALO")
core_x0 = margin
core_y0 = margin

# partitions in one row on the south edge, at the planned channel
port_pitch = snap_up(port_width + setting("TOP_CHANNEL"), x_grid)
channel = port_pitch - port_width
if channel > setting("TOP_CHANNEL_MAX"):
    sys.exit(f"channel of {channel:.3f} um is over {setting('TOP_CHANNEL_MAX')} um")

# the AHB unit's rows west of u_port0, as wide as its cells need at the column's utilization
column_height = port_height - 2 * halo
column_needed = ahb_area / (setting("TOP_WEST_UTILIZATION") / 100.0) / column_height
west_column = snap_up(max(setting("TOP_WEST_COLUMN_MIN"), column_needed + halo), x_grid)
port_x0 = snap_up(core_x0 + west_column, x_grid)

# the south port buffers' rows, then the partitions
south_band = setting("TOP_SOUTH_BAND")
if south_band - halo < row_height - 1e-6 or abs(south_band / y_grid - round(south_band / y_grid)) > 1e-6:
    sys.exit(f"south band of {south_band:.3f} um holds no row above the halo or is off the {y_grid} um grid")
port_y0 = core_y0 + south_band
strip_y0 = port_y0 + port_height

# each port's two SRAMs upright in the strip, back to back with the next port's across each channel
sram_gap = setting("TOP_SRAM_GAP")
sram_y = snap_up(strip_y0 + halo + setting("TOP_TRUNK_BAND"), y_grid)
sram_top = sram_y + sram_height


def port_x(port):
    return port_x0 + port * port_pitch


def west_sram_x(port):
    return snap_up(port_x(port) - channel / 2 + sram_gap / 2, x_grid)


def east_sram_x(port):
    return snap_down(port_x(port) + port_width + channel / 2 - sram_gap / 2 - sram_width, x_grid)


last_x1 = port_x(port_count - 1) + port_width
core_x1 = core_x0 + snap_up(last_x1 + channel / 2 - core_x0, x_grid)
core_y1 = core_y0 + snap_up(sram_top + setting("TOP_NORTH_BAND") - core_y0, row_height)
die_x1 = core_x1 + margin
die_y1 = core_y1 + margin

# row area of the strip, less the SRAMs and their halos
strip_height = core_y1 - strip_y0 - halo
strip_rows = (core_x1 - core_x0) * strip_height
strip_rows -= 2 * port_count * (sram_width + halo) * (sram_height + 2 * halo)
column_rows = (west_column - halo) * (port_height - halo)

# the AHB unit at the top of the west column, the PON counter over the middle channel
west_utilization = setting("TOP_WEST_UTILIZATION") / 100.0
ahb_x1 = port_x0 - halo
ahb_height = min(core_y1 - core_y0, ahb_area / west_utilization / (ahb_x1 - core_x0))
ahb_box = (core_x0, max(core_y0, core_y1 - ahb_height), ahb_x1, core_y1)
middle = port_count // 2
clock_x = (port_x(middle - 1) + port_width + port_x(middle)) / 2
centre_box = (clock_x - setting("TOP_CENTRE_WIDTH") / 2, strip_y0, clock_x + setting("TOP_CENTRE_WIDTH") / 2, core_y1)

with open(os.path.join(build, "regions.tcl"), "w") as handle:
    handle.write(f"set ahb_box {{{' '.join(f'{value:.3f}' for value in ahb_box)}}}\n")
    handle.write(f"set centre_box {{{' '.join(f'{value:.3f}' for value in centre_box)}}}\n")


def port_of(name):
    match = re.search(r"(\d+)", plain(name))
    if not match:
        sys.exit(f"no port number in {name}")
    return int(match.group(1))


# partitions by port number; SRAMs by port and half
placements = []
for name, master in macros:
    if master == port_cell:
        placements.append((name, port_x(port_of(name)), port_y0, "R0"))
    elif master == sram_cell:
        port = port_of(name)
        if fnmatch.fnmatch(plain(name), os.environ["TOP_SRAM_WEST"]):
            placements.append((name, west_sram_x(port), sram_y, "MY"))
        elif fnmatch.fnmatch(plain(name), os.environ["TOP_SRAM_EAST"]):
            placements.append((name, east_sram_x(port), sram_y, "R0"))
        else:
            sys.exit(f"{name} matches neither SRAM half")
    else:
        sys.exit(f"macro {name} of {master} has no place in the floorplan")
for kind, count in ((port_cell, port_count), (sram_cell, 2 * port_count)):
    placed = [name for name, master in macros if master == kind]
    if len(placed) != count:
        sys.exit(f"{len(placed)} instances of {kind}, {count} expected")
spots = {(x, y) for _, x, y, _ in placements}
if len(spots) != len(placements):
    sys.exit("two macros share a place: check the port numbers in their names")

run(
    "floorplan",
    f"""initialize_floorplan -die_area {{0 0 {die_x1:.3f} {die_y1:.3f}}} \\
  -core_area {{{core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}}} -site {os.environ['TOP_SITE']}
source {os.environ['TOP_COMMON']}/tracks.tcl
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
write_db {build}/2_1_floorplan.odb
""",
)

place_lines = "\n".join(
    f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}"
    for name, x, y, orient in placements
)
run(
    "macros",
    f"""{place_lines}

set report [open {build}/reports/macros.rpt w]
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] isBlock]}} {{
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts $report [format "%-40s %-4s %10.3f %10.3f" [string map {{\\\\ {{}}}} [$inst getName]] [$inst getOrient] \\
      [expr {{[$box xMin] / double($dbu)}}] [expr {{[$box yMin] / double($dbu)}}]]
  }}
}}
close $report

# rows narrower than a tap interval are dropped, which leaves the channels plain
tapcell -distance {setting('TOP_TAP_DISTANCE')} -tapcell_master {os.environ['TOP_TAP_CELL']} \\
  -endcap_master {os.environ['TOP_TAP_CELL']} -halo_width_x {halo} -halo_width_y {halo} \\
  -row_min_width {setting('TOP_ROW_MIN_WIDTH')}

write_db {build}/2_2_macros.odb
""",
    db=f"{build}/2_1_floorplan.odb",
)

with open(os.path.join(build, "reports", "floorplan.rpt"), "w") as handle:
    handle.write(f"partition outline       {port_width:.3f} x {port_height:.3f} um\n")
    handle.write(f"partition pitch         {port_pitch:.3f} um, channel {channel:.3f} um\n")
    handle.write(f"top cell area           {cell_area:.1f} um2 synthesized, {flop_count} flops\n")
    handle.write(f"top area when placed    {top_area:.1f} um2 (scan swap, {growth * 100:.0f}% growth)\n")
    handle.write(f"AHB unit when placed    {ahb_area:.1f} um2\n")
    handle.write(f"west column             {west_column:.3f} um, AHB unit from y {ahb_box[1]:.3f} um\n")
    handle.write(f"south band              {south_band - halo:.3f} um of rows under the partitions\n")
    handle.write(f"strip                   {die_y1 - strip_y0:.3f} um high, rows {strip_rows:.1f} um2\n")
    handle.write(f"SRAM row                y {sram_y:.3f} to {sram_top:.3f} um\n")
    handle.write(f"core                    {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f} um\n")
    handle.write(f"die                     {die_x1:.3f} x {die_y1:.3f} um, {die_x1 / die_y1:.2f}:1\n")
    handle.write(f"expected utilization    {100 * top_area / (strip_rows + column_rows):.1f}% of the rows\n")
    handle.write("\n")
    for name, x, y, orient in sorted(placements, key=lambda entry: (entry[2], entry[1])):
        handle.write(f"{plain(name):40s} {orient:4s} {x:10.3f} {y:10.3f}\n")
