source $::env(TOP_SCRIPTS)/corners.tcl
corner_open $::env(TOP_DB_IN)

lassign [split $::env(TOP_SIGNAL_LAYERS) -] bottom_layer top_layer
set drc_report $::env(TOP_REPORTS)/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]

# the database is saved ahead of extraction, which may drop the router's patches
write_db $::env(TOP_DB_OUT)

extract_parasitics -for_timing -ext_model_file $::env(TOP_RCX_RULES)
if {[kept_slack max] < 0 || [kept_slack min] < 0} {
  top_hook routed_repair $::env(TOP_RCX_RULES) $drc_report $::env(TOP_REPAIR_SETUP_MARGIN) \
    $::env(TOP_REPAIR_HOLD_MARGIN)
  set violations [detailed_route_num_drvs]
  write_db $::env(TOP_DB_OUT)
  extract_parasitics -for_timing -ext_model_file $::env(TOP_RCX_RULES)
}

set faults [top_hook wiring_faults]
set routed [design_is_routed -verbose]
puts "summary 5_2_route router violations $violations, wiring faults $faults, routed $routed"
corner_report 5_2_route
puts [format "summary 5_2_route worst setup %.1f ps, worst hold %.1f ps (paths at %s left out)" \
  [kept_slack max] [kept_slack min] [join $::env(TOP_GATE_LEFT_OUT) {, }]]

if {$violations > 0 || ($faults ne "" && $faults > 0) || !$routed} {
  error "routing is not clean: $violations violations, $faults wiring faults"
}
