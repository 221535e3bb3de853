set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

# The test clock controller drives the shift clock onto both clock pins. Both sides of every crossing then shift on
# scan_clk, whose setup uncertainty the bus skew checks of the crossings give back.
array set setup_uncertainty {rx 60 core 60}
create_clock -name scan_clk -period 5000 [get_ports {rx_clk clk_core}]
set_clock_uncertainty -setup $setup_uncertainty(core) [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# every scan flop shifts in this mode
set_case_analysis 1 [get_ports scan_en]

source $here/bmrx_common.sdc

# the tester drives and reads every port on the shift clock
set scan_outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {rx_data* core_rst_n seed_valid seed_onu* seed_start* seed_len* seed_ctx* seed_inval cfg_valid cfg_data* rpt_ready scan_in*}]
set_input_delay {*}$scan_outside -max 1000 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 1000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# The functional crossings become paths inside scan_clk between unbalanced trees. They keep their max delay without
# a hold check, because no scan flop captures D while scan_en is high, which the scan shift simulation asserts.
source $here/bmrx_port.crossings.sdc
