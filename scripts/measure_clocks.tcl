source [file dirname [info script]]/measure_load.tcl

# rising-edge arrivals at a pin, each taken midway between its early and late value
proc print_arrivals {kind scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    puts "measure $kind $scene $clock [get_full_name $pin] [expr {($early + $late) / 2.0}]"
  }
}

proc drives_clock {cell} {
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      return 1
    }
  }
  return 0
}

# a register's clock pin is a sink of the tree unless the register is a macro or drives a clock itself
proc tree_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {![get_property $cell is_macro] && ![drives_clock $cell]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Registers and macros behind each clock gate, found on the netlist and not on the timer's clocks, so that a register
# that the timer does not clock is still counted. The walk passes buffers, inverters and further gates.
proc gate_loads {gate sinks} {
  set found {registers {} macros {} others {}}
  set pending [get_pins -of_objects $gate -filter "direction == output"]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_property $pin instance]
      # the SRAM views mark their cells as memories, not macros
      if {[get_property $cell is_macro] || [get_property [get_property $cell liberty_cell] is_memory]} {
        dict lappend found macros $pin
      } elseif {[dict exists $sinks [get_full_name $pin]] && ![drives_clock $cell]} {
        dict lappend found registers $pin
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]
                || [get_property $cell is_clock_gate]} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        dict lappend found others $pin
      }
    }
  }
  return $found
}

set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1"] {
  set loads [gate_loads $gate $register_pins]
  puts "measure gate [get_full_name $gate] [llength [dict get $loads registers]] [llength [dict get $loads macros]]\
    [llength [dict get $loads others]]"
  foreach pin [dict get $loads registers] {
    puts "measure gated [get_full_name $pin]"
  }
}

foreach {mode corner scene} $scenes {
  set_mode $mode
  foreach clock [all_clocks] {
    foreach pin [tree_sinks $clock] {
      print_arrivals sink $scene $pin
    }
  }
  foreach instance $measure(instances) {
    foreach name $measure(clock_pins) {
      print_arrivals pin $scene [get_pins $instance/$name]
    }
  }
}

puts "measure done"
