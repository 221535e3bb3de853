source [file dirname [info script]]/measure_load.tcl

# rising-edge arrivals at a pin, each taken midway between its early and late value
proc print_arrivals {kind scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    puts "measure $kind $scene $clock [get_full_name $pin] [expr {($early + $late) / 2.0}]"
  }
}

# a register's clock pin is a sink of the tree unless the register is a macro or drives a clock itself
proc tree_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend sinks $pin
    }
  }
  return $sinks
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
