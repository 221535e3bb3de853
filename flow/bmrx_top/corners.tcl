set top_corners {SS FF}

# kit cells, the SRAM and the partition view of one corner
proc corner_libs {corner} {
  return [concat $::env(TOP_${corner}_LIBS) [list $::env(TOP_SRAM_LIB) $::env(TOP_PORT_LIB_$corner)]]
}

# Both corners of the functional mode and the scan shift mode beside them, because the hold checks from scan_in
# exist only in scan shift. The port delays follow the built tree once ::clock_tree_built is set.
proc corner_open {db {spef ""}} {
  define_corners {*}$::top_corners
  read_db $db
  foreach corner $::top_corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }

  # the kit has one set of extraction rules, so one SPEF serves both corners
  if {$spef ne ""} {
    foreach corner $::top_corners {
      read_spef -corner $corner $spef
    }
  }

  set ::clock_tree_built 1
  read_sdc -mode func $::env(TOP_SDC)
  set_mode scan_shift
  foreach corner $::top_corners {
    define_scene scan_$corner -mode scan_shift -liberty [corner_libs $corner]
  }
  read_sdc -mode scan_shift $::env(TOP_SDC_SCAN)
  # The stages time the shift mode with scan_en free, as the layout was built. Held at 1, as sign-off holds it, the
  # gates still pass the shift clock, and the scan flops' D checks stay, since their Liberty checks D whatever SE is.
  # Only the SRAM write gates close then.
  unset_case_analysis [get_ports scan_en]
  foreach mode {scan_shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }

  source $::env(TOP_PLATFORM)/setRC.tcl
  set_dont_use $::env(TOP_LAYOUT_DONT_USE)

  # the platform gives the bump layers no resistance; these are the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  if {[info exists ::env(FLOW_TOOL_HOOK)] && [file exists $::env(FLOW_TOOL_HOOK)]} {
    source $::env(FLOW_TOOL_HOOK)
    if {[llength [info procs tool_after_constraints]] > 0} {
      tool_after_constraints
    }
  }
  set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_TREE_LAYERS)
  set_wire_rc -clock -layer $::env(TOP_TREE_WIRE_LAYER)

  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
}

# Runs a script with the case analysis on scan_en lifted in both modes (the stages' shift mode has none), so that
# its tree shows the edges it will have when the mode changes, and puts the case analysis back as each mode had it.
proc with_scan_enable_free {body} {
  set pin [sta::get_port_pin_error port [get_ports scan_en]]
  set held {}
  foreach mode {scan_shift func} {
    set_mode $mode
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      lappend held $mode $value
      unset_case_analysis [get_ports scan_en]
    } elseif {$mode eq "func"} {
      error "scan_en is not held in mode $mode"
    }
  }
  catch {uplevel 1 $body} result options
  foreach {mode value} $held {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
  }
  return -options $options $result
}

# the router's own steps, where the session has them
proc top_hook {name args} {
  if {[llength [info procs tool_$name]] == 0} {
    return {}
  }
  return [tool_$name {*}$args]
}

# early and late arrival of the rising clock at a pin, in ps
proc pin_arrival {pin {scene ""} {clock_name clk_core}} {
  set option [expr {$scene eq "" ? {} : [list -scene $scene]}]
  set clock [get_name [lindex [get_clocks $clock_name] 0]]
  with_output_to_variable text [list report_arrival {*}$option -digits 3 $pin]
  set at [string first "($clock ^) r " $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length "($clock ^) r "]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# min and max clock tree path of a view's clock pin at an input slew, from its Liberty table
proc view_tree_path {lib_file pin slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $pin"
  }
  set result {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set pattern "lu_table_template\\($template\\)"
    append pattern {\s*\{[^\}]*index_1\("([^"]+)"\)}
    regexp $pattern $text -> index
    set slews [split $index ,]
    set delays [split $values ,]
    set value [lindex $delays end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      set low [lindex $slews [expr {$i - 1}]]
      set high [lindex $slews $i]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set first [lindex $delays [expr {$i - 1}]]
        set value [expr {$first + $share * ([lindex $delays $i] - $first)}]
        break
      }
    }
    lappend result $value
  }
  return $result
}

