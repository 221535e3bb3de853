source $::env(VIEWS_SETTINGS)

foreach lib $views(libs) {
  read_liberty $lib
}
foreach netlist $views(netlists) {
  read_verilog $netlist
}
link_design $views(top)

foreach {instance spef} $views(parasitics) {
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Clocks, case analysis, derates and loads come from the level's own constraints, without the port budgets,
# driving cells and exceptions. Every port is then timed against every clock at zero delay, so that each check
# reads as the port's own requirement, as a timing view gives it.
set left_out {set_input_delay set_output_delay set_driving_cell set_max_delay set_min_delay set_false_path
  set_multicycle_path set_data_check}
if {$views(sdc) ne ""} {
  foreach command $left_out {
    rename $command kept_$command
    proc $command {args} {}
  }
  # the port budgets are left out, so the sign-off's SDC procedures need not look for the mean clock arrival
  set clock_tree_built 0
  read_sdc $views(sdc)
  foreach command $left_out {
    rename $command {}
    rename kept_$command $command
  }
} else {
  foreach {name port period} $views(clocks) {
    create_clock -name $name -period $period [get_ports $port]
  }
}
set_load $views(load) [all_outputs]
if {[info exists views(slew)] && $views(slew) > 0} {
  set_input_transition $views(slew) [all_inputs]
}
set_clock_uncertainty 0 [all_clocks]
set_propagated_clock [all_clocks]

set clock_ports {}
set groups {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  lappend clock_ports $port
  lappend groups -group [list $name]
  puts "views clock $name $port [get_property $clock period]"
}
set_clock_groups -asynchronous {*}$groups

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay $inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# worst path to or from a port against each clock
proc port_paths {kind option port} {
  foreach side {max min} {
    foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $path endpoint_clock]
      if {$clock eq ""} {
        continue
      }
      puts "views $kind [get_full_name $port] [get_name $clock] $side [get_property $path slack]"
    }
  }
}

foreach port $inputs {
  port_paths input -from $port
}
foreach port [all_outputs] {
  port_paths output -to $port
}

puts "views done"
