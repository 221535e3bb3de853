source $::env(TOP_SCRIPTS)/corners.tcl
corner_open $::env(TOP_DB_IN)

# A net from a pin into the partition pin beside it stays as it is (rx_data, rx_clk, rx_rst_n). No rows lie
# under the partitions, so a hold buffer there would stand far off and cost the setup of the whole net.
set reach [expr {$::env(TOP_PASS_REACH) * $dbu}]
set passing 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "INPUT"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne $::env(TOP_PORT_CELL)} {
    continue
  }
  set outside [$port getBBox]
  set inside [[lindex $loads 0] getBBox]
  if {abs([$outside xMin] - [$inside xMin]) + abs([$outside yMin] - [$inside yMin]) < $reach} {
    set_dont_touch [$net getName]
    incr passing
  }
}
puts "repair: $passing nets pass from their pins into the partitions untouched"

# scan_en is held by case analysis in both modes, so the repairs see no timing on its buffer tree and would shrink
# it to delay cells, whose edges then break the slew limit. The tree built at placement is kept as it is.
set frontier [list [[$block findBTerm scan_en] getNet]]
set kept 0
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
      lappend frontier [[$inst findITerm Y] getNet]
      incr kept
    }
  }
}
puts "repair: $kept buffers of scan_en kept"

estimate_parasitics -placement
repair_design
repair_timing -setup_margin $::env(TOP_REPAIR_SETUP_MARGIN) -hold_margin $::env(TOP_REPAIR_HOLD_MARGIN)
detailed_placement
check_placement

write_db $::env(TOP_DB_OUT)

estimate_parasitics -placement
corner_report 4_2_repair
