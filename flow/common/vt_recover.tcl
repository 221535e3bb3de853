# Threshold recovery on a routed database: cells with setup slack to spare become their twins of a higher threshold
# (SLVT to LVT, then LVT to RVT where a level asks for it), which have the same footprint and pins, so no wire moves.
# It lowers leakage and internal power. Clock cells, registers, dont_touch cells and cells without a twin stay: a
# register swapped on the leaf of a constraint's reference pin would move every port delay that counts from that pin.
# A swap that takes a path below the floor (or below its level's slack before, if that was lower) is taken back, found
# from the failing paths. The session must be open with parasitics and both modes.

# the twin of a master in flavour "to" if the master is of flavour "from" (SL, L, R), or "" if it has none
proc vt_twin {master from to} {
  set name [$master getName]
  if {![string match *_ASAP7_75t_$from $name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster "[string range $name 0 end-[string length $from]]$to"]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# The cells of every clock network, or of the clocks named: from each clock's source ports through buffers, inverters
# and clock gates, up to the clock pins of registers and macros. A delay buffer that a script put into a tree has a
# signal net at its output, so the net type alone would miss it.
proc vt_clock_cells {{names {}}} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets {}
  set clocks [expr {[llength $names] > 0 ? [get_clocks $names] : [all_clocks]}]
  foreach clock $clocks {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $cells
}

# worst slack of each check over the scenes given, as {setup hold}
proc vt_worst {setup_scenes hold_scenes} {
  set setup [tcl::mathfunc::min {*}[lmap scene $setup_scenes {worst_slack -max -scene $scene}]]
  set hold [tcl::mathfunc::min {*}[lmap scene $hold_scenes {worst_slack -min -scene $scene}]]
  return [list $setup $hold]
}

# swapped instances on the paths below a slack, for one check: those on the path, and those that load its nets,
# whose input pins weigh on the path's delays too. At the path's first and last register the clock net counts as well:
# a swapped register on the same leaf changes that leaf's load, and so the launch or capture time.
proc vt_on_failing {swapped delay scenes below} {
  set found {}
  set ends [find_timing_paths -path_delay $delay -scenes $scenes -slack_max $below -group_path_count 400 \
    -endpoint_path_count 4 -sort_by_slack]
  foreach end $ends {
    set points [get_property $end points]
    set last [expr {[llength $points] - 1}]
    set index -1
    foreach point $points {
      incr index
      set ends_here [expr {$index == 0 || $index == $last}]
      set pin [$point pin]
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      # the database's own names, whose brackets keep their escapes
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL"} {
        continue
      }
      if {[dict exists $swapped [$db_inst getName]]} {
        dict set found [$db_inst getName] 1
      }
      foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        set type [$net getSigType]
        if {$type ne "SIGNAL" && !($ends_here && $type eq "CLOCK")} {
          continue
        }
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {[dict exists $swapped $name]} {
            dict set found $name 1
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# The recovery itself, in passes of {from to ?margin?} flavours. margin: the least setup slack, in ps, above which a
# cell is swapped, unless its pass names another; floor: the least slack, in ps, that the swaps may leave (or the slack before, if lower). Returns the number
# of cells kept swapped.
proc vt_recover {setup_scenes hold_scenes margin floor {passes {{SL L}}}} {
  set block [ord::get_db_block]
  lassign [vt_worst $setup_scenes $hold_scenes] setup_before hold_before
  set setup_keep [expr {min($setup_before, $floor)}]
  set hold_keep [expr {min($hold_before, 0.0)}]
  puts [format "vt recovery: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
  set_mode func
  set clock_cells [vt_clock_cells]
  puts "vt recovery: [dict size $clock_cells] cells in the clock networks stay"
  set kept 0
  foreach pass $passes {
    lassign $pass from to pass_margin
    if {$pass_margin eq ""} {
      set pass_margin $margin
    }
    set swapped [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set twin [vt_twin $master $from $to]
      if {$twin eq "" || [$inst isDoNotTouch] || [dict exists $clock_cells [$inst getName]] || [$master isSequential]} {
        continue
      }
      set worst ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
          if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
          }
        }
      }
      if {$worst ne "" && $worst >= $pass_margin} {
        dict set swapped [$inst getName] [$master getName]
      }
    }
    foreach name [dict keys $swapped] {
      set inst [$block findInst $name]
      replace_cell $name [[vt_twin [$inst getMaster] $from $to] getName]
    }
    puts "vt recovery: $from to $to, [dict size $swapped] cells swapped"

    # take back the swaps on failing paths until both checks hold
    set unattributed 0
    for {set round 0} {$round < 30} {incr round} {
      lassign [vt_worst $setup_scenes $hold_scenes] setup hold
      if {$setup >= $setup_keep && $hold >= $hold_keep} {
        break
      }
      set back {}
      if {$setup < $setup_keep} {
        set back [concat $back [vt_on_failing $swapped max $setup_scenes $setup_keep]]
      }
      if {$hold < $hold_keep} {
        set back [concat $back [vt_on_failing $swapped min $hold_scenes $hold_keep]]
      }
      set back [lsort -unique $back]
      if {[llength $back] == 0} {
        puts [format "vt recovery: setup %.1f ps, hold %.1f ps below the floor on paths without a swapped cell" \
          $setup $hold]
        set unattributed 1
        break
      }
      foreach name $back {
        replace_cell $name [dict get $swapped $name]
        dict unset swapped $name
      }
      puts [format "vt recovery: round %d, setup %.1f ps, hold %.1f ps, %d cells taken back" $round $setup $hold \
        [llength $back]]
    }
    lassign [vt_worst $setup_scenes $hold_scenes] setup hold
    puts [format "summary vt recovery: %d cells from %s to %s, setup %.1f ps (before %.1f), hold %.1f ps (before %.1f)" \
      [dict size $swapped] $from $to $setup $setup_before $hold $hold_before]
    # A path that holds no swapped cell, nor one on its nets or its registers' leaves, moved through the coupling of
    # wires whose drivers were swapped (2.6 ps on a receive path of the partition with the LVT receive tree, 1.8 ps on
    # a Gray bus check of the top, trial g8); the timing aims at sign-off with coupling. It is reported, and passes
    # while it still meets timing or lies within VT_RECOVER_COUPLING ps of where it stood.
    set coupling [expr {[info exists ::env(VT_RECOVER_COUPLING)] ? $::env(VT_RECOVER_COUPLING) : 0.0}]
    if {$unattributed && ($setup >= 0.0 || $setup >= $setup_keep - $coupling) && $hold >= $hold_keep} {
      puts [format "vt recovery: setup %.1f ps is below the floor %.1f ps on paths without a swapped cell; kept" \
        $setup $setup_keep]
      report_checks -path_delay max -scenes $setup_scenes -format full_clock_expanded -fields {fanout cap slew}
    } elseif {$setup < $setup_keep || $hold < $hold_keep} {
      report_checks -path_delay max -scenes $setup_scenes -format full_clock_expanded -fields {fanout cap slew}
      error [format "vt recovery leaves setup %.1f ps and hold %.1f ps, below %.1f and %.1f" $setup $hold \
        $setup_keep $hold_keep]
    }
    incr kept [dict size $swapped]
  }
  return $kept
}

# Swaps every cell of the named clocks' trees that has a twin of flavour "to" (same footprint and pins) and returns the
# number swapped. Used right after the tree is built, ahead of timing repair.
proc vt_clock_swap {names from to} {
  set block [ord::get_db_block]
  set swapped 0
  foreach name [dict keys [vt_clock_cells $names]] {
    set inst [$block findInst $name]
    set twin [vt_twin [$inst getMaster] $from $to]
    if {$twin ne ""} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  return $swapped
}
