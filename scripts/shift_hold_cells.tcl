source [file dirname [info script]]/scan_shift_open.tcl

set lines [source_lines]

# the hold repair's own cells (named hold<N>), and those of them that reach only scan flops' D pins
set hold_cells [lsort [lmap inst [get_cells -quiet hold*] {
  expr {[regexp {^hold[0-9]+$} [get_full_name $inst]] ? $inst : [continue]}
}]]
set candidates {}
set reach [dict create]
foreach inst $hold_cells {
  set name [get_full_name $inst]
  set ends [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]
  set data_only [expr {[llength $ends] > 0}]
  foreach pin $ends {
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"
        || ![string match SDF* [get_property [$pin instance] ref_name]]} {
      set data_only 0
      break
    }
  }
  if {$data_only} {
    lappend candidates $name
    dict set reach $name [lmap pin $ends {get_full_name $pin}]
  }
}

# delay of a cell on the worst early path through it, in ps
proc cell_delay {name scene} {
  set path [lindex [find_timing_paths -scene $scene -path_delay min -through [get_pins $name/Y]] 0]
  if {$path eq ""} {
    return ""
  }
  set arrivals [dict create]
  foreach point [$path points] {
    dict set arrivals [get_full_name [$point pin]] [$point arrival]
  }
  if {![dict exists $arrivals $name/A]} {
    return ""
  }
  return [expr {([dict get $arrivals $name/Y] - [dict get $arrivals $name/A]) * 1e12}]
}

# A cell is not needed where every endpoint that it reaches keeps a hold slack of at least the margin without its
# delay. Cells in series are judged each alone, and then as one set, taken in order of delay while every endpoint keeps
# its slack at both functional corners.
set scenes {FF SS scan_FF scan_SS}
foreach scene $scenes {
  set slacks($scene) [endpoint_slacks $scene min]
}
proc needed {name scene {margin 0.0}} {
  set delay [dict get $::delays $name $scene]
  foreach pin [dict get $::reach $name] {
    if {[dict exists $::slacks($scene) $pin] && [dict get $::slacks($scene) $pin] - $delay < $margin} {
      return 1
    }
  }
  return 0
}

set delays [dict create]
foreach name $candidates {
  foreach scene $scenes {
    set delay [cell_delay $name $scene]
    dict set delays $name $scene [expr {$delay eq "" ? 0.0 : $delay}]
  }
}
set spare_ff [lmap name $candidates {expr {[needed $name FF] ? [continue] : $name}}]
set spare [lmap name $spare_ff {expr {[needed $name SS] ? [continue] : $name}}]

set left [dict create]
foreach scene {FF SS} {
  dict for {pin slack} $slacks($scene) {
    dict set left $scene $pin $slack
  }
}
set together {}
foreach name [lsort -command {apply {{a b} {
  expr {[dict get $::delays $a FF] < [dict get $::delays $b FF] ? -1 : 1}
}}} $spare] {
  set fits 1
  foreach scene {FF SS} {
    foreach pin [dict get $reach $name] {
      if {[dict exists $left $scene $pin] && [dict get $left $scene $pin] - [dict get $delays $name $scene] < 0} {
        set fits 0
      }
    }
  }
  if {$fits} {
    lappend together $name
    foreach scene {FF SS} {
      foreach pin [dict get $reach $name] {
        if {[dict exists $left $scene $pin]} {
          dict set left $scene $pin [expr {[dict get $left $scene $pin] - [dict get $delays $name $scene]}]
        }
      }
    }
  }
}

set margin $::env(SCAN_SHIFT_HOLD_MARGIN)
set for_shift [lmap name $spare {expr {[needed $name scan_FF] || [needed $name scan_SS] ? $name : [continue]}}]
set for_shift_margin [lmap name $spare {
  expr {[needed $name scan_FF $margin] || [needed $name scan_SS $margin] ? $name : [continue]}
}]
set for_margin [lmap name $spare {expr {[needed $name FF $margin] || [needed $name SS $margin] ? $name : [continue]}}]

lappend lines "level $level, hold cells (instances named hold<N>) [llength $hold_cells]" \
  "reaching only D pins of scan flops, which shift never captures: [llength $candidates]" \
  "of those, not needed by functional hold at FF, each alone: [llength $spare_ff]" \
  "not needed at FF or SS, each alone: [llength $spare]" \
  "not needed at FF or SS, as one set (taken in order of delay): [llength $together]" \
  "of the [llength $spare], needed by the shift D checks at FF or SS (scan_en held at 1): [llength $for_shift]" \
  "of the [llength $spare], needed with the repair's hold margin of $margin ps: [llength $for_shift_margin] by the\
 shift D checks, [llength $for_margin] by functional hold"
set masters [dict create]
foreach name $spare {
  dict incr masters [get_property [get_cells $name] ref_name]
}
set counts [lmap {master count} [lsort -stride 2 $masters] {string cat "$master $count"}]
lappend lines "cells not needed alone, by master: [join $counts {, }]"

set channel [open $::env(SCAN_SHIFT_OUT) w]
puts $channel [join $lines \n]
puts $channel "\ncell, FF delay, and the worst endpoint's hold slack at FF, SS, shift FF and shift SS (ps)"
foreach name $spare {
  set worst {}
  foreach scene $scenes {
    lappend worst [tcl::mathfunc::min {*}[lmap pin [dict get $reach $name] {
      expr {[dict exists $slacks($scene) $pin] ? [dict get $slacks($scene) $pin] : [continue]}
    }]]
  }
  puts $channel [format "%-12s %6.1f %8.1f %8.1f %8.1f %8.1f" $name [dict get $delays $name FF] {*}$worst]
}
close $channel
foreach line $lines {
  puts "shift hold cells $level: $line"
}
