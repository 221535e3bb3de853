#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

TARGET_UTILIZATION = 68.0
UTILIZATION_TOLERANCE = 3.0
SLVT_LIMIT = 32.0
PARTITIONS = 8
CHANNEL_LIMIT = 12.0
TOP_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SOUTH_PORTS = [r"rx_data\[\d+\]", r"rx_clk", r"rx_rst_n"]
TOP_SUPPLY_LAYER = "M9"
BIT = r"(\[\d+\])?"
TOP_EDGES = {
    "south": [r"rx_data\d\[\d+\]", r"rx_clk\d", r"rx_rst\d_n"],
    "north": [r"gnt_(valid|ready|onu|start|len)" + BIT, r"pay_(valid|data|tag)" + BIT,
              r"rpt_(valid|port|onu|stamp|flags|acq|margin)" + BIT, r"ptm_(valid|ready|time)" + BIT, r"clk_core",
              r"core_rst_n"],
    "west": [r"h(sel|addr|trans|write|size|burst|prot|wdata|ready|readyout|resp|rdata)" + BIT, r"clk_fabric",
             r"hresetn", r"scan_en", r"scan_(in|out)" + BIT],
}
TOP_PORT_BUSES = ["gnt_valid", "gnt_ready", "gnt_onu", "gnt_start", "gnt_len", "pay_valid", "pay_data", "pay_tag"]
CLOCK_TREE_CELLS = ("BUF", "INV", "CKINV", "HB", "ICG")


def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INPUT"
                elif name and words[0] == "DIRECTION" and macros[name]["pins"]:
                    last = list(macros[name]["pins"])[-1]
                    macros[name]["pins"][last] = words[1]
    return macros


def def_sections(path):
    """Split a DEF into its header statements and the statements of each section."""
    with open(path) as handle:
        text = handle.read()
    header = []
    sections = {}
    current = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] != "DESIGN":
            current = None
            words = words[2:]
            if not words:
                continue
        if current is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            current = words[0]
            sections[current] = []
            continue
        if current:
            sections[current].append(words)
        else:
            header.append(words)
    return header, sections


