source $::env(FLOW_COMMON)/session.tcl
source [file dirname [info script]]/corners.tcl
corner_open $::env(FLOW_STAGE_IN)

lassign [split $::env(ROUTE_SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $::flow_reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]

# the database is saved ahead of extraction, which may drop the router's patches
flow_save $::env(FLOW_STAGE_OUT)

extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)
set worst_setup [tcl::mathfunc::min {*}[lmap scene $flow_scenes {worst_slack -max -scene $scene}]]
set worst_hold [tcl::mathfunc::min {*}[lmap scene $flow_scenes {worst_slack -min -scene $scene}]]
if {$worst_setup < 0 || $worst_hold < 0} {
  repair_routed_timing -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(REPAIR_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(FLOW_RCX_RULES)] \
    -route_args [list -output_drc $::flow_reports/route_drc.rpt]
  set violations [detailed_route_num_drvs]
  flow_save $::env(FLOW_STAGE_OUT)
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_RCX_RULES)
}

set faults [check_wiring]
set routed [design_is_routed -verbose]
puts "summary $::env(FLOW_STAGE_OUT) router violations $violations, wiring faults $faults, routed $routed"
corner_report $::env(FLOW_STAGE_OUT)

if {$violations > 0 || $faults > 0 || !$routed} {
  error "routing is not clean: $violations violations, $faults wiring faults"
}
