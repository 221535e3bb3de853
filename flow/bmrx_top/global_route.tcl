source $::env(TOP_SCRIPTS)/corners.tcl
corner_open $::env(TOP_DB_IN)
# All SRAM pins sit in one column on M4 at the macro's edge. Where that column lies on an M5 track, the router
# drops every via onto that one track and the pins short. M5 is kept off the column of every SRAM, so the pins are
# reached on M4 from the slice.
set m5 [[[$block getDataBase] getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_SRAM_CELL)} {
    continue
  }
  set column_low {}
  set column_high {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set column_low [expr {$column_low eq "" ? [$box xMin] : min($column_low, [$box xMin])}]
    set column_high [expr {$column_high eq "" ? [$box xMax] : max($column_high, [$box xMax])}]
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 $column_low [$box yMin] $column_high [$box yMax]
}

# Repair on global routes may buffer a long net for slew with a hold cell (HB1xp67, 450 ps into 15 fF on the AHB
# column's context read in one trial), so the hold cells are kept for hold repair before this stage.
set_dont_use HB*

# Slew and load were repaired after the tree. On global routes the repair of limits also buffers some 12,000 nets
# into and over the partitions against crosstalk, which no limit asks for, and the strip then overflows.
set congestion $::env(TOP_REPORTS)/congestion_route.rpt
tee -variable route_log {global_route -allow_congestion -congestion_report_file $congestion -verbose}
estimate_parasitics -global_routing

# The tree was balanced on placement estimates, with the trunk priced on its own layers. Where the band is crowded
# the router takes stretches of the trunk down to M4, which is slower, and one half of the H-tree then arrives tens of
# ps after the other. The leaves are levelled again on the global routes before any repair: repaired first, on the
# tree as it came (release 2.0's first trials, with 300 register clock gates), the top took some 7,600 buffers, and
# thousands of ends missed again once the leaves were levelled. The added buffers and the repair after them are
# routed incrementally, so the trunk keeps the routes that were measured.
source $::env(TOP_SCRIPTS)/balance.tcl
tree_geometry
global_route -start_incremental
balance_tree -global_routing SS 5_1_global_route {detailed_placement; global_route -end_incremental; \
  global_route -start_incremental}
estimate_parasitics -global_routing
repair_timing -setup_margin $::env(TOP_REPAIR_SETUP_MARGIN) -hold_margin $::env(TOP_REPAIR_HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

write_db $::env(TOP_DB_OUT)

set overflow -1
regexp {\nTotal\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow
puts "summary 5_1_global_route overflow $overflow"
corner_report 5_1_global_route

set worst_setup [kept_slack max]
set worst_hold [kept_slack min]
puts [format "summary 5_1_global_route worst setup %.1f ps, worst hold %.1f ps (paths at %s left out)" \
  $worst_setup $worst_hold [join $::env(TOP_GATE_LEFT_OUT) {, }]]
if {$overflow != 0} {
  error "global route ends with an overflow of $overflow"
}
if {$worst_setup < $::env(TOP_ROUTE_START_SLACK) || $worst_hold < $::env(TOP_ROUTE_START_SLACK)} {
  error "timing at global route is not near closure (setup $worst_setup ps, hold $worst_hold ps)"
}
