set flow_results $::env(FLOW_RESULTS)
set flow_reports $::env(FLOW_REPORTS)
file mkdir $flow_results $flow_reports

if {[info exists ::env(FLOW_TOOL_HOOK)] && [file exists $::env(FLOW_TOOL_HOOK)]} {
  source $::env(FLOW_TOOL_HOOK)
}

proc flow_hook {name} {
  if {[llength [info procs tool_$name]] > 0} {
    tool_$name
  }
}

proc flow_read_cells {{corner SS}} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_CELL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(FLOW_LIBS_$corner) {
    read_liberty $lib
  }
}

proc flow_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  read_sdc $sdc
  source $::env(FLOW_RC_TCL)
  set_dont_use $::env(FLOW_DONT_USE)
  flow_hook after_constraints
}

proc flow_open {stage {corner SS}} {
  flow_read_cells $corner
  read_db $::flow_results/$stage.odb
  flow_constraints
}

proc flow_save {stage} {
  write_db $::flow_results/$stage.odb
}

proc flow_placed_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [list $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
}

proc flow_vt_share {tag} {
  set total 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $name] || [string match TAPCELL* $name]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_$tag $name]} {
      incr count
    }
  }
  if {$total == 0} {
    return 0.0
  }
  return [expr {100.0 * $count / $total}]
}

proc flow_clock_slacks {} {
  set result {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack]
    if {[llength $paths] > 0} {
      lappend result $name [expr {[[lindex $paths 0] slack] * 1e12}]
    }
  }
  return $result
}

proc flow_report {stage} {
  lassign [flow_placed_utilization] cell_area core_area utilization
  set summary [list [format "utilization %.1f%% (cells and taps %.1f um2, core %.1f um2)" $utilization $cell_area $core_area]]
  lappend summary [format "slvt %.1f%% of cells" [flow_vt_share SL]]
  foreach {clock slack} [flow_clock_slacks] {
    lappend summary [format "worst setup slack %s %.1f ps" $clock $slack]
  }
  set out $::flow_reports/$stage.rpt
  set channel [open $out w]
  puts $channel [join $summary \n]
  close $channel
  puts "summary $stage: [join $summary {, }]"

  report_design_area >> $out
  report_tns >> $out
  report_checks -path_delay max -group_path_count 10 -format end >> $out
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $out
  report_power >> $out
}
