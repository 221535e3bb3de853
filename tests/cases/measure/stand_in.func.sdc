set here [file dirname [info script]]

if {![info exists core_period]} {
  set core_period 709
}
array set setup_uncertainty {core 20 rx 35}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $setup_uncertainty(core) [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name rx_clk$port -period 1280 [get_ports rx_clk$port]
  set_clock_uncertainty -setup $setup_uncertainty(rx) [get_clocks rx_clk$port]
  set_clock_uncertainty -hold 8 [get_clocks rx_clk$port]
}

# the stand-in's own pins stay untimed, as no path of interest starts or ends there
set_case_analysis 0 [get_ports scan_en*]
set_case_analysis 0 [get_ports scan_in*]

source $here/../../../constraints/bmrx_common.sdc
