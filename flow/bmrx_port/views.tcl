source $::env(FLOW_COMMON)/session.tcl

# the views carry the library's own delays, without the router's sign-off factors
proc flow_hook {name} {}

# the top times its own drivers, so the partition's ports take none
rename set_driving_cell {}
proc set_driving_cell {args} {}

# the routed tree with its extracted wires, read ahead of the constraints so that port delays refer to it
set corner $::env(VIEW_CORNER)
flow_read_cells $corner
read_db $::flow_results/$::env(FLOW_STAGE_IN).odb
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
flow_constraints
set_propagated_clock [all_clocks]

write_timing_model -library_name bmrx_port_$corner -cell_name bmrx_port $::flow_results/bmrx_port_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::flow_results/bmrx_port.lef
}
