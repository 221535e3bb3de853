source $::env(FLOW_COMMON)/session.tcl
flow_open $::env(FLOW_STAGE_IN)

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

flow_save $::env(FLOW_STAGE_OUT)
write_def $::flow_results/placed.def

estimate_parasitics -placement
flow_report $::env(FLOW_STAGE_OUT)

# congestion from a trial global route, which is not saved
global_route -allow_congestion -congestion_report_file $::flow_reports/congestion.rpt -verbose
