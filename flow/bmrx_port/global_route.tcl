source $::env(FLOW_COMMON)/session.tcl
source [file dirname [info script]]/corners.tcl
corner_open $::env(FLOW_STAGE_IN)

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

global_route -allow_congestion
estimate_parasitics -global_routing
repair_design
repair_timing -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(REPAIR_HOLD_MARGIN)
detailed_placement
check_placement

# the repair added and moved cells, and a full route is only seconds here, so the routes are made again
tee -variable route_log {
  global_route -allow_congestion -congestion_report_file $::flow_reports/congestion_route.rpt -verbose
}
estimate_parasitics -global_routing

flow_save $::env(FLOW_STAGE_OUT)

set overflow -1
regexp {\nTotal\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
puts "summary $::env(FLOW_STAGE_OUT) overflow $overflow"
corner_report $::env(FLOW_STAGE_OUT)

# the tree and timing are judged here, ahead of detailed routing
set worst_setup [tcl::mathfunc::min {*}[lmap scene $flow_scenes {worst_slack -max -scene $scene}]]
set worst_hold [tcl::mathfunc::min {*}[lmap scene $flow_scenes {worst_slack -min -scene $scene}]]
if {$overflow != 0} {
  error "global route ends with an overflow of $overflow"
}
if {$worst_setup < $::env(ROUTE_START_SLACK) || $worst_hold < $::env(ROUTE_START_SLACK)} {
  error "timing at global route is not near closure (setup $worst_setup ps, hold $worst_hold ps)"
}
