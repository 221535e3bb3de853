include = ["signoff/bmrx_top.limits.toml", "signoff/bmrx_top.power.toml"]
design = "designs/bmrx_top_eco.json"

# Release 1.1: the top of release 1.0 with the write-one-to-clear counters, made as an ECO on its routed database.
# The design file reads the patched copy of the sources that make writes into build/bmrx_top_eco/source.
[vars]
port_build = "build/bmrx_port"
port_views = "build/views/bmrx_port"

[files]
synth = "build/bmrx_top_eco/synth.v"
def = "build/bmrx_top_eco/final.def"
gds = "build/bmrx_top_eco/final.gds"

[frozen]
start = "build/bmrx_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# four repeaters of the AHB unit's core reset drove only counter bits that now take the clear, and are taken out
except = ["rebuffer23336", "rebuffer23339", "rebuffer23431", "rebuffer5082"]
reason = "a functional ECO on the routed top of release 1.0: new cells go into free sites of the AHB column, no cell of 1.0 moves, and the ports, pins, outline and clock tree stay; the reset repeaters left without loads are removed"

# Bounds from the change. Cells: one clear gate for each of the 32 counters and at most one more where a counter also
# takes the reset inverted (32), both polarities of address bits 3 to 0 (8), their pairwise selects (8) and the
# write enables of data bits 0 and 16 (5), 85 in all. Nets whose pins change: the outputs of those cells (85), the 53
# nets of the reset tree that lose pins, and the 9 register outputs of the bridge that gain loads, 147 in all; the
# router may move as many neighbouring nets again to make room, one at most for each changed net.
[[goal]]
figure = "cells_added"
max = 85

[[goal]]
figure = "nets_rerouted"
max = 294

[[mode]]
name = "func"
sdc = ["constraints/bmrx_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bmrx_top.scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "bmrx_port"
lef = "$port_build/bmrx_port.lef"
gds = "$port_build/final.gds"
lib = { slow = "$port_views/bmrx_port_SS.lib", typical = "$port_views/bmrx_port_TT.lib", fast = "$port_views/bmrx_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after placement"

# scan outputs carry no data in functional mode and take the MAC's output budget there
[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.284]

# The bump source points (each rail on a 50 um grid of bumps, VSS offset by half a pitch, a few points on the M9
# strap under each pad) are in signoff/bmrx_top.power.toml, written from the grid by make power-sources.

# Crossings, by the registers that launch them. The bridge's synchronizers are cleared by its own reset state, which
# holds both halves in reset while either is.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "raw core reset pin into a plain two-flop synchronizer at the centre"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_bridge_core.core_rst_state_n", "u_ahb_regs.u_slave.fabric_rst_state_n"]
reason = "reset state of each half of the AHB bridge, held until the other half has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_slave.req_toggle", "u_ahb_regs.u_bridge_core.ack_toggle"]
reason = "request and acknowledge toggles of the AHB bridge"
gated_by = ["u_ahb_regs.u_slave.fabric_rst_state_n", "u_ahb_regs.u_bridge_core.u_fabric_rst_sync.*"]

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_slave.req_held_word", "u_ahb_regs.u_slave.req_held_write", "u_ahb_regs.u_slave.req_held_wdata", "u_ahb_regs.u_bridge_core.rsp_held"]
reason = "held AHB access and read response, stable from one toggle until the other answers it"

[[crossing]]
scheme = "other"
from = ["rx_rst*_n", "u_pon_time.*gray_q"]
to = ["u_port*.rx_rst_n", "u_port*.ptm_gray"]
reason = "raw receive resets and the Gray PON count enter synchronizers inside the partitions, which the partition's own run checks"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave takes only single 32-bit transfers, treats SEQ as NONSEQ and grants every protection level, so burst type, protection and the low bit of htrans carry nothing it uses"
