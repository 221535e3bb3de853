source $::env(TOP_SCRIPTS)/corners.tcl
source $::env(TOP_SCRIPTS)/../common/vt_recover.tcl

# the routed database with the kit's extraction, both corners and both modes
corner_open $::env(TOP_DB_IN)
extract_parasitics -for_timing -ext_model_file $::env(TOP_RCX_RULES)

set ::env(VT_RECOVER_COUPLING) $::env(TOP_VT_RECOVER_COUPLING)
vt_recover {SS scan_SS} {SS FF scan_SS scan_FF} $::env(TOP_VT_RECOVER_MARGIN) $::env(TOP_VT_RECOVER_FLOOR) \
  [lmap pass $::env(TOP_VT_RECOVER_PASSES) {split $pass :}]
write_db $::env(TOP_DB_OUT)
