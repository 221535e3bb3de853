source [file dirname [info script]]/measure_load.tcl

# Each bus is bounded here from its launching registers to the D pins of its first synchronizer stage, late and early,
# without the launching clock's latency. The bounds replace the level's own exceptions on those paths, since its hold
# false path would leave no early arrival to read.
set path_limit 100000
set_mode func
set found {}
foreach {bus from to} $measure(buses) {
  set registers [get_cells -quiet $from]
  set data_pins [get_pins -quiet -of_objects [get_cells -quiet $to] -filter "lib_pin_name == D"]
  puts "measure bus $bus [llength $registers] [llength $data_pins]"
  if {[llength $registers] > 0 && [llength $data_pins] > 0} {
    set_max_delay $measure(limit) -ignore_clock_latency -reset_path -from $registers -to $data_pins
    set_min_delay 0 -ignore_clock_latency -from $registers -to $data_pins
    lappend found $bus $registers $data_pins
  }
}

foreach {mode corner scene} $scenes {
  foreach {bus registers data_pins} $found {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scene $scene -from $registers -to $data_pins \
        -group_path_count $path_limit -endpoint_path_count 1]
      foreach path $paths {
        puts "measure arrival $bus $corner $side [get_full_name [get_property $path endpoint]]\
          [get_full_name [get_property $path startpoint]] [get_property $path arrival]"
      }
    }
  }
}

puts "measure done"
