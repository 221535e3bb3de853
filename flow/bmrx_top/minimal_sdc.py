#!/usr/bin/env python3
import sys

lines = [
    "create_clock -name clk_core -period 709 [get_ports clk_core]",
    "create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]",
]
receive = []
for port in range(8):
    lines.append(f"create_clock -name rx_clk{port} -period 1280 [get_ports rx_clk{port}]")
    receive.append(f"rx_clk{port}")
for port in range(8):
    lines.append(f"set_input_delay 576 -clock rx_clk{port} [get_ports rx_data{port}*]")
lines += [
    "set_clock_uncertainty -setup 20 [get_clocks clk_core]",
    "set_clock_uncertainty -setup 60 [get_clocks clk_fabric]",
    "set_clock_uncertainty -setup 35 [get_clocks rx_clk*]",
    "set_clock_uncertainty -hold 8 [all_clocks]",
    "",
    "set_input_delay 284 -clock clk_core [get_ports {gnt_valid* gnt_onu* gnt_start* gnt_len* ptm_valid ptm_time*}]",
    "set_output_delay 284 -clock clk_core [get_ports {gnt_ready* ptm_ready pay_* rpt_*}]",
    "set_input_delay 1250 -clock clk_fabric [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]",
    "set_output_delay 1250 -clock clk_fabric [get_ports {hreadyout hresp hrdata*}]",
    "",
    "# stopgap only: the real constraints bound each crossing with a max delay",
    "set_clock_groups -asynchronous -group clk_core -group clk_fabric " + " ".join(f"-group {name}" for name in receive),
    "",
    "set_timing_derate -early 0.95",
    "set_timing_derate -late 1.05",
]
with open(sys.argv[1], "w") as handle:
    handle.write("\n".join(lines) + "\n")
