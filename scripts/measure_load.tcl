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

report_parasitic_annotation > $reports/annotation.rpt
