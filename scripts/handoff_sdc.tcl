set out $::env(HANDOFF_OUT)
set role $::env(HANDOFF_ROLE)

# one corner's libraries, the routed netlist and its parasitics
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

# port delays follow the routed tree once this is set
set ::clock_tree_built 1

namespace eval handoff {
  variable script [file normalize [info script]]
  variable folder [file normalize $::env(HANDOFF_CONSTRAINTS)]
  variable calls {}
  variable references {}
}

proc handoff::json {text} {
  return "\"[string map [list \\ \\\\ \" \\\" \n \\n \t \\t] $text]\""
}

proc handoff::json_list {items} {
  return "\[[join $items ,]\]"
}

# the constraint file lines that led to a call, outermost first; empty where the call comes from elsewhere
proc handoff::sites {} {
  variable script
  variable folder
  set chain {}
  set innermost ""
  for {set level 1} {$level < [info frame]} {incr level} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
      continue
    }
    set file [file normalize [dict get $frame file]]
    if {$file eq $script} {
      continue
    }
    set innermost $file
    if {[string first $folder/ $file] == 0} {
      lappend chain [list $file [dict get $frame line]]
    }
  }
  if {[string first $folder/ $innermost] != 0} {
    return {}
  }
  return $chain
}

proc handoff::is_object {word} {
  return [regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $word]
}

# an argument as written, or as the names of the objects it holds, grouped by their kind
proc handoff::describe {word} {
  if {[catch {llength $word} count] || $count == 0} {
    return "{\"text\": [json $word]}"
  }
  foreach item $word {
    if {![is_object $item]} {
      return "{\"text\": [json $word]}"
    }
  }
  set groups {}
  foreach item $word {
    set kind [sta::object_type $item]
    switch $kind {
      Clock {
        set name [get_name $item]
      }
      LibertyCell {
        set name [$item name]
      }
      default {
        set name [get_full_name $item]
      }
    }
    dict lappend groups $kind $name
  }
  set parts {}
  dict for {kind names} $groups {
    lappend parts "\[[json $kind], [json_list [lmap name $names {json $name}]]\]"
  }
  return "{\"objects\": [json_list $parts]}"
}

proc handoff::record {command arguments} {
  variable calls
  variable references
  set chain [sites]
  if {![llength $chain]} {
    return
  }
  set sites [json_list [lmap site $chain {json_list [list [json [lindex $site 0]] [lindex $site 1]]}]]
  set words [json_list [lmap word $arguments {describe $word}]]
  lappend calls "{\"sites\": $sites, \"command\": [json $command], \"args\": $words}"

  set at [lsearch -exact $arguments -reference_pin]
  set clock_at [lsearch -exact $arguments -clock]
  if {$at >= 0 && $clock_at >= 0} {
    set pin [lindex [get_pins [lindex $arguments $at+1]] 0]
    set clock [lindex $arguments $clock_at+1]
    if {[is_object [lindex $clock 0]]} {
      set clock [get_name [lindex $clock 0]]
    }
    dict set references [get_full_name $pin] $clock $pin
  }
}

# every constraint command goes through the recorder on its way to the timer
proc handoff::wrap {name} {
  rename ::$name ::handoff::real_$name
  proc ::$name {args} "::handoff::record $name \$args\ntailcall ::handoff::real_$name {*}\$args"
}

# early and late arrival at a clock pin, of the clock's rise (^) or fall (v), null where that edge does not arrive
proc handoff::arrival {pin clock edge} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock $edge) [expr {$edge eq "^" ? "r" : "f"}] "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return null
  }
  return "\[$early, $late\]"
}

proc handoff::write_record {path sdc procs} {
  variable calls
  variable references
  set arrivals {}
  dict for {name clocks} $references {
    dict for {clock pin} $clocks {
      set rise [arrival $pin $clock ^]
      set fall [arrival $pin $clock v]
      lappend arrivals "{\"pin\": [json $name], \"clock\": [json $clock], \"rise\": $rise, \"fall\": $fall}"
    }
  }
  set channel [open $path w]
  puts $channel "{\"sdc\": [json $sdc], \"procs\": [json_list [lmap name $procs {json $name}]],"
  puts $channel "\"arrivals\": [json_list $arrivals],"
  puts $channel "\"calls\": \[\n[join $calls ,\n]\n\]}"
  close $channel
}

proc handoff::worst {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return INF
  }
  return [get_property [lindex $paths 0] slack]
}

# every endpoint's worst slack, one line each
proc handoff::write_endpoints {path} {
  set channel [open $path w]
  foreach side {max min} {
    foreach timing_path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set pin [get_property $timing_path endpoint]
      puts $channel "$side [get_full_name $pin] [get_property $timing_path slack]"
    }
  }
  close $channel
}

set sdc [file normalize $::env(HANDOFF_SDC)]

# record: the project's constraints read through the recorder, with the arrivals that their port delays refer to
if {$role eq "record"} {
  set before [info procs ::*]
  foreach pattern {set_* create_* remove_* unset_* reset_* group_path} {
    foreach name [info commands ::$pattern] {
      handoff::wrap [string range $name 2 end]
    }
  }

  # sourced, not read with read_sdc, so that each call keeps its file and line
  source $sdc
  set procs {}
  foreach name [info procs ::*] {
    if {$name ni $before} {
      lappend procs [string range $name 2 end]
    }
  }
  handoff::write_record $out/record.json $sdc $procs
} else {
  # time: the constraints as a chip team reads them, with check_setup and the slack of every endpoint
  if {[info exists ::env(HANDOFF_CORNER)]} {
    set ::bmrx_corner $::env(HANDOFF_CORNER)
  }
  puts "handoff read begin"
  read_sdc $sdc
  puts "handoff read end"

  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out/check_setup.rpt
  puts "handoff worst max [handoff::worst max]"
  puts "handoff worst min [handoff::worst min]"
  handoff::write_endpoints $out/endpoints.txt
  report_checks -path_delay max -group_path_count 3 -format end > $out/paths.rpt
  report_checks -path_delay min -group_path_count 3 -format end >> $out/paths.rpt
}
puts "handoff done"
