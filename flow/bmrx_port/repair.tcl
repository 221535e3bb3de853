source $::env(FLOW_COMMON)/session.tcl
source [file dirname [info script]]/corners.tcl
corner_open $::env(FLOW_STAGE_IN)

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# buffer_ports passes over inputs under case analysis (scan_en, scan_in), so every input that drives anything but
# a single buffer gets one here, kept by don't-touch because setup repair removes buffers put in by hand
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer \
    -net_name port_net]
  set_dont_touch $buffer
  puts "port buffer on [$port getName]"
}

# Setup repair also takes out the buffers of buffer_ports where an input drives a single register (rx_rst_n into its
# synchronizer), and the sign-off wants a buffer at every port: each input's own buffer is kept. The outputs' buffers
# stay free to be sized.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set_dont_touch [[[lindex $iterms 0] getInst] getName]
  }
}

repair_design
repair_timing -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(REPAIR_HOLD_MARGIN)
detailed_placement
check_placement

flow_save $::env(FLOW_STAGE_OUT)

estimate_parasitics -placement
corner_report $::env(FLOW_STAGE_OUT)
