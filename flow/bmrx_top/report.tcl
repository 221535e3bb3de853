set db_in $::env(TOP_DB_IN)
source $::env(TOP_SCRIPTS)/load.tcl

set report_dir $::env(TOP_BUILD)/reports
file mkdir $report_dir
file delete $report_dir/placed_paths.rpt
set out [open $report_dir/placed.rpt w]

# the strip starts at the partitions' north edge, the south band ends at their south edge, and the rows between
# are the AHB column
set strip_y0 0
set band_y1 [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_PORT_CELL)} {
    set strip_y0 [expr {max($strip_y0, [[$inst getBBox] yMax])}]
    set band_y1 [expr {min($band_y1, [[$inst getBBox] yMin])}]
  }
}
proc part_of {box} {
  if {[$box yMin] >= $::strip_y0} {
    return strip
  }
  return [expr {[$box yMax] <= $::band_y1 ? "south" : "column"}]
}
array set row_area {strip 0.0 column 0.0 south 0.0}
foreach row [$block getRows] {
  set box [$row getBBox]
  set part [part_of $box]
  set row_area($part) [expr {$row_area($part) + double([$box dx]) * [$box dy]}]
}
array set cell_area {strip 0.0 column 0.0 south 0.0}
array set cell_count {strip 0 column 0 south 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set part [part_of [$inst getBBox]]
  set cell_area($part) [expr {$cell_area($part) + double([$master getWidth]) * [$master getHeight]}]
  incr cell_count($part)
}
foreach part {strip column south} {
  puts $out [format "%-6s %6d cells, %9.1f um2 of %9.1f um2 rows, utilization %.1f%%" $part $cell_count($part) \
    [expr {$cell_area($part) / $dbu / $dbu}] [expr {$row_area($part) / $dbu / $dbu}] \
    [expr {100.0 * $cell_area($part) / max(1.0, $row_area($part))}]]
}

# share of each threshold flavour among the logic cells, taps left out
array set flavour {R 0 L 0 SL 0}
set logic 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag] && ![string match TAPCELL* $name]} {
    incr flavour($tag)
    incr logic
  }
}
puts $out [format "flavours: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of %d cells" \
  [expr {100.0 * $flavour(R) / $logic}] [expr {100.0 * $flavour(L) / $logic}] [expr {100.0 * $flavour(SL) / $logic}] $logic]

# setup at the slow corner, worst path and total negative slack of each clock
estimate_parasitics -placement
puts $out ""
puts $out [format "%-12s %10s %10s %8s" clock "wns (ps)" "tns (ps)" failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $out [format "%-12s %10s" $name "no paths"]
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $out [format "%-12s %10.1f %10.1f %8d" $name $worst $total $failing]
}
close $out

foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -fields {slew cap fanout} -digits 1 \
    >> $report_dir/placed_paths.rpt
}

# congestion from a trial global route, which is not saved
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
