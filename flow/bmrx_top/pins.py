#!/usr/bin/env python3
import math
import os
import re
import sys

from top_session import build, query, run, setting

port_cell = os.environ["TOP_PORT_CELL"]
sram_cell = os.environ["TOP_SRAM_CELL"]
port_count = int(os.environ["TOP_PORT_COUNT"])
vertical_layer = os.environ["TOP_PIN_LAYER_VERTICAL"]
horizontal_layer = os.environ["TOP_PIN_LAYER_HORIZONTAL"]
dbu = 1000.0
track = 0.048

# ports, the partition pins that they feed, and the macros' outlines
lines = query(
    "pins_query",
    f"""set die [$block getDieArea]
puts $query_out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  if {{[$master isBlock]}} {{
    set box [$inst getBBox]
    puts $query_out "macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }}
}}

# a port reaches a partition pin straight or through one buffer
proc partition_pin {{net}} {{
  foreach iterm [$net getITerms] {{
    set inst [$iterm getInst]
    if {{[[$inst getMaster] getName] eq "{port_cell}"}} {{
      return $iterm
    }}
  }}
  foreach iterm [$net getITerms] {{
    set inst [$iterm getInst]
    if {{[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE" && [llength [$inst getITerms]] <= 4}} {{
      foreach out [$inst getITerms] {{
        if {{[$out isOutputSignal] && [$out getNet] ne "NULL"}} {{
          foreach far [[$out getNet] getITerms] {{
            if {{[[[$far getInst] getMaster] getName] eq "{port_cell}"}} {{
              return $far
            }}
          }}
        }}
      }}
    }}
  }}
  return ""
}}

foreach bterm [$block getBTerms] {{
  set net [$bterm getNet]
  set words [list port [$bterm getName] [$bterm getIoType]]
  if {{$net ne "NULL" && [$net getSigType] in {{SIGNAL CLOCK RESET}}}} {{
    set iterm [partition_pin $net]
    if {{$iterm ne ""}} {{
      set box [$iterm getBBox]
      set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set layer [$shape getTechLayer]
      lappend words [[$iterm getInst] getName] [[$iterm getMTerm] getName] \\
        [expr {{([$box xMin] + [$box xMax]) / 2}}] [$box yMin] [$layer getName] [$layer getDirection]
    }}
  }}
  puts $query_out [join $words]
}}
""",
    db=f"{build}/2_2_macros.odb",
)

die = None
macros = {}
ports = {}
for words in lines:
    if words[0] == "die":
        die = [int(value) / dbu for value in words[1:]]
    elif words[0] == "macro":
        macros[words[1].replace("\\", "")] = (words[2], *[int(value) / dbu for value in words[3:]])
    else:
        ports[words[1]] = words[2:]
die_x0, die_y0, die_x1, die_y1 = die


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def port_of(name):
    return int(re.search(r"(\d+)", name).group(1))


def like(pattern):
    return sorted((name for name in ports if re.fullmatch(pattern, name)), key=bit_key)


partitions = {port_of(name): box for name, box in macros.items() if box[0] == port_cell}
srams = {}
for name, box in macros.items():
    if box[0] == sram_cell:
        srams.setdefault(port_of(name), []).append(box)


def slice_span(port):
    pair = sorted(srams[port], key=lambda box: box[1])
    return pair[0][3], pair[1][1]


pins = {}

# south: each port's samples, clock and reset straight under the partition pin they feed
for name, words in ports.items():
    if len(words) < 3:
        continue
    inst, pin, x, y, layer, direction = words[1:]
    box = partitions[port_of(inst.replace("\\", ""))]
    if abs(int(y) / dbu - box[2]) > 0.5:
        continue
    if direction != "VERTICAL":
        layer = vertical_layer
    pins[name] = (layer, int(x) / dbu, die_y0)
for port in range(port_count):
    for name in [f"rx_clk{port}", f"rx_rst{port}_n"] + like(rf"rx_data{port}\[\d+\]"):
        if name not in pins:
            sys.exit(f"{name} feeds no south pin of its partition")


