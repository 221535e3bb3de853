source [file dirname [info script]]/scan_shift_open.tcl

set_mode scan_shift
set reference [lindex [at_mean_arrival scan_clk] end]
set_mode func

set lines [source_lines]
lappend lines "level $level, scan shift with scan_en held at 1 as the committed SDC has it, unless named free"

# early and late scan_clk arrival of the port delays' reference register
set arrivals {}
foreach corner $corners {
  with_output_to_variable text [list report_arrival -scene scan_$corner -digits 1 $reference]
  regexp {\(scan_clk \^\) r ([0-9.-]+:[0-9.-]+)} $text -> arrival
  lappend arrivals "scan_$corner $arrival ps"
}
lappend lines "shift port delays refer to [get_full_name $reference], [join $arrivals {, }]"

# registers, those behind a clock gate, and those with a rising scan_clk edge at their clock pin
set registers {}
set gate_of [dict create]
foreach inst [all_registers -edge_triggered -cells] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    continue
  }
  lappend registers $inst
  set gate [clock_gate_of $inst]
  if {$gate ne ""} {
    dict set gate_of [get_full_name $inst] $gate
  }
}

proc clocked_count {registers scene} {
  set count 0
  set gated 0
  foreach inst $registers {
    set pin [get_pins [get_full_name $inst]/CLK]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\(scan_clk \^\) r [0-9.-]+:[0-9.-]+} $text]} {
      incr count
      if {[dict exists $::gate_of [get_full_name $inst]]} {
        incr gated
      }
    }
  }
  return [list $count $gated]
}

set gates [lsort -unique [dict values $gate_of]]
lappend lines [format "registers %d, %d of them behind %d clock gates" [llength $registers] [dict size $gate_of] \
  [llength $gates]]
foreach state {1 free} {
  hold_scan_enable $state
  foreach scene {scan_SS scan_FF} {
    lassign [clocked_count $registers $scene] count gated
    lappend lines [format "scan_en %s, %s: %d registers clocked by the rising scan_clk edge, %d of them gated" \
      $state $scene $count $gated]
  }
}
hold_scan_enable 1

# Endpoints of each scene and side by the kind of pin they end at. The scan flops keep a check at D with SE at 1,
# because their Liberty has an unconditional check beside the two that need SE low.
proc endpoint_kinds {scene side} {
  set kinds [dict create]
  set worst ""
  set total 0
  foreach path [find_timing_paths -scene $scene -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -sort_by_slack] {
    if {$worst eq ""} {
      set worst [get_property $path slack]
    }
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      set kind port
    } else {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      set kind [expr {[$master isBlock] ? "macro pin" : [get_property $pin lib_pin_name]}]
    }
    dict incr kinds $kind
    incr total
  }
  set parts [lmap {kind count} [lsort -stride 2 -index 0 $kinds] {string cat "$kind $count"}]
  return [format "worst %.1f ps over %d endpoints (%s)" $worst $total [join $parts {, }]]
}

foreach state {1 free} {
  hold_scan_enable $state
  foreach {scene side} {scan_SS max scan_FF max scan_SS min scan_FF min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    lappend lines "scan_en $state, $scene $check: [endpoint_kinds $scene $side]"
  }
}
hold_scan_enable 1

# shift slack into gated registers: the worst at FF hold and at SS setup, and those named by the make target
set hold_ff [endpoint_slacks scan_FF min]
set hold_ss [endpoint_slacks scan_SS min]
set setup_ss [endpoint_slacks scan_SS max]
set setup_ff [endpoint_slacks scan_FF max]
set timed 0
foreach name [dict keys $gate_of] {
  if {[dict exists $hold_ff $name/SI] && [dict exists $setup_ss $name/SI]} {
    incr timed
  }
}
lappend lines "gated registers with shift hold and setup checks at SI: $timed of [dict size $gate_of]"

proc worst_gated {slacks count} {
  set found {}
  foreach name [dict keys $::gate_of] {
    if {[dict exists $slacks $name/SI]} {
      lappend found [list $name [dict get $slacks $name/SI]]
    }
  }
  return [lmap entry [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]] {lindex $entry 0}]
}

set chosen [concat [worst_gated $hold_ff 4] [worst_gated $setup_ss 3]]
foreach pattern [split $::env(SCAN_SHIFT_REGISTERS)] {
  if {$pattern eq ""} {
    continue
  }
  foreach inst [get_cells -quiet $pattern] {
    if {[dict exists $gate_of [get_full_name $inst]]} {
      lappend chosen [get_full_name $inst]
    }
  }
}
lappend lines "" [format "%-58s %-34s %8s %8s %8s %8s %8s" register gate "hold FF" "hold SS" "setup SS" "setup FF" \
  "D hold FF"]
foreach name [lsort -unique $chosen] {
  lappend lines [format "%-58s %-34s %8s %8s %8s %8s %8s" $name [string map {\\ {}} [dict get $gate_of $name]] \
    [format_slack $hold_ff $name/SI] [format_slack $hold_ss $name/SI] [format_slack $setup_ss $name/SI] \
    [format_slack $setup_ff $name/SI] [format_slack $hold_ff $name/D]]
}
lappend lines "slacks in ps at SI, the shift path, and the functional D check in the last column"

set channel [open $::env(SCAN_SHIFT_OUT) w]
puts $channel [join $lines \n]
puts $channel ""
close $channel
foreach name [lrange [lsort -unique $chosen] 0 1] {
  report_checks -scene scan_FF -path_delay min -to [get_pins $name/SI] -format full_clock_expanded \
    >> $::env(SCAN_SHIFT_OUT)
}
report_checks -scene scan_FF -path_delay min -group_path_count 5 -format end >> $::env(SCAN_SHIFT_OUT)
report_checks -scene scan_SS -path_delay min -group_path_count 5 -format end >> $::env(SCAN_SHIFT_OUT)
foreach line $lines {
  puts "scan shift $level: $line"
}
