set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

# clocks, with the setup uncertainty of each side kept for the bus skew checks of the crossings
array set setup_uncertainty {rx 35 core 20}

create_clock -name rx_clk -period 1280 [get_ports rx_clk]
set_clock_uncertainty -setup $setup_uncertainty(rx) [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

create_clock -name clk_core -period 709 [get_ports clk_core]
set_clock_uncertainty -setup $setup_uncertainty(core) [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# scan inputs are static outside scan shift, and no flop takes SI while scan_en is low
set_case_analysis 0 [get_ports scan_in*]

source $here/bmrx_common.sdc

# Samples come straight from the top's pins, where the top has no rx_clk register to take a mean arrival from, so the
# budget counts from the rx_clk pin here too and the partition's own tree latency is covered by its hold repair.
set_input_delay -clock rx_clk -max 576 [get_ports rx_data*]
set_input_delay -clock rx_clk -min 0 [get_ports rx_data*]
set rx_outside [at_mean_arrival rx_clk]

# north edge, registered in the top's slice
set core_outside [at_mean_arrival clk_core]
set north_inputs [get_ports {core_rst_n seed_valid seed_onu* seed_start* seed_len* seed_ctx* seed_inval cfg_valid cfg_data* rpt_ready}]
set_input_delay {*}$core_outside -max 260 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs

set north_outputs [get_ports {rx_active seed_ready cfg_ready rpt_valid rpt_onu* rpt_stamp* rpt_flags* rpt_state_valid rpt_ctx* pay_valid pay_data* pay_tag*}]
set_output_delay {*}$core_outside -max 300 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# Scan outputs carry no data in this mode. Each is timed against its own chain's clock with the north budget, so that
# no output is left without a delay.
set_output_delay {*}$rx_outside -max 300 [get_ports {scan_out[0]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -max 300 [get_ports {scan_out[1]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[1]}]

# the clocks are asynchronous, so every crossing keeps a max delay and no hold check
source $here/bmrx_port.crossings.sdc
