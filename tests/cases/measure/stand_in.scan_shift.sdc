set here [file dirname [info script]]

array set setup_uncertainty {core 60 rx 60}
create_clock -name scan_clk -period 5000 [get_ports {clk_core rx_clk*}]
set_clock_uncertainty -setup $setup_uncertainty(core) [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

set_case_analysis 1 [get_ports scan_en*]

source $here/../../../constraints/bmrx_common.sdc
