# The clk_core tree's geometry and its balance at the leaves, shared by the tree stage and global routing. The
# procedures work on the block of the open session and keep their results in globals.

# partitions west to east by their clk_core pins, the row band between them and the SRAMs, and the trunk's row
proc tree_geometry {} {
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  set ports {}
  set band_low 0
  set band_high [[$block getCoreArea] yMax]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$master getName] eq $::env(TOP_PORT_CELL)} {
      set pin [[$inst findITerm clk_core] getBBox]
      lappend ports [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst]
      set band_low [expr {max($band_low, [$box yMax])}]
    } else {
      set band_high [expr {min($band_high, [$box yMin])}]
    }
  }
  set ::ports [lsort -integer -index 0 $ports]
  set ::leaf_x [lmap entry $::ports {lindex $entry 0}]
  if {[llength $::leaf_x] != 8} {
    error "clock tree: [llength $::leaf_x] partitions, but the tree has eight leaves"
  }

  # the trunk takes the row nearest the middle of the band
  set site [[lindex [$block getRows] 0] getSite]
  set ::row_height [$site getHeight]
  set ::site_width [$site getWidth]
  set ::core_x0 [[$block getCoreArea] xMin]
  set ::core_y0 [[$block getCoreArea] yMin]
  set ::trunk_y [expr {$::core_y0 + round((($band_low + $band_high) / 2.0 - $::core_y0) / $::row_height) * \
    $::row_height}]
}

# every other clk_core sink goes to the slice whose leaf is nearest, the west column and the centre included
proc slice_of {inst} {
  set x [lindex [$inst getLocation] 0]
  set slice 0
  while {$slice < 7 && $x > ([lindex $::leaf_x $slice] + [lindex $::leaf_x [expr {$slice + 1}]]) / 2} {
    incr slice
  }
  return $slice
}

# mean latency of each slice's registers and the latency of each partition's registers by its view, in ps, with
# the parasitics of the estimate given (-placement or -global_routing) in the scene given ("" for the only one)
proc slice_latencies {estimate scene} {
  estimate_parasitics $estimate
  set sums [lrepeat 8 0.0]
  set counts [lrepeat 8 0]
  foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [pin_arrival $pin $scene]
    if {$arrival ne ""} {
      set slice [slice_of $inst]
      lset sums $slice [expr {[lindex $sums $slice] + [tcl::mathop::+ {*}$arrival] / 2.0}]
      lset counts $slice [expr {[lindex $counts $slice] + 1}]
    }
  }
  set result {}
  foreach entry $::ports sum $sums count $counts {
    set pin [get_pins [[lindex $entry 1] getName]/clk_core]
    set inside [view_tree_path $::env(TOP_PORT_LIB_SS) clk_core [get_property $pin slew_max]]
    set partition [expr {([tcl::mathop::+ {*}[pin_arrival $pin $scene]] + [tcl::mathop::+ {*}$inside]) / 2.0}]
    lappend result [list [expr {$sum / $count}] $partition]
  }
  return $result
}

# a buffer in front of one clock pin of the tree, beside the leaf of its slice
proc delay_pin {iterm slice y} {
  set net [$iterm getNet]
  set name [[$iterm getInst] getName]
  set place [list [expr {[lindex $::leaf_x $slice] / double($::dbu)}] [expr {$y / double($::dbu)}]]
  unset_dont_touch [$net getName]
  set buffer [insert_buffer -load_pins [list $name/[[$iterm getMTerm] getName]] -location $place \
    -buffer_cell $::env(TOP_TREE_PORT_CELL) -buffer_name ${name}_delay -net_name ${name}_delay]
  set_dont_touch [list $buffer [$net getName] [[$iterm getNet] getName]]
}

# The slices' trees differ in depth with the spread of their registers. A slice whose registers lie more than half
# a buffer before those of the latest slice gets a buffer in front of its leaf, until all of them are level. The
# partitions' registers hang on their own trees, whose latency the views give as the clock tree path of clk_core:
# each port leaf then gets buffers until the partition lies within half a buffer of its slice's registers. Returns
# the number of buffers added; after_round runs after each round that added some (placement, routing).
proc balance_tree {estimate scene label after_round} {
  set block [ord::get_db_block]
  set step $::env(TOP_TREE_BALANCE_STEP)
  set total 0
  for {set round 0} {$round < 6} {incr round} {
    set latencies [slice_latencies $estimate $scene]
    set latest [tcl::mathfunc::max {*}[lmap latency $latencies {lindex $latency 0}]]
    set added 0
    foreach latency $latencies slice {0 1 2 3 4 5 6 7} {
      if {$latest - [lindex $latency 0] > $step / 2.0} {
        delay_pin [[$block findInst clk_core_slice$slice] findITerm A] $slice [expr {$::trunk_y + $::row_height}]
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    incr total $added
    uplevel #0 $after_round
  }
  for {set round 0} {$round < 6} {incr round} {
    set added 0
    foreach latency [slice_latencies $estimate $scene] slice {0 1 2 3 4 5 6 7} {
      lassign $latency registers partition
      if {$registers - $partition > $step / 2.0} {
        delay_pin [[lindex $::ports $slice 1] findITerm clk_core] $slice $::trunk_y
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    incr total $added
    uplevel #0 $after_round
  }
  foreach latency [slice_latencies $estimate $scene] slice {0 1 2 3 4 5 6 7} {
    puts [format "summary %s clk_core slice %d: registers %.1f ps, partition %.1f ps (%s, SS)" $label $slice \
      {*}$latency [string trimleft $estimate -]]
  }
  puts "summary $label clk_core: $total delay buffers at the leaves"
  return $total
}
