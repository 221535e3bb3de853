source $::env(FLOW_COMMON)/session.tcl
flow_open $::env(FLOW_STAGE_IN)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the fillers must leave the routing as clean as they found it
detailed_route -check_only -output_drc $::flow_reports/fill_drc.rpt
set violations [detailed_route_num_drvs]
puts "summary $::env(FLOW_STAGE_OUT) router violations $violations"
if {$violations > 0} {
  error "the fillers leave $violations router violations"
}

flow_save $::env(FLOW_STAGE_OUT)
