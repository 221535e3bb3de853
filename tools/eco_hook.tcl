# An edit session on a routed design. It is opened before the first edit and, once the edits are in, places the new
# cells, routes the nets that changed, and extracts them.
proc tool_edit_session_open {} {
  follow_edits
  return open
}

proc tool_edit_session_route {rules drc_report} {
  return [follow_edits -detailed -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]]
}
