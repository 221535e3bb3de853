set flow_corners {SS FF}
set flow_scenes [concat $flow_corners [lmap corner $flow_corners {string cat scan_ $corner}]]

# both corners of the functional mode, and the scan shift mode beside them, whose hold checks from scan_in exist
# only there
proc corner_open {stage {spef ""}} {
  define_corners {*}$::flow_corners
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_CELL_LEFS) {
    read_lef $lef
  }
  foreach corner $::flow_corners {
    foreach lib $::env(FLOW_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::flow_results/$stage.odb

  # the same extraction serves both corners, since the kit has one set of rules
  if {$spef ne ""} {
    foreach corner $::flow_corners {
      read_spef -corner $corner $spef
    }
  }

  # the SDC places its port delays at the mean arrival of the tree only once this is set and its mode has scenes
  set ::clock_tree_built 1
  read_sdc -mode func $::env(FLOW_SDC)
  set_mode scan_shift
  foreach corner $::flow_corners {
    define_scene scan_$corner -mode scan_shift -liberty $::env(FLOW_LIBS_$corner)
  }
  read_sdc -mode scan_shift $::env(FLOW_SDC_SCAN)
  # The stages time the shift mode with scan_en free, as the layout was built. Held at 1, as sign-off holds it, the
  # gates still pass the shift clock, and the scan flops' D checks stay, since their Liberty checks D whatever SE is.
  unset_case_analysis [get_ports scan_en]
  foreach mode {scan_shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }

  source $::env(FLOW_RC_TCL)
  set_dont_use $::env(FLOW_DONT_USE)
  flow_hook after_constraints
}

# earliest and latest register latency, each pin's latency taken midway between its early and late arrival
proc clock_spread {clock {corner ""}} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  set head "([get_name $clock] ^) r "
  set latencies {}
  set latest 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0} {
      continue
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend latencies [expr {($early + $late) / 2.0}]
      set latest [expr {max($latest, $late)}]
    }
  }
  return [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $latest [llength $latencies]]
}

proc group_slack {group corner side} {
  set paths [find_timing_paths -path_group $group -scene $corner -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  set worst [expr {[[lindex $paths 0] slack] * 1e12}]
  set total 0.0
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

# cells without taps and fillers, their area, their SLVT share, and the utilization of the core by cells and taps
proc cell_summary {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set count 0
  set slvt 0
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    if {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  return [list $count $cell_area [expr {100.0 * $slvt / $count}] [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
}

# slack, tree latency and skew for each clock and corner, in the stage report and as summary lines
proc corner_report {stage} {
  lassign [cell_summary] count cell_area slvt utilization
  set lines [list [format "cells %d, cell area %.1f um2, slvt %.1f%% of cells, utilization %.1f%% with taps" \
    $count $cell_area $slvt $utilization]]
  foreach corner $::flow_corners {
    lappend lines [format "%s: worst setup %.1f ps (tns %.1f), worst hold %.1f ps (tns %.1f)" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      lassign [group_slack $name $corner max] setup setup_total
      lassign [group_slack $name $corner min] hold hold_total
      lassign [clock_spread $clock $corner] earliest latest insertion sinks
      set slacks [format "setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $setup $setup_total $hold $hold_total]
      lappend lines [format "%s %s: %s, insertion %.1f ps, skew %.1f ps over %d registers" \
        $corner $name $slacks $insertion [expr {$latest - $earliest}] $sinks]
    }
  }

  foreach corner $::flow_corners {
    lappend lines [format "scan shift %s: worst setup %.1f ps, worst hold %.1f ps (tns %.1f)" $corner \
      [worst_slack -max -scene scan_$corner] [worst_slack -min -scene scan_$corner] \
      [total_negative_slack -min -scene scan_$corner]]
  }

  set out $::flow_reports/${stage}_corners.rpt
  set channel [open $out w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines {
    puts "summary $stage $line"
  }
  foreach corner $::flow_corners {
    report_clock_latency -scene $corner >> $out
    report_checks -scene scan_$corner -path_delay min -group_path_count 3 -format end >> $out
    report_checks -scene $corner -path_delay min -group_path_count 3 -format end >> $out
    report_checks -scene $corner -path_delay max -group_path_count 3 >> $out
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
  report_power -scene [lindex $::flow_corners 0] >> $out
}