# evenly over a stretch of the north edge, on every n-th vertical track
def spread(names, x_low, x_high, y):
    if not names:
        return
    step = math.floor((x_high - x_low) / len(names) / track) * track
    if step < 2 * track:
        sys.exit(f"{len(names)} pins do not fit in {x_high - x_low:.1f} um")
    start = (x_low + x_high) / 2 - step * (len(names) - 1) / 2
    for index, name in enumerate(names):
        pins[name] = (vertical_layer, start + index * step, y)


def port_bits(bus, port):
    bits = like(rf"{bus}\[\d+\]")
    width = len(bits) // port_count
    return bits[port * width:(port + 1) * width]


# north: each port's grant and payload bits above its slice logic
per_port = ["gnt_valid", "gnt_ready", "gnt_onu", "gnt_start", "gnt_len", "pay_valid", "pay_tag", "pay_data"]
for port in range(port_count):
    names = [bit for bus in per_port for bit in port_bits(bus, port)]
    spread(names, *slice_span(port), die_y1)

# north centre: the core clock over the middle channel, with reset, time load and reports beside it
middle = port_count // 2
centre_west = slice_span(middle - 1)[1]
centre_east = slice_span(middle)[0]
centre = like(r"core_rst_n") + like(r"ptm_.*") + like(r"rpt_.*")
clock_x = (partitions[middle][1] + partitions[middle - 1][3]) / 2
step = math.floor((centre_east - centre_west) / (len(centre) + 2) / track) * track
if step < 2 * track:
    sys.exit(f"{len(centre)} pins do not fit over the middle channel")
pins["clk_core"] = (vertical_layer, clock_x, die_y1)
half = len(centre) // 2
for index, name in enumerate(centre[:half]):
    pins[name] = (vertical_layer, clock_x - (half - index) * step, die_y1)
for index, name in enumerate(centre[half:]):
    pins[name] = (vertical_layer, clock_x + (index + 1) * step, die_y1)

# west: the AHB-Lite port beside its unit, and the scan port below it
with open(os.path.join(build, "regions.tcl")) as handle:
    regions = dict(re.findall(r"set (\w+) \{([^}]*)\}", handle.read()))
ahb_box = [float(value) for value in regions["ahb_box"].split()]
pitch = setting("TOP_WEST_PIN_PITCH")
ahb = like(r"clk_fabric|hresetn|hsel|hready|hwrite|h(trans|size|burst|prot|addr|wdata)\[\d+\]")
ahb += like(r"hreadyout|hresp|hrdata\[\d+\]")
scan = like(r"scan_en") + like(r"scan_in.*") + like(r"scan_out.*")
ahb_low = min((ahb_box[1] + ahb_box[3]) / 2 - len(ahb) * pitch / 2, die_y1 - (len(ahb) + 2) * pitch)
scan_low = ahb_low - (len(scan) + 1) * pitch
if scan_low < die_y0 + pitch:
    sys.exit("the west edge has no room for the AHB-Lite and scan pins")
for index, name in enumerate(ahb):
    pins[name] = (horizontal_layer, die_x0, ahb_low + index * pitch)
for index, name in enumerate(scan):
    pins[name] = (horizontal_layer, die_x0, scan_low + index * pitch)

missing = sorted(set(ports) - set(pins), key=bit_key)
if missing:
    sys.exit(f"ports without a place: {' '.join(missing[:12])}")

place_lines = "\n".join(
    f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary"
    for name, (layer, x, y) in sorted(pins.items(), key=lambda item: bit_key(item[0]))
)
run(
    "pins",
    f"""{place_lines}

write_db {build}/2_3_pins.odb
""",
    db=f"{build}/2_2_macros.odb",
)

edges = {"south": 0, "north": 0, "west": 0}
for layer, x, y in pins.values():
    edges["south" if y == die_y0 else "north" if y == die_y1 else "west"] += 1
with open(os.path.join(build, "reports", "pins.rpt"), "w") as handle:
    for edge, count in edges.items():
        handle.write(f"{edge:6s} {count:5d} pins\n")
    handle.write(f"clk_core at x {clock_x:.3f} um on the north edge\n")
