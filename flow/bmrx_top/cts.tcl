set db_in $::env(TOP_DB_IN)
source $::env(TOP_SCRIPTS)/load.tcl
source $::env(TOP_SCRIPTS)/corners.tcl

set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_TREE_LAYERS)
set_wire_rc -clock -layer $::env(TOP_TREE_WIRE_LAYER)

source $::env(TOP_SCRIPTS)/balance.tcl
tree_geometry
set ports $::ports
set leaf_x $::leaf_x

# each node of the H-tree sits midway between the two that it feeds
set level3_x [lmap {west east} $leaf_x {expr {($west + $east) / 2}}]
set level2_x [lmap {west east} $level3_x {expr {($west + $east) / 2}}]
set level1_x [lmap {west east} $level2_x {expr {($west + $east) / 2}}]
set clock_port [$block findBTerm clk_core]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {$core_y0 + int(([[$block getCoreArea] yMax] - $core_y0) / $row_height - 1) * $row_height}]
puts [format "clock tree: trunk at y %.3f um, root at the pin (x %.3f um), level 1 at x %.3f um" \
  [expr {$trunk_y / double($dbu)}] [expr {$pin_x / double($dbu)}] [expr {[lindex $level1_x 0] / double($dbu)}]]

set source_net [$clock_port getNet]
set slice_sinks [lrepeat 8 {}]
foreach iterm [$source_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $::env(TOP_PORT_CELL)} {
    set slice [slice_of $inst]
    lset slice_sinks $slice [concat [lindex $slice_sinks $slice] [list $iterm]]
  }
}
foreach iterm [$source_net getITerms] {
  $iterm disconnect
}

proc tree_buffer {name cell x y input} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  # a net may not share its driver's name, or the written netlist can't be read back
  set output [odb::dbNet_create $::block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set sites [expr {round(($x - [$master getWidth] / 2.0 - $::core_x0) / double($::site_width))}]
  set origin [expr {$::core_x0 + $sites * $::site_width}]
  $inst setLocation $origin $y
  $inst setPlacementStatus PLACED

  # a buffer inside a fence joins its group, or legalizing would push it out
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$origin >= [$box xMin] && $origin < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [$::block findGroup [$region getName]] addInst $inst
      }
    }
  }
  return $output
}

# The root stands at the pin in the row above the SRAMs and drives the drop to the trunk, so the clock's outside
# driver sees one cell. Level 1 under it feeds the two halves of the strip, then come two and four branch buffers,
# and two leaves over each partition: one for its pin and one for the slice logic above it.
set trunk_nets [list $source_net]
set drop [tree_buffer clk_core_root $::env(TOP_TREE_ROOT_CELL) $pin_x $root_y $source_net]
set level1 [tree_buffer clk_core_level1 $::env(TOP_TREE_ROOT_CELL) [lindex $level1_x 0] $trunk_y $drop]
lappend trunk_nets $drop $level1
set level2 {}
foreach x $level2_x {
  lappend level2 [tree_buffer clk_core_level2_[llength $level2] $::env(TOP_TREE_BRANCH_CELL) $x $trunk_y $level1]
}
set level3 {}
foreach x $level3_x {
  set parent [lindex $level2 [expr {[llength $level3] / 2}]]
  lappend level3 [tree_buffer clk_core_level3_[llength $level3] $::env(TOP_TREE_BRANCH_CELL) $x $trunk_y $parent]
}
set trunk_nets [concat $trunk_nets $level2 $level3]

set tap_nets {}
foreach entry $ports slice {0 1 2 3 4 5 6 7} {
  lassign $entry x inst
  set parent [lindex $level3 [expr {$slice / 2}]]
  set port_net [tree_buffer clk_core_port$slice $::env(TOP_TREE_PORT_CELL) $x $trunk_y $parent]
  [$inst findITerm clk_core] connect $port_net
  lappend trunk_nets $port_net

  set tap [tree_buffer clk_core_slice$slice $::env(TOP_TREE_LEAF_CELL) $x [expr {$trunk_y + $row_height}] $parent]
  foreach iterm [lindex $slice_sinks $slice] {
    $iterm connect $tap
  }
  lappend tap_nets [$tap getName]
  puts "clock tree: slice $slice has [llength [lindex $slice_sinks $slice]] sinks"
}

# The RTL's gates of the SRAM clocks are ICGx1, which gives a slew of about 290 ps into the 25 fF of an SRAM clock
# pin at SS. They are swapped for a stronger gate, because the tree builder balances the registers against those pins.
set gate_master [[ord::get_db] findMaster $::env(TOP_SRAM_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(TOP_SRAM_CELL)} {
      $inst swapMaster $gate_master
      incr gates
      break
    }
  }
}
puts "clock tree: $gates SRAM clock gates are $::env(TOP_SRAM_GATE_CELL)"

# The trunk nets keep twice the spacing on M6 and M7, and the repairs leave them. They are drawn at the least
# width, because the width tables of both layers go from 0.032 um straight to 0.16 um, and a wide wire needs cuts
# as wide as itself, which the kit's vias don't have.
set ndr_layers [string map {- :} $::env(TOP_TREE_LAYERS)]
create_ndr -name clock_trunk -spacing [list $ndr_layers *2]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [[$iterm getInst] getName]
    }
  }
}
global_connect

