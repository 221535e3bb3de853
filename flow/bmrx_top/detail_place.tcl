set db_in $::env(TOP_DB_IN)
source $::env(TOP_SCRIPTS)/load.tcl

# slew, load and fanout first: the scan enable reaches every flop of the top
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

source $::env(TOP_SCRIPTS)/rail_ends.tcl

write_db $::env(TOP_DB_OUT)
write_def $::env(TOP_DEF_OUT)
