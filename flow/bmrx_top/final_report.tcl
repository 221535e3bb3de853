source $::env(TOP_SCRIPTS)/corners.tcl

# parasitics come before the constraints, so that the port delays refer to the routed tree
corner_open $::env(TOP_BUILD)/final.odb $::env(TOP_BUILD)/final.spef
corner_report final

set out $::env(TOP_REPORTS)/final_wires.rpt
report_wire_length -summary -detailed_route > $out
report_cell_usage >> $out
