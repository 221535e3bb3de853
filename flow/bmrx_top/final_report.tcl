source $::env(TOP_SCRIPTS)/corners.tcl

# parasitics come before the constraints, so that the port delays refer to the routed tree
corner_open $::env(TOP_BUILD)/final.odb $::env(TOP_BUILD)/final.spef

# The shift scenes are defined after the SPEF is read, so they get it here. The shift SDC is then read again, so that
# its port delays refer to the register nearest the mean arrival on the routed tree, as sign-off picks it, and it holds
# scan_en at 1 as sign-off does.
foreach corner $top_corners {
  read_spef -corner scan_$corner $::env(TOP_BUILD)/final.spef
}
set_mode scan_shift
read_sdc -mode scan_shift $::env(TOP_SDC_SCAN)
set_propagated_clock [all_clocks]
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
