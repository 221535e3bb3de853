#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

SOUTH_PIN = "rx_data3[0]"
NORTH_PIN = "gnt_valid[5]"
NORTH_PIN_OVER = "u_port2"
WEST_PIN = "hsel"
RENAMED_PIN = "rx_clk6"
SRAM = r"g_slice\[2\].u_ctx_mem.u_state.u_macro"
PORT = "u_port5"
ROW_UM = 0.27

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True, help="the top's placed DEF")
parser.add_argument("--out", required=True)
options = parser.parse_args()
out = Path(options.out)
out.mkdir(parents=True, exist_ok=True)
text = Path(options.def_path).read_text()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die_y1 = int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text, re.M).group(1))


def component(name):
    match = re.search(rf"^\s*- {re.escape(name)} \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    return int(match.group(1)), int(match.group(2))


def move_pin(source, name, x=None, y=None):
    pattern = rf"(^\s*- {re.escape(name)} \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))"
    match = re.search(pattern, source, re.M)
    new_x = match.group(2) if x is None else str(x)
    new_y = match.group(3) if y is None else str(y)
    return source[:match.start()] + f"{match.group(1)}{new_x} {new_y}{match.group(4)}" + source[match.end():]


def edit_pin(source, name, old, new):
    start = re.search(rf"^\s*- {re.escape(name)} \+ NET ", source, re.M).start()
    end = source.index(";", start)
    statement = source[start:end]
    if old not in statement:
        raise SystemExit(f"pin {name} has no '{old}'")
    return source[:start] + statement.replace(old, new, 1) + source[end:]


def replace_once(source, old, new):
    if source.count(old) != 1:
        raise SystemExit(f"'{old}' occurs {source.count(old)} times")
    return source.replace(old, new)


# a sample pin on the north edge, a grant bit of port 5 over port 2, clk_core over port 1, an AHB-Lite pin and a
# supply pin on the wrong layer, and a receive clock under another name
pin_y = int(re.search(rf"^\s*- {re.escape(SOUTH_PIN)} \+ NET [^;]*?\+ FIXED \( -?\d+ (-?\d+) \)", text, re.M).group(1))
pins = move_pin(text, SOUTH_PIN, y=die_y1 - pin_y)
pins = move_pin(pins, NORTH_PIN, x=component(NORTH_PIN_OVER)[0] + 40 * units)
pins = move_pin(pins, "clk_core", x=component("u_port1")[0] + 40 * units)
pins = edit_pin(pins, WEST_PIN, "LAYER M4 ", "LAYER M5 ")
pins = edit_pin(pins, "VDD", "LAYER M9 ", "LAYER M8 ")
pins = edit_pin(pins, RENAMED_PIN, f"- {RENAMED_PIN} ", f"- {RENAMED_PIN}_spare ")
(out / "bmrx_top_pins.def").write_text(pins)

# nets by connection, for the chains' order
nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]
connections = {}
net_of = {}
for statement in nets_text.split(";"):
    match = re.match(r"\s*- (\S+)", statement)
    if not match:
        continue
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
        connections.setdefault(match.group(1), []).append((instance, pin))
        net_of[(instance, pin)] = match.group(1)


def chain_order(number):
    order = []
    net = net_of[("PIN", f"scan_in[{number}]")]
    while net is not None:
        following = None
        pending = [net]
        while pending and following is None:
            current = pending.pop()
            for instance, pin in connections.get(current, []):
                if pin == "SI":
                    following = instance
                elif pin == "A" and instance != "PIN" and (instance, "Y") in net_of:
                    pending.append(net_of[(instance, "Y")])
        if following is None or following in order:
            break
        order.append(following)
        net = net_of.get((following, "QN"))
    return order


# chain 16 cut in its middle, and one flop of chain 17 clocked from clk_core
core_chain = chain_order(16)
cut = core_chain[len(core_chain) // 2]
chains = replace_once(text, f" ( {cut} SI )", "")
fabric_chain = chain_order(17)
moved = fabric_chain[len(fabric_chain) // 2]
chains = replace_once(chains, f" ( {moved} CLK )", "")
chains = replace_once(chains, "( PIN clk_core )", f"( PIN clk_core ) ( {moved} CLK )")
(out / "bmrx_top_chains.def").write_text(chains)

# two cells moved into keep-outs: the row under an SRAM, and the row under a partition
cells = re.findall(r"^\s*- (\S+) (BUFx2_ASAP7_75t_\w+) \+ PLACED \( -?\d+ -?\d+ \)", text, re.M)
keepouts = text
for (name, _), (x, y) in zip(cells, [component(SRAM), component(PORT)]):
    x_new, y_new = x + units, y - int(ROW_UM * units)
    keepouts = re.sub(rf"(^\s*- {re.escape(name)} \S+ \+ PLACED \( )-?\d+ -?\d+( \)) \S+",
                      rf"\g<1>{x_new} {y_new}\g<2> FS", keepouts, count=1, flags=re.M)
(out / "bmrx_top_keepouts.def").write_text(keepouts)

# every logic cell in its SLVT flavour, which has the same footprint
flavour = re.compile(r"^(\s*- \S+ (?!TAPCELL|FILLER|DECAP)\S+_ASAP7_75t_)(R|L)\b", re.M)
(out / "bmrx_top_slvt.def").write_text(flavour.sub(r"\1SL", text))

print(f"moved {SOUTH_PIN} north, {NORTH_PIN} over {NORTH_PIN_OVER} and clk_core over u_port1; cut chain 16 at {cut}; "
      f"clocked {moved} of chain 17 from clk_core; moved {cells[0][0]} and {cells[1][0]} into keep-outs; "
      f"wrote four DEFs to {out}")
