include = "signoff/bmrx_port.limits.toml"
design = "designs/bmrx_port.json"

[files]
synth = "build/bmrx_port/synth.v"
def = "build/bmrx_port/final.def"
gds = "build/bmrx_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bmrx_port.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bmrx_port.scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after placement"

# port budgets
[[timing.port]]
name = "rx_data"
modes = ["func"]
input_ns = [0.0, 0.576]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "pin"

[[timing.port]]
name = ["seed_*", "cfg_*", "rpt_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["pay_*", "rx_active", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Crossings, by the registers that launch them. Synchronizers are cleared by the reset controller's outputs, which
# hold both halves of a crossing in reset while either side is.
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
reason = "raw receive reset pin into a plain two-flop synchronizer on each clock, one for the receive side and one that holds the core halves of the crossings"

[[crossing]]
scheme = "synchroniser"
from = ["ptm_gray"]
reason = "PON count in Gray code from the top's register, one bit changing a count, two flops per bit"
gated_by = ["u_reset_ctl.*"]

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctl.core_rst_state", "u_reset_ctl.rx_rst_state"]
reason = "reset state of each side, held until the other side has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buf.wr_gray", "u_elastic_buf.rd_gray"]
reason = "elastic buffer pointers in Gray code"
gated_by = ["u_reset_ctl.*"]

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buf.word_held"]
reason = "elastic buffer words, read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_seed_xfer.req_toggle", "u_seed_xfer.ack_toggle", "u_cfg_xfer.req_toggle", "u_cfg_xfer.ack_toggle", "u_report_xfer.req_toggle", "u_report_xfer.ack_toggle"]
reason = "request and acknowledge toggles of the held buses"
gated_by = ["u_reset_ctl.*"]

[[crossing]]
scheme = "qualified"
from = ["u_seed_xfer.seed_held", "u_cfg_xfer.cfg_held", "u_report_xfer.report_held"]
reason = "held seed, configuration and report, stable from the request toggle until the acknowledge"

[[allow]]
what = "unread_input"
names = ["seed_ctx[24]", "seed_ctx[25]", "seed_ctx[26]", "seed_ctx[27]", "seed_ctx[28]", "seed_ctx[29]", "seed_ctx[30]", "seed_ctx[31]", "seed_ctx[32]", "seed_ctx[33]", "seed_ctx[34]", "seed_ctx[35]", "seed_ctx[36]", "seed_ctx[37]", "seed_ctx[38]", "seed_ctx[39]", "seed_ctx[40]", "seed_ctx[41]", "seed_ctx[50]", "seed_ctx[51]", "seed_ctx[52]", "seed_ctx[53]", "seed_ctx[54]", "seed_ctx[55]", "seed_ctx[56]", "seed_ctx[57]", "seed_ctx[58]", "seed_ctx[59]", "seed_ctx[60]", "seed_ctx[61]", "seed_ctx[62]", "seed_ctx[112]", "seed_ctx[113]", "seed_ctx[114]", "seed_ctx[115]", "seed_ctx[116]", "seed_ctx[117]", "seed_ctx[118]", "seed_ctx[119]", "seed_ctx[120]", "seed_ctx[121]", "seed_ctx[122]", "seed_ctx[123]", "seed_ctx[124]", "seed_ctx[125]", "seed_ctx[126]", "seed_ctx[127]"]
reason = "taps above TAPS-1, the reserved state bits and the seed's low-margin count, which every burst replaces, are carried in the context word but never read by the partition"

# Release 2.0 target: a fifth below release 1.1's 10.14 mW on the same workload at SS
[[goal]]
figure = "power_mw"
max = 8.1
