if {[info exists db_in]} {
  read_db $db_in
} else {
  read_lef $::env(TOP_TECH_LEF)
  foreach lef $::env(TOP_CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(TOP_SRAM_LEF)
  read_lef $::env(TOP_PORT_LEF)
}

foreach lib $::env(TOP_SS_LIBS) {
  read_liberty $lib
}
read_liberty $::env(TOP_SRAM_LIB)
read_liberty $::env(TOP_PORT_LIB)

if {![info exists db_in]} {
  read_verilog $::env(TOP_NETLIST)
  link_design bmrx_top
}

read_sdc $::env(TOP_SDC)
source $::env(TOP_PLATFORM)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

if {[info exists ::env(FLOW_TOOL_HOOK)] && [file exists $::env(FLOW_TOOL_HOOK)]} {
  source $::env(FLOW_TOOL_HOOK)
  if {[llength [info procs tool_after_constraints]] > 0} {
    tool_after_constraints
  }
}

# tracks come with the floorplan
if {[info exists db_in]} {
  set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
