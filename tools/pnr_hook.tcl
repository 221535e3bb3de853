proc tool_after_constraints {} {
  set_signoff_aim
}