# The tree builder does the slices and clk_fabric. The nets behind the register clock gates get their trees first: a
# net left out of the list gets no tree, and one built in the same call is not balanced against the free registers.
# Built first, each gate's tree counts as that gate's insertion delay when the slices are balanced.
set fabric_net [[[$block findBTerm clk_fabric] getNet] getName]
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend gated_nets [$gated getName]
      break
    }
  }
}
puts "clock tree: [llength $gated_nets] nets behind register clock gates"
set_cts_config -root_buf $::env(TOP_CTS_ROOT_BUFFER) -buf_list $::env(TOP_CTS_BUFFERS)
clock_tree_synthesis -clk_nets $gated_nets -max_skew $::env(TOP_CTS_MAX_SKEW)
clock_tree_synthesis -clk_nets [concat $tap_nets $fabric_net] -max_skew $::env(TOP_CTS_MAX_SKEW) -clone_clock_gates

# The PON count of each port leaves on one leaf buffer of its own. Its bits may spread by 120 ps up to the partition,
# and launch registers on different leaves of the slice's tree would spend most of that before the data moves. The
# buffer hangs beside the leaf that had most of the count's registers, from the same parent net, so that it arrives
# with that leaf, and it drives the count's registers alone: moved onto the leaf itself, 32 more registers took its
# clock slew over the limit.
set gray_pins [lrepeat 8 {}]
foreach inst [$block getInsts] {
  if {[regexp {^u_pon_time\.g_port\\?\[([0-7])\\?\]\.gray_q} [$inst getName] -> port]} {
    lset gray_pins $port [concat [lindex $gray_pins $port] [list [$inst findITerm CLK]]]
  }
}
set gray_leaves {}
foreach pins $gray_pins port {0 1 2 3 4 5 6 7} {
  set loads {}
  set x_sum 0
  set y_sum 0
  foreach iterm $pins {
    dict incr loads [[$iterm getNet] getName]
    lassign [[$iterm getInst] getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $loads] 0]
  set parent ""
  foreach iterm [[$block findNet $leaf] getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if {$parent eq ""} {
    error "clock tree: leaf net $leaf of the PON count of port $port has no buffer"
  }
  set count [llength $pins]
  set row [expr {round(($y_sum / $count - $core_y0) / double($row_height))}]
  set gray_net [tree_buffer clk_core_gray$port $::env(TOP_GRAY_LEAF_CELL) [expr {$x_sum / $count}] \
    [expr {$core_y0 + $row * $row_height}] $parent]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $gray_net
  }
  lappend gray_leaves clk_core_gray$port [$gray_net getName]
  puts "clock tree: PON count of port $port on clk_core_gray$port beside $leaf, $count registers, from\
    [dict size $loads] leaf nets"
}
set_dont_touch $gray_leaves

# The rest of each bit's spread is its register's clock to output time, falling against rising, so the launch
# registers take the fastest scan flop, which repair is not to size down again. They are padded apart, so that 32
# strong registers switching on one edge don't draw their current from a few rail segments.
set gray_master [[ord::get_db] findMaster $::env(TOP_GRAY_FLOP)]
set gray_names {}
foreach pins $gray_pins {
  foreach iterm $pins {
    [$iterm getInst] swapMaster $gray_master
    set_dont_touch [[$iterm getInst] getName]
    lappend gray_names [[$iterm getInst] getName]
  }
}
set_placement_padding -instances [get_cells $gray_names] -left $::env(TOP_GRAY_PADDING) -right $::env(TOP_GRAY_PADDING)

detailed_placement

balance_tree -placement "" cts detailed_placement

# mean latency of a clock's registers outside the partitions, in ps
proc register_mean {clock_name} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [pin_arrival $pin "" $clock_name]
    if {$arrival ne ""} {
      set sum [expr {$sum + [tcl::mathop::+ {*}$arrival] / 2.0}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# In scan shift every register is on one clock, and the AHB outputs' hold counts from the mean of the whole tree. The
# AHB registers' own tree is short, so without this their outputs take a chain of hold buffers that func setup then
# misses. Buffers at the root of clk_fabric bring its registers level with the core registers, which leaves the AHB
# budgets as they were, since those count from the AHB registers' own mean.
set fabric_port [$block findBTerm clk_fabric]
set fabric_place [list [expr {[[$fabric_port getBBox] xMin] / double($dbu)}] \
  [expr {[[$fabric_port getBBox] yMin] / double($dbu)}]]
set step $::env(TOP_TREE_BALANCE_STEP)
set core_mean [register_mean clk_core]
set fabric_delays {}
for {set round 0} {$round < 16} {incr round} {
  set fabric_mean [register_mean clk_fabric]
  if {$core_mean - $fabric_mean <= $step / 2.0} {
    break
  }
  set root [lindex [[$fabric_port getNet] getITerms] 0]
  set root_pin [[$root getInst] getName]/[[$root getMTerm] getName]
  set buffer [insert_buffer -load_pins [list $root_pin] -location $fabric_place \
    -buffer_cell $::env(TOP_TREE_PORT_CELL) -buffer_name clk_fabric_delay -net_name clk_fabric_delay]
  lappend fabric_delays $buffer [[$root getNet] getName]
  detailed_placement
}
if {[llength $fabric_delays]} {
  set_dont_touch $fabric_delays
}
puts [format "summary cts clk_fabric: registers %.1f ps, core registers %.1f ps (placement estimate, SS)" \
  [register_mean clk_fabric] $core_mean]

check_placement
write_db $::env(TOP_DB_OUT)

report_cts -out_file $::env(TOP_REPORTS)/cts.rpt
report_clock_skew -clock clk_core -include_internal_latency
