# a routed level with both corners and modes, as the flow's final report opens it
set level $::env(SCAN_SHIFT_LEVEL)
if {$level eq "port"} {
  source $::env(FLOW_COMMON)/session.tcl
  source flow/bmrx_port/corners.tcl
  set layout $::flow_results/final
  corner_open final $layout.spef
} else {
  source $::env(TOP_SCRIPTS)/corners.tcl
  set layout $::env(TOP_BUILD)/final
  corner_open $layout.odb $layout.spef
}

# The shift scenes are defined after the SPEF is read, so they get it here, and the shift SDC is read again so that its
# port delays refer to the register nearest the mean arrival on the routed tree, as the final reports and sign-off do.
if {$level eq "port"} {
  set corners $flow_corners
  set shift_sdc $::env(FLOW_SDC_SCAN)
} else {
  set corners $top_corners
  set shift_sdc $::env(TOP_SDC_SCAN)
}
foreach corner $corners {
  read_spef -corner scan_$corner $layout.spef
}
set_mode scan_shift
read_sdc -mode scan_shift $shift_sdc
set_propagated_clock [all_clocks]
set_mode func

# the session lifts scan_en in shift; the committed SDC holds it at 1
proc hold_scan_enable {value} {
  set_mode scan_shift
  if {$value eq "free"} {
    unset_case_analysis [get_ports scan_en]
  } else {
    set_case_analysis $value [get_ports scan_en]
  }
  set_mode func
}
hold_scan_enable 1

# run, commit and the layout read, so that every figure names its source
proc source_lines {} {
  set commit [exec git rev-parse --short HEAD]
  if {[exec git status --porcelain --untracked-files=no] ne ""} {
    append commit " with changes"
  }
  set time [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}]
  set lines [list "run $::env(SCAN_SHIFT_RUN), commit $commit, $time"]
  foreach suffix {def spef} {
    lappend lines "$::layout.$suffix sha256 [lindex [exec sha256sum $::layout.$suffix] 0]"
  }
  return $lines
}

# worst slack of every endpoint of a scene and side, by pin name, in ps
proc endpoint_slacks {scene side} {
  set slacks [dict create]
  foreach path [find_timing_paths -scene $scene -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# the clock gate that a register's clock pin hangs from, through the tree's buffers, or nothing
proc clock_gate_of {inst} {
  set net [[[sta::sta_to_db_inst $inst] findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc format_slack {slacks pin} {
  if {![dict exists $slacks $pin]} {
    return "-"
  }
  return [format %.1f [dict get $slacks $pin]]
}
