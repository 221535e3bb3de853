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

report_parasitic_annotation > $reports/annotation.rpt
