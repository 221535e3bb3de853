source $::env(FLOW_COMMON)/session.tcl
source [file dirname [info script]]/corners.tcl

# parasitics come before the constraints, so that the port delays refer to the routed tree
corner_open final $::flow_results/final.spef

# scan shift as sign-off times it, with scan_en held at 1 as the committed SDC has it
set_mode scan_shift
set_case_analysis 1 [get_ports scan_en]
set_mode func

corner_report final

set out $::flow_reports/final_wires.rpt
report_wire_length -summary -detailed_route > $out
report_cell_usage >> $out