class Design:
    def __init__(self, path):
        header, sections = def_sections(path)
        self.units = 1000.0
        self.die = None
        self.rows = []
        for words in header:
            if words[0] == "UNITS":
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                self.rows.append((words[2], float(words[3]), float(words[4]), words[5], words))
        self.components = {}
        for words in sections.get("COMPONENTS", []):
            if words[0] != "-":
                continue
            entry = {"master": words[2], "status": None, "location": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    entry["status"] = word
                    entry["location"] = (float(words[index + 2]), float(words[index + 3]))
                    entry["orient"] = words[index + 5]
            self.components[words[1]] = entry
        self.pins = {}
        for words in sections.get("PINS", []):
            if words[0] != "-":
                continue
            entry = {"net": None, "layers": [], "location": None, "use": "SIGNAL"}
            for index, word in enumerate(words):
                if word == "NET":
                    entry["net"] = words[index + 2 if words[index + 1] == "+" else index + 1]
                elif word == "LAYER":
                    entry["layers"].append(words[index + 1])
                elif word == "USE":
                    entry["use"] = words[index + 1]
                elif word in ("PLACED", "FIXED") and entry["location"] is None:
                    entry["location"] = (float(words[index + 2]), float(words[index + 3]))
            self.pins[words[1]] = entry
        self.nets = {}
        for words in sections.get("NETS", []):
            if words[0] != "-":
                continue
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[words[1]] = connections
        self.special_layers = set()
        for words in sections.get("SPECIALNETS", []):
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    self.special_layers.add(words[index + 1])


def layer_above(layer, limit):
    if layer not in LAYER_ORDER or limit not in LAYER_ORDER:
        return False
    return LAYER_ORDER.index(layer) > LAYER_ORDER.index(limit)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_utilization(design, macros, failures, notes):
    if not design.rows:
        failures.append("no placement rows")
        return
    xs = []
    ys = []
    for site, x, y, _, words in design.rows:
        count = int(words[words.index("DO") + 1])
        step = float(words[words.index("STEP") + 1]) if "STEP" in words else 0.0
        xs += [x, x + count * step]
        ys += [y, y + 270.0 * design.units / 1000.0]
    core_area = (max(xs) - min(xs)) * (max(ys) - min(ys)) / design.units ** 2
    cell_area = 0.0
    for name, entry in design.components.items():
        macro = macros.get(entry["master"])
        if macro is None:
            failures.append(f"cell {entry['master']} of {name} is in no LEF")
            continue
        if macro["class"].startswith("BLOCK") or "SPACER" in macro["class"]:
            continue
        if entry["master"].startswith(("FILLER", "DECAP")):
            continue
        cell_area += macro["size"][0] * macro["size"][1]
    utilization = 100.0 * cell_area / core_area
    notes.append(f"utilization {utilization:.1f}% ({cell_area:.1f} of {core_area:.1f} um2)")
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(
            f"utilization {utilization:.1f}% is outside {TARGET_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%"
        )


def check_slvt(design, failures, notes):
    cells = [entry["master"] for entry in design.components.values() if "_ASAP7_75t_" in entry["master"]]
    cells = [master for master in cells if not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    share = 100.0 * sum(1 for master in cells if master.endswith("_SL")) / max(len(cells), 1)
    notes.append(f"slvt {share:.1f}% of {len(cells)} cells")
    if share > SLVT_LIMIT:
        failures.append(f"slvt cells are {share:.1f}%, over {SLVT_LIMIT:.0f}%")


def check_partition_pins(design, settings, failures, notes):
    if design.die is None:
        failures.append("no die area")
        return
    x0, y0, x1, y1 = design.die
    tolerance = 0.2 * design.units
    south = []
    pin_layer = settings.get("FP_PIN_LAYER", TOP_LAYER)
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {TOP_LAYER}:
                failures.append(f"supply pin {name} on {' '.join(pin['layers'])}, not {TOP_LAYER}")
            continue
        if pin["location"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        for layer in pin["layers"]:
            if layer_above(layer, TOP_LAYER) or layer != pin_layer:
                failures.append(f"pin {name} on {layer}, not {pin_layer}")
        y = pin["location"][1]
        on_south = abs(y - y0) < tolerance
        on_north = abs(y - y1) < tolerance
        wants_south = any(re.fullmatch(pattern, name) for pattern in SOUTH_PORTS)
        if wants_south and not on_south:
            failures.append(f"pin {name} is not on the south edge")
        if not wants_south and not on_north:
            failures.append(f"pin {name} is not on the north edge")
        if name.startswith("rx_data["):
            south.append((bit_index(name), pin["location"][0]))
    south.sort()
    out_of_order = sum(1 for first, second in zip(south, south[1:]) if second[1] <= first[1])
    if out_of_order:
        failures.append(f"rx_data pins leave lane order west to east at {out_of_order} places")
    notes.append(f"{len(design.pins)} pins checked, {len(south)} sample pins in lane order")


def check_layers(design, settings, failures, notes):
    for key in ("ROUTE_SIGNAL_LAYERS", "ROUTE_CLOCK_LAYERS"):
        value = settings.get(key)
        if value is None:
            failures.append(f"{key} is not set")
            continue
        top = value.split("-")[-1]
        if layer_above(top, TOP_LAYER):
            failures.append(f"{key} reaches {top}, above {TOP_LAYER}")
    above = sorted(layer for layer in design.special_layers if layer_above(layer, TOP_LAYER))
    if above:
        failures.append(f"supply wires on {' '.join(above)}, above {TOP_LAYER}")
    notes.append(f"routing layers {settings.get('ROUTE_SIGNAL_LAYERS')}, supply wires on {' '.join(sorted(design.special_layers))}")


def clock_port(design, macros, net, drivers, pin_net):
    """Walk back from a clock pin's net through the tree's buffers and gates to a port."""
    for _ in range(64):
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        instance, _ = driver
        master = design.components[instance]["master"]
        if not master.startswith(CLOCK_TREE_CELLS):
            return None
        inputs = [pin for pin, direction in macros[master]["pins"].items() if direction == "INPUT"]
        source = "CLK" if "CLK" in inputs else ("A" if "A" in inputs else None)
        net = pin_net.get((instance, source))
        if net is None:
            return None
    return None


def check_chains(design, macros, chains, no_end, failures, notes):
    flops = {name for name, entry in design.components.items() if entry["master"].startswith("SDFH")}
    if not flops:
        failures.append("no scan flops")
        return
    pin_net = {}
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                continue
            master = design.components.get(instance, {}).get("master")
            if master in macros and macros[master]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
    loads = {}
    buffered = {}
    for (instance, pin), net in pin_net.items():
        if pin == "SI":
            loads.setdefault(net, []).append(instance)
        elif pin == "A" and instance != "PIN" and design.components[instance]["master"].startswith(("BUF", "HB", "INV")):
            buffered.setdefault(net, []).append(pin_net.get((instance, "Y")))

    def next_flops(net, depth=0):
        found = list(loads.get(net, []))
        if depth < 16:
            for output in buffered.get(net, []):
                found += next_flops(output, depth + 1)
        return sorted(set(found))

    def reaches(net, target, depth=0):
        if net == target:
            return True
        return depth < 16 and any(reaches(output, target, depth + 1) for output in buffered.get(net, []))
    seen = set()
    for chain, clock in zip(chains[0::2], chains[1::2]):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net is not None:
            following = next_flops(net)
            if len(following) != 1:
                break
            flop = following[0]
            if flop in seen or flop in order:
                failures.append(f"chain {chain} meets {flop} twice")
                break
            order.append(flop)
            net = pin_net.get((flop, "QN"))
        if not order:
            failures.append(f"chain {chain} is not stitched")
            continue
        if not reaches(pin_net.get((order[-1], "QN")), pin_net.get(("PIN", f"scan_out[{chain}]"))):
            failures.append(f"chain {chain} does not end at scan_out[{chain}]")
        last = order[-1].replace("\\", "")
        if any(fnmatch.fnmatchcase(last, pattern) for pattern in no_end):
            failures.append(f"chain {chain} ends on a synchronizer's first stage ({last})")
        wrong = 0
        for flop in order:
            if clock_port(design, macros, pin_net.get((flop, "CLK")), drivers, pin_net) != clock:
                wrong += 1
        if wrong:
            failures.append(f"chain {chain}: {wrong} flops are not clocked by {clock}")
        seen.update(order)
        notes.append(f"chain {chain} ({clock}): {len(order)} flops")
    left = len(flops - seen)
    if left:
        failures.append(f"{left} scan flops are on no chain")


def check_top(design, macros, settings, failures, notes):
    srams = {name: entry for name, entry in design.components.items() if entry["master"] == "fakeregfile_128x64"}
    orientations = {}
    for name, entry in srams.items():
        if entry["status"] not in ("FIXED", "PLACED"):
            failures.append(f"SRAM {name} is not placed")
            continue
        orientations[entry["orient"]] = orientations.get(entry["orient"], 0) + 1
        if entry["orient"] not in ("N", "FN"):
            failures.append(f"SRAM {name} stands {entry['orient']}, not R0 or MY")
    if orientations.get("N", 0) != orientations.get("FN", 0):
        failures.append(f"SRAMs are not in R0 and MY pairs: {orientations}")
    notes.append(f"{len(srams)} SRAMs, orientations {orientations}")

    ports = sorted(
        (int(re.search(r"\d+$", name).group()), entry)
        for name, entry in design.components.items()
        if entry["master"] == "bmrx_port"
    )
    if len(ports) != PARTITIONS:
        failures.append(f"{len(ports)} partitions, not {PARTITIONS}")
        return
    width = macros["bmrx_port"]["size"][0] * design.units if "bmrx_port" in macros else 0.0
    rows = {entry["location"][1] for _, entry in ports}
    if len(rows) != 1:
        failures.append("the partitions are not in one row")
    channels = []
    for (_, west), (_, east) in zip(ports, ports[1:]):
        channels.append((east["location"][0] - west["location"][0] - width) / design.units)
    if any(channel < 0 or channel > CHANNEL_LIMIT for channel in channels):
        failures.append(f"channels between partitions of {min(channels):.2f} to {max(channels):.2f} um, over {CHANNEL_LIMIT} um")
    for index, entry in ports:
        if entry["orient"] != "N":
            failures.append(f"partition {index} stands {entry['orient']}, not R0")
    notes.append(f"partitions in one row, channels {min(channels):.2f} to {max(channels):.2f} um")

    value = settings.get("TOP_SIGNAL_LAYERS", "")
    if not value or layer_above(value.split("-")[-1], "M7"):
        failures.append(f"top signal layers {value or 'unset'}, not up to M7")


def top_edge(design, location):
    x0, y0, x1, y1 = design.die
    tolerance = 0.2 * design.units
    x, y = location
    if abs(y - y0) < tolerance:
        return "south"
    if abs(y - y1) < tolerance:
        return "north"
    if abs(x - x0) < tolerance:
        return "west"
    if abs(x - x1) < tolerance:
        return "east"
    return "inside"


def check_top_pins(design, macros, settings, failures, notes):
    if design.die is None:
        failures.append("no die area")
        return
    layers = {
        "south": settings.get("TOP_PIN_LAYER_VERTICAL"),
        "north": settings.get("TOP_PIN_LAYER_VERTICAL"),
        "west": settings.get("TOP_PIN_LAYER_HORIZONTAL"),
    }
    counts = {edge: 0 for edge in TOP_EDGES}
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {TOP_SUPPLY_LAYER}:
                layers_used = " ".join(sorted(set(pin["layers"])))
                failures.append(f"supply pin {name} on {layers_used}, not {TOP_SUPPLY_LAYER}")
            continue
        wanted = [edge for edge, patterns in TOP_EDGES.items()
                  if any(re.fullmatch(pattern, name) for pattern in patterns)]
        if not wanted:
            failures.append(f"pin {name} belongs to no edge's group")
            continue
        if pin["location"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        edge = top_edge(design, pin["location"])
        if edge != wanted[0]:
            failures.append(f"pin {name} is on the {edge} edge, not the {wanted[0]} edge")
            continue
        counts[edge] += 1
        if any(layer != layers[edge] for layer in pin["layers"]):
            failures.append(f"pin {name} on {' '.join(pin['layers'])}, not {layers[edge]}")

    for name in ["clk_core", "core_rst_n", "clk_fabric", "hresetn", "scan_en"] + \
            [f"{stem}{port}{tail}" for port in range(PARTITIONS) for stem, tail in (("rx_clk", ""), ("rx_rst", "_n"))]:
        if name not in design.pins:
            failures.append(f"no pin {name}")

    # each port's samples under its partition, its grant and payload bits over it, clk_core between ports 3 and 4
    spans = {}
    for name, entry in design.components.items():
        match = re.fullmatch(r"u_port(\d+)", name)
        if match and entry["location"] is not None:
            spans[int(match.group(1))] = entry["location"][0]
    width = macros["bmrx_port"]["size"][0] * design.units if "bmrx_port" in macros else 0.0

    def off_span(names, port):
        x_low = spans[port]
        x_high = x_low + width
        return [name for name in names if not x_low <= design.pins[name]["location"][0] <= x_high]

    if len(spans) == PARTITIONS and width > 0:
        away = []
        for port in range(PARTITIONS):
            south = [name for name in design.pins
                     if re.fullmatch(rf"rx_(data{port}\[\d+\]|clk{port}|rst{port}_n)", name)]
            north = []
            for bus in TOP_PORT_BUSES:
                bits = sorted((name for name in design.pins if re.fullmatch(rf"{bus}\[\d+\]", name)), key=bit_index)
                share = len(bits) // PARTITIONS
                north += bits[port * share:(port + 1) * share]
            away += [(name, port, "under") for name in off_span(south, port) if design.pins[name]["location"]]
            away += [(name, port, "over") for name in off_span(north, port) if design.pins[name]["location"]]
        for name, port, side in away[:8]:
            failures.append(f"pin {name} is not {side} u_port{port}")
        if len(away) > 8:
            failures.append(f"{len(away) - 8} more port pins are away from their partitions")
        middle = PARTITIONS // 2
        clock = design.pins.get("clk_core", {}).get("location")
        if clock and not spans[middle - 1] + width <= clock[0] <= spans[middle]:
            failures.append(f"clk_core is not over the channel between u_port{middle - 1} and u_port{middle}")
    notes.append(f"{sum(counts.values())} signal pins on their edges: "
                 + ", ".join(f"{count} {edge}" for edge, count in counts.items()))


def master_box(design, macros, entry):
    width, height = macros[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["location"]
    return (x, y, x + width * design.units, y + height * design.units)


def check_keepouts(design, macros, settings, failures, notes):
    if "TOP_MACRO_HALO" not in settings:
        failures.append("TOP_MACRO_HALO is not set")
        return
    halo = float(settings["TOP_MACRO_HALO"]) * design.units
    keepouts = []
    cells = []
    for name, entry in design.components.items():
        if entry["location"] is None:
            continue
        if entry["master"] not in macros:
            failures.append(f"cell {entry['master']} of {name} is in no LEF")
            continue
        box = master_box(design, macros, entry)
        if macros[entry["master"]]["class"].startswith("BLOCK"):
            keepouts.append((name.replace("\\", ""), (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
        else:
            cells.append((name.replace("\\", ""), box))
    inside = {}
    for cell, (x0, y0, x1, y1) in cells:
        for macro, (kx0, ky0, kx1, ky1) in keepouts:
            if x0 < kx1 and x1 > kx0 and y0 < ky1 and y1 > ky0:
                inside.setdefault(macro, []).append(cell)
    for macro, names in sorted(inside.items()):
        failures.append(f"{len(names)} cells in the keep-out of {macro}, first {names[0]}")
    notes.append(f"keep-outs of {halo / design.units:.2f} um around {len(keepouts)} macros, "
                 f"{sum(len(names) for names in inside.values())} of {len(cells)} cells in them")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--level", choices=["partition", "top"], default="partition")
parser.add_argument("--lef", nargs="+", required=True)
options = parser.parse_args()

settings = read_make_settings(options.config)
macros = read_lef_macros(options.lef)
design = Design(options.def_path)
failures = []
notes = []

if options.level == "partition":
    check_utilization(design, macros, failures, notes)
    check_partition_pins(design, settings, failures, notes)
    check_layers(design, settings, failures, notes)
    check_chains(design, macros, settings.get("SCAN_CHAINS", "").split(),
                 settings.get("SCAN_NO_CHAIN_END", "").split(), failures, notes)
    check_slvt(design, failures, notes)
else:
    check_top(design, macros, settings, failures, notes)
    check_top_pins(design, macros, settings, failures, notes)
    check_chains(design, macros, settings.get("TOP_SCAN_CHAINS", "").split(),
                 settings.get("TOP_SCAN_NO_CHAIN_END", "").split(), failures, notes)
    check_keepouts(design, macros, settings, failures, notes)
    check_slvt(design, failures, notes)

for note in notes:
    print(f"note: {note}")
for failure in failures:
    print(f"FAIL: {failure}")
print(f"floorplan check of {options.def_path}: {'FAIL' if failures else 'PASS'} ({len(failures)} findings)")
sys.exit(1 if failures else 0)
