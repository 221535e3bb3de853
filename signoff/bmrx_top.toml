include = ["signoff/bmrx_top.limits.toml", "signoff/bmrx_top.power.toml"]
design = "designs/bmrx_top.json"

# where the partition's layout and abstract are written; an early run can point it elsewhere to take the partition as a
# black box. Its timing views are the handed-off ones (make views-port-timing), with the derates and guard bands that
# make them never promise more than flat timing of the partition's layout.
[vars]
port_build = "build/bmrx_port"
port_views = "build/views/bmrx_port"

[files]
synth = "build/bmrx_top/synth.v"
def = "build/bmrx_top/final.def"
gds = "build/bmrx_top/final.gds"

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

# Release 2.0 target: a fifth below release 1.1's 134.65 mW (partitions included) on the same workload at SS
[[goal]]
figure = "power_mw"
max = 107.7
