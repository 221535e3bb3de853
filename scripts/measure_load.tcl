source $::env(MEASURE_SETTINGS)
set reports $::env(MEASURE_REPORTS)

# libraries by corner, then the netlists linked into one hierarchy
define_corners {*}$measure(corners)
foreach corner $measure(corners) {
  foreach lib $measure(libs,$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach netlist $measure(netlists) {
  read_verilog $netlist
}
link_design $measure(top)

# one scene for each mode and corner, all defined before the parasitics so that every scene gets them
set scenes {}
foreach {mode sdc} $measure(modes) {
  set_mode $mode
  foreach corner $measure(corners) {
    define_scene ${mode}_$corner -mode $mode -liberty $measure(libs,$corner)
    lappend scenes $mode $corner ${mode}_$corner
  }
}

# the kit has one set of extraction rules, so one SPEF serves both corners
foreach {instance spef} $measure(parasitics) {
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

proc spef_name {name} {
  regsub -all {[^A-Za-z0-9_]} $name {\\&} escaped
  return $escaped
}

# Drivers without parasitics, by kind: an output on no net (open), the only pin of its net across every level
# (alone), or a driver whose net has other pins and yet no parasitics (missing). A driver that the timer finds
# annotated in part is always missing.
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set found {open {} alone {} missing {}}
  set partial 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[string match "Found * partially *" $name]} {
      set partial 1
    }
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin eq ""} {
      dict lappend found missing $name
      continue
    }
    # an open pin has no net, which some sessions give as NULL
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {{} NULL}} {
      dict lappend found open $pin
      continue
    }
    with_output_to_variable connections [list report_net [get_full_name $net]]
    if {!$partial && [regexp {Number of loads: 0\s} $connections] && [regexp {Number of pins: 1\s} $connections]
        && ![string match "*Hierarchical pins*" $connections] && ![llength [get_ports -quiet -of_objects $net]]} {
      dict lappend found alone $pin
    } else {
      dict lappend found missing [get_full_name $pin]
    }
  }
  return $found
}

