# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Registers by their path in the RTL (u_unit.name). Synthesis reads these constraints while it keeps the modules apart
# and joins levels with a slash, and the written netlist is flat with dots, so both spellings are tried.
proc rtl_registers {path} {
  set flat [get_cells -quiet $path]
  if {[llength $flat] > 0} {
    return $flat
  }
  return [get_cells [string map {. /} $path]]
}

proc rtl_data_pins {path} {
  return [get_pins -of_objects [rtl_registers $path] -filter "lib_pin_name == D"]
}

# Synthesis sets SDC_CROSSINGS_AS_GROUPS. Its clock gating takes no register enable at all beside the crossings' max
# delays, so there the clocks are asynchronous groups, as in the first constraints, and the crossings and their bus
# checks are left to the layout and the sign-off, which read them in full.
proc crossings_as_groups {} {
  return [expr {[info exists ::env(SDC_CROSSINGS_AS_GROUPS)] && $::env(SDC_CROSSINGS_AS_GROUPS)}]
}

proc group_crossing_clocks {} {
  if {[crossings_as_groups]} {
    set groups {}
    foreach clock [all_clocks] {
      lappend groups -group $clock
    }
    set_clock_groups -asynchronous -name crossings {*}$groups
  }
}

# A crossing is bounded from the launching clock pin without its latency, and keeps no hold check.
proc bound_crossing {limit from to} {
  if {[crossings_as_groups]} {
    return
  }
  set_max_delay $limit -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to
}
