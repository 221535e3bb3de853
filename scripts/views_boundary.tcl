# worst paths of the top through a partition pin, with the partition's timing view of one corner
foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BOUNDARY_NETLIST)
link_design bmrx_top
read_spef $::env(BOUNDARY_SPEF)
set clock_tree_built 1
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]

set partitions [get_cells u_port*]
set outputs [get_pins -of_objects $partitions -filter "direction == output"]
set inputs {}
foreach pin [get_pins -of_objects $partitions -filter "direction == input"] {
  if {![string match */clk_core [get_full_name $pin]] && ![string match */rx_clk [get_full_name $pin]]} {
    lappend inputs $pin
  }
}
foreach {name pins} [list "from a partition" $outputs "into a partition" $inputs] {
  foreach side {max min} {
    foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] {
      puts [format "boundary %s %-16s %s %8.1f  %s -> %s" $::env(BOUNDARY_TAG) $name $side \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      break
    }
  }
}
