source $::env(TOP_SCRIPTS)/corners.tcl

# parasitics come before the constraints, so that the port delays refer to the routed tree
corner_open $::env(TOP_BUILD)/final.odb $::env(TOP_BUILD)/final.spef

# scan shift as sign-off times it, with scan_en held at 1 as the committed SDC has it
set_mode scan_shift
set_case_analysis 1 [get_ports scan_en]
set_mode func

corner_report final

set out $::env(TOP_REPORTS)/final_wires.rpt
report_wire_length -summary -detailed_route > $out
report_cell_usage >> $out

# slew, load and fanout limits in every scene, scan_en with the edges that it has between modes
set limits $::env(TOP_REPORTS)/final_limits.rpt
file delete $limits
set violations 0
with_scan_enable_free {
  foreach scene [get_scenes] {
    with_output_to_variable text {
      report_check_types -scenes [get_name $scene] -max_slew -max_capacitance -max_fanout -violators -digits 1
    }
    set count [regexp -all {\(VIOLATED\)} $text]
    puts "summary final [get_name $scene]: $count pins over their slew, load or fanout limit"
    incr violations $count
    set channel [open $limits a]
    puts $channel "scene [get_name $scene]\n$text"
    close $channel
  }
}
if {$violations > 0} {
  error "$violations pins over their limits, listed in $limits"
}
