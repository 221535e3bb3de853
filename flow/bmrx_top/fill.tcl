set db_in $::env(TOP_DB_IN)
source $::env(TOP_SCRIPTS)/load.tcl
source $::env(TOP_SCRIPTS)/corners.tcl

filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement

# the fillers must leave the routing as clean as they found it
set violations [top_hook route_markers $::env(TOP_REPORTS)/fill_drc.rpt]
puts "summary 5_3_fill router violations $violations"
if {$violations ne "" && $violations > 0} {
  error "the fillers leave $violations router violations"
}

write_db $::env(TOP_DB_OUT)
