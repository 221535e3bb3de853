set corner $::env(VIEWS_CORNER)

# the routed top with its extracted wires, the partitions and SRAMs as their own views of this corner
read_db $::env(VIEWS_DB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)

# The chip times its own drivers, so the top's ports take none. Port delays follow the routed tree.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name bmrx_top_$corner -cell_name bmrx_top $::env(VIEWS_LIB_OUT)

if {[info exists ::env(VIEWS_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF_OUT)
}
