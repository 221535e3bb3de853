proc tool_after_constraints {} {
  set_signoff_aim
}

# repair on extracted wires, which routes and extracts again and undoes rounds that lose
proc tool_routed_repair {rules drc_report setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]
}

# opens, dead ends and rings by metal alone
proc tool_wiring_faults {} {
  return [check_wiring]
}

# the router's checker on the wires as they stand
proc tool_route_markers {report} {
  detailed_route -check_only -output_drc $report
  return [detailed_route_num_drvs]
}
