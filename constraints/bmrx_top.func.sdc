set here [file dirname [info script]]
source /opt/signoff/sdc.tcl

# clocks, with the setup uncertainty of each side kept for the bus skew checks of the crossings
array set setup_uncertainty {core 20 rx 35 fabric 60}

create_clock -name clk_core -period 709 [get_ports clk_core]
set_clock_uncertainty -setup $setup_uncertainty(core) [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name rx_clk$port -period 1280 [get_ports rx_clk$port]
  set_clock_uncertainty -setup $setup_uncertainty(rx) [get_clocks rx_clk$port]
  set_clock_uncertainty -hold 8 [get_clocks rx_clk$port]
}

create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup $setup_uncertainty(fabric) [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# scan inputs are static outside scan shift, and no flop takes SI while scan_en is low
set_case_analysis 0 [get_ports scan_in*]

source $here/bmrx_common.sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Samples enter at the south edge. Scan outputs carry no data in this mode, and each is timed against its own chain's
# clock with the MAC's output budget, so that no output is left without a delay.
foreach port {0 1 2 3 4 5 6 7} {
  set rx_outside [at_mean_arrival rx_clk$port]
  set_input_delay {*}$rx_outside -max 576 [get_ports rx_data$port*]
  set_input_delay {*}$rx_outside -min 0 [get_ports rx_data$port*]

  set rx_chain [get_ports scan_out\[[expr {2 * $port}]\]]
  set_output_delay {*}$rx_outside -max 284 $rx_chain
  set_output_delay {*}$rx_outside -min 0 $rx_chain
}

# MAC, north edge
set core_outside [at_mean_arrival clk_core]
set mac_inputs [get_ports {gnt_valid* gnt_onu* gnt_start* gnt_len* ptm_valid ptm_time*}]
set_input_delay {*}$core_outside -max 284 $mac_inputs
set_input_delay {*}$core_outside -min 0 $mac_inputs

set mac_outputs [get_ports {gnt_ready* ptm_ready pay_* rpt_*}]
set_output_delay {*}$core_outside -max 284 $mac_outputs
set_output_delay {*}$core_outside -min 0 $mac_outputs

# AHB-Lite, west edge, with hresetn timed like the bus because it is released on a clk_fabric edge
set fabric_outside [at_mean_arrival clk_fabric]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs

set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan outputs of the core and fabric chains
set core_chains [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9] scan_out[11] scan_out[13] scan_out[15] scan_out[16]}]
set_output_delay {*}$core_outside -max 284 $core_chains
set_output_delay {*}$core_outside -min 0 $core_chains
set_output_delay {*}$fabric_outside -max 284 [get_ports {scan_out[17]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[17]}]

# the chains run from every partition to the west edge, about 700 um, and the chip samples scan_out only in scan
# shift (see the integration notes), so functional mode drops these paths; scan_shift times them at 1000 ps
set_false_path -to [get_ports scan_out*]

# the clocks are asynchronous, so every crossing keeps a max delay and no hold check
source $here/bmrx_top.crossings.sdc
