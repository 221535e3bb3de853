source $::env(FLOW_COMMON)/session.tcl
source [file dirname [info script]]/corners.tcl
source $::env(FLOW_COMMON)/vt_recover.tcl

# the routed database with the kit's extraction, both corners and both modes
corner_open $::env(FLOW_STAGE_IN)
extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)

vt_recover {SS scan_SS} $::flow_scenes $::env(VT_RECOVER_MARGIN) $::env(VT_RECOVER_FLOOR) \
  [lmap pass $::env(VT_RECOVER_PASSES) {split $pass :}]
puts "summary $::env(FLOW_STAGE_OUT): [cell_summary]"
flow_save $::env(FLOW_STAGE_OUT)
