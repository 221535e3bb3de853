source $::env(FLOW_COMMON)/session.tcl
source [file dirname [info script]]/corners.tcl

# parasitics come before the constraints, so that the port delays refer to the routed tree
corner_open final $::flow_results/final.spef

# The shift scenes are defined after the SPEF is read, so they get it here. The shift SDC is then read again, so that
# its port delays refer to the register nearest the mean arrival on the routed tree, as sign-off picks it, and it holds
# scan_en at 1 as sign-off does.
foreach corner $flow_corners {
  read_spef -corner scan_$corner $::flow_results/final.spef
}
set_mode scan_shift
read_sdc -mode scan_shift $::env(FLOW_SDC_SCAN)
set_propagated_clock [all_clocks]
set_mode func

corner_report final

set out $::flow_reports/final_wires.rpt
report_wire_length -summary -detailed_route > $out
report_cell_usage >> $out