# clk_core latency of every top register clock pin and of each partition's registers by its view, in ps, each
# midway between early and late, as the port budgets take them; clock gates and SRAMs are no registers here
proc core_latencies {corner} {
  set registers {}
  set latest 0.0
  foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [pin_arrival $pin $corner]
    if {$arrival eq ""} {
      continue
    }
    lassign $arrival early late
    lappend registers [expr {($early + $late) / 2.0}]
    set latest [expr {max($latest, $late)}]
  }
  set partitions {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TOP_PORT_CELL)} {
      continue
    }
    set pin [get_pins [string map {\\ {}} [$inst getName]]/clk_core]
    lassign [pin_arrival $pin $corner] early late
    set slew [get_property $pin slew_max]
    lassign [view_tree_path $::env(TOP_PORT_LIB_$corner) clk_core $slew] inside_min inside_max
    lappend partitions [list [$inst getName] [expr {($early + $inside_min + $late + $inside_max) / 2.0}] \
      [expr {$late + $inside_max}]]
    set latest [expr {max($latest, $late + $inside_max)}]
  }
  return [list $registers $partitions $latest]
}

proc group_slack {group scene side} {
  set paths [find_timing_paths -path_group $group -scene $scene -path_delay $side \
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

proc format_slack {pair} {
  if {$pair eq ""} {
    return "no paths"
  }
  return [format "%.1f ps (tns %.1f)" {*}$pair]
}

# slack of every clock at both corners, clk_core latency and skew with and without the partitions, scan shift
proc corner_report {stage} {
  set lines {}
  set count 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    incr count
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  lappend lines [format "cells %d, slvt %.1f%% of cells" $count [expr {100.0 * $slvt / $count}]]

  foreach corner $::top_corners {
    lappend lines [format "%s: worst setup %.1f ps (tns %.1f), worst hold %.1f ps (tns %.1f)" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set setup [format_slack [group_slack $name $corner max]]
      set hold [format_slack [group_slack $name $corner min]]
      lappend lines "$corner $name: setup $setup, hold $hold"
    }
    lassign [core_latencies $corner] registers partitions latest
    set top_min [tcl::mathfunc::min {*}$registers]
    set top_max [tcl::mathfunc::max {*}$registers]
    set all [concat $registers [lmap entry $partitions {lindex $entry 1}]]
    lappend lines [format "%s clk_core: insertion %.1f ps, top skew %.1f ps over %d registers (%.1f to %.1f ps),\
 skew with partitions %.1f ps" $corner $latest [expr {$top_max - $top_min}] [llength $registers] $top_min $top_max \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    set each [lmap entry $partitions {format {%s %.1f} {*}[lrange $entry 0 1]}]
    lappend lines "$corner clk_core partitions: [join $each {, }]"
  }
  foreach corner $::top_corners {
    lappend lines [format "scan shift %s: worst setup %.1f ps, worst hold %.1f ps (tns %.1f)" $corner \
      [worst_slack -max -scene scan_$corner] [worst_slack -min -scene scan_$corner] \
      [total_negative_slack -min -scene scan_$corner]]
  }

  set out $::env(TOP_REPORTS)/${stage}_corners.rpt
  set channel [open $out w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines {
    puts "summary $stage $line"
  }
  foreach corner $::top_corners {
    report_clock_skew -clock clk_core -include_internal_latency -scenes $corner >> $out
    report_checks -scene $corner -path_delay max -group_path_count 3 -format end >> $out
    report_checks -scene $corner -path_delay min -group_path_count 3 -format end >> $out
    report_checks -scene $corner -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $out
    report_checks -scene scan_$corner -path_delay min -group_path_count 3 -format end >> $out
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
}

# Worst slack in ps of one side over every scene, leaving out paths that start or end at the named ports and pins.
# Those are port budgets that no repair at this level can meet, so they must not hold up routing.
proc kept_slack {side} {
  set worst {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach path [find_timing_paths -scene $name -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack] {
      set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      set left_out 0
      foreach pattern $::env(TOP_GATE_LEFT_OUT) {
        foreach end $ends {
          if {[string match $pattern $end]} {
            set left_out 1
          }
        }
      }
      if {!$left_out} {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        break
      }
    }
  }
  return [expr {$worst eq "" ? 0.0 : $worst}]
}