# A net that reaches no other pin gets no wire from the router, so the extractor writes nothing for it. Each one is
# annotated here with an empty network, in the scope of the SPEF that covers it, so that every net of the die carries
# parasitics. Synthesis also leaves some adder outputs on no net at all, which no SPEF can name, so the report lists
# them as open outputs.
set scopes {}
foreach pin [dict get [unannotated_drivers] alone] {
  set net [get_full_name [get_nets -of_objects $pin]]
  set scope ""
  foreach {instance spef} $measure(parasitics) {
    if {$instance ne "" && [string match $instance/* $net]} {
      set scope $instance
    }
  }
  set skip [expr {$scope eq "" ? 0 : [string length $scope/]}]
  set driver [string range [get_full_name [$pin instance]] $skip end]
  dict lappend scopes $scope [list [string range $net $skip end] $driver [get_property $pin lib_pin_name]]
}
set measure(empty_nets) 0
dict for {scope nets} $scopes {
  set path [expr {$scope eq "" ? "$reports/empty_nets.spef" : "$reports/empty_nets_$scope.spef"}]
  set design ""
  set channel [open [dict get $measure(parasitics) $scope]]
  while {[gets $channel line] >= 0 && ![regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {}
  close $channel

  set channel [open $path w]
  puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$design\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"measure_load.tcl\""
  puts $channel "*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY"
  foreach entry $nets {
    lassign $entry net driver port
    puts $channel "\n*D_NET [spef_name $net] 0\n*CONN\n*I [spef_name $driver]:$port O\n*END"
  }
  close $channel
  if {$scope eq ""} {
    read_spef $path
  } else {
    read_spef -path $scope $path
  }
  incr measure(empty_nets) [llength $nets]
}

# A partition's crossing constraints, applied below one of its instances. Its names resolve inside the instance, and
# a crossing that enters at a partition pin is bounded from its launch in the top, over both levels' shares.
namespace eval partition {
  variable instance ""
  variable boundary_limit 0

  proc get_ports {pattern} {
    variable instance
    return [get_pins $instance/$pattern]
  }

  proc rtl_registers {path} {
    variable instance
    return [::rtl_registers $instance/$path]
  }

  proc rtl_data_pins {path} {
    return [get_pins -of_objects [rtl_registers $path] -filter "lib_pin_name == D"]
  }

  proc bound_crossing {limit from to} {
    variable boundary_limit
    if {[get_property [lindex $from 0] is_hierarchical]} {
      set_max_delay $boundary_limit -ignore_clock_latency -through $from -to $to
      set_false_path -hold -through $from -to $to
    } else {
      ::bound_crossing $limit $from $to
    }
  }
}

# The top's port budgets count from the mean clock arrival at the top's own registers, which is what the top's
# sign-off reads: there each partition is a block whose registers are not seen. Linked flat, the partitions'
# registers would move that mean by their own tree's latency and shift every budget with it. The sign-off's SDC
# helpers, sourced by each mode's SDC, find the registers in ::clock_arrival::sinks; each time they are sourced, that
# proc is narrowed to registers outside the partitions, and the session stops if the helpers came without it.
set measure(narrowed) 0
proc narrow_clock_arrival {args} {
  if {[info procs ::clock_arrival::sinks] eq ""} {
    return
  }
  if {[string match "*flat_top_registers_only*" [info body ::clock_arrival::sinks]]} {
    return
  }
  if {[info procs ::clock_arrival::sinks_all] ne ""} {
    rename ::clock_arrival::sinks_all ""
  }
  rename ::clock_arrival::sinks ::clock_arrival::sinks_all
  proc ::clock_arrival::sinks {clock} {
    # flat_top_registers_only
    set found [sinks_all $clock]
    set kept {}
    set dropped {}
    dict for {corner pins} $found {
      dict set kept $corner {}
      dict set dropped $corner 0
      dict for {pin time} $pins {
        set name [get_full_name $pin]
        set inside 0
        foreach instance $::measure(instances) {
          if {[string match $instance/* $name]} {
            set inside 1
            break
          }
        }
        if {$inside} {
          dict incr dropped $corner
        } else {
          dict set kept $corner $pin $time
        }
      }
    }
    dict for {corner pins} $kept {
      puts "flat clock arrival: [get_name [lindex [get_clocks $clock] 0]] $corner,\
        [dict size $pins] top register clock pins kept, [dict get $dropped $corner] in the partitions left out"
      if {![dict size $pins]} {
        dict unset kept $corner
      }
    }
    return $kept
  }
  incr ::measure(narrowed)
}
trace add execution source leave narrow_clock_arrival

# port delays follow the built tree once this is set
set clock_tree_built 1
foreach {mode sdc} $measure(modes) {
  set_mode $mode
  read_sdc -mode $mode $sdc
  foreach instance $measure(partitions) {
    set partition::instance $instance
    set partition::boundary_limit $measure(boundary_limit)
    namespace eval partition [list source $measure(crossings)]
  }
  set_propagated_clock [all_clocks]
}
if {[info procs ::at_mean_arrival] ne "" && !$measure(narrowed)} {
  error "measure: the sign-off's SDC helpers were loaded, but their clock arrival was not narrowed to the top's\
    registers (no ::clock_arrival::sinks after they were sourced)"
}

# the annotation as timed, for the scripts to judge
set remaining [unannotated_drivers]
with_output_to_variable counts {report_parasitic_annotation}
set channel [open $reports/annotation.rpt w]
puts $channel [string trim $counts]
puts $channel "empty nets annotated: $measure(empty_nets)"
foreach pin [dict get $remaining open] {
  puts $channel "open output: [get_full_name $pin]"
}
foreach pin [dict get $remaining alone] {
  puts $channel "without parasitics: [get_full_name $pin]"
}
foreach name [dict get $remaining missing] {
  puts $channel "without parasitics: $name"
}
close $channel
