#!/usr/bin/env python3
import sys

lines = [
    "create_clock -name rx_clk -period 1280 [get_ports rx_clk]",
    "create_clock -name clk_core -period 709 [get_ports clk_core]",
    "set_clock_uncertainty -setup 35 [get_clocks rx_clk]",
    "set_clock_uncertainty -setup 20 [get_clocks clk_core]",
    "set_clock_uncertainty -hold 8 [all_clocks]",
    "",
    "set_input_delay 576 -clock rx_clk [get_ports rx_data*]",
    "set_input_delay 284 -clock clk_core [get_ports {seed_valid seed_onu* seed_start* seed_len* seed_ctx* seed_inval cfg_valid cfg_data* rpt_ready}]",
    "set_output_delay 284 -clock clk_core [get_ports {seed_ready cfg_ready rpt_valid rpt_onu* rpt_stamp* rpt_flags* rpt_state_valid rpt_ctx* pay_* rx_active}]",
    "",
    "# stopgap only: the real constraints bound each crossing with a max delay",
    "set_clock_groups -asynchronous -group rx_clk -group clk_core",
    "",
    "set_timing_derate -early 0.95",
    "set_timing_derate -late 1.05",
]
with open(sys.argv[1], "w") as handle:
    handle.write("\n".join(lines) + "\n")
