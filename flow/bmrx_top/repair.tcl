source $::env(TOP_SCRIPTS)/corners.tcl
corner_open $::env(TOP_DB_IN)

# scan_en and the buffers below it, down to the first cell that is not a buffer
proc enable_tree {} {
  set frontier [list [[$::block findBTerm scan_en] getNet]]
  set buffers {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

# The placement's repair saw no slew on scan_en, which is held by case analysis in both modes, and built its tree
# by fanout alone, with branches of up to 480 um. That tree goes before the ports are buffered. Note that
# remove_buffers with no names removes every buffer of the design.
set placed_tree [enable_tree]
if {[llength $placed_tree] > 0} {
  remove_buffers [lmap inst $placed_tree {$inst getName}]
}
puts "repair: [llength $placed_tree] buffers of the placement's scan_en tree removed"

# port buffers, clocks aside; those of rx_data and rx_rst_n stand in the rows under the partitions
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(TOP_PORT_BUFFER)

# the tree that the repair of limits builds now meets the slew limit at every SE pin
with_scan_enable_free {
  estimate_parasitics -placement
  repair_design
}

# the new tree gets no timing from the repairs, which would shrink it, so it is kept as built
set enable_buffers [enable_tree]
set_dont_touch [lmap inst $enable_buffers {$inst getName}]
puts "repair: [llength $enable_buffers] buffers of scan_en kept"

# Setup repair keeps the hold cells for hold, as at global route: in one trial of release 2.0 it buffered a PON count
# bit with an HB1xp67, and the Gray bus check of that port then missed by 66 ps at global route.
set_dont_use HB*
repair_timing -setup -setup_margin $::env(TOP_REPAIR_SETUP_MARGIN) -hold_margin $::env(TOP_REPAIR_HOLD_MARGIN)
unset_dont_use HB*
repair_timing -hold -setup_margin $::env(TOP_REPAIR_SETUP_MARGIN) -hold_margin $::env(TOP_REPAIR_HOLD_MARGIN)
detailed_placement
check_placement

write_db $::env(TOP_DB_OUT)

estimate_parasitics -placement
corner_report 4_2_repair
