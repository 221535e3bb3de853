source $::env(FLOW_COMMON)/session.tcl
flow_open $::env(FLOW_STAGE_IN)
source $::env(PLACE_GUIDES)

set block [ord::get_db_block]
set core [$block getCoreArea]
set band_names {}
foreach entry $guide_bands {
  lappend band_names [lindex $entry 0]
}
set lane_band [lsearch $band_names $guide_lane_band]

# label every movable cell with its band, and the equalizer's registers with their lane
set cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  set id [$inst getId]
  lappend cells $id
  set inst_of($id) $inst
  set name [string map {\\ {}} [$inst getName]]
  set band($id) -1
  set lane($id) -1
  foreach entry $guide_bands {
    foreach pattern [lindex $entry 1] {
      if {[string match $pattern $name]} {
        set band($id) [lsearch $band_names [lindex $entry 0]]
        break
      }
    }
    if {$band($id) >= 0} {
      break
    }
  }
  foreach pattern $guide_lane_registers {
    if {[regexp "^$pattern" $name -> index]} {
      set lane($id) $index
      break
    }
  }
}

# cells without a label take the most common one of their neighbours over small nets
proc neighbour_vote {id label_name {within -1}} {
  upvar #0 $label_name label
  upvar #0 band band_of
  upvar #0 inst_of inst_of
  set votes [dict create]
  foreach iterm [$inst_of($id) getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [[$other getInst] getId]
      if {$neighbour == $id || ![info exists label($neighbour)] || $label($neighbour) < 0} {
        continue
      }
      if {$within >= 0 && $band_of($neighbour) != $within} {
        continue
      }
      dict incr votes $label($neighbour)
    }
  }
  set best -1
  set most 0
  dict for {value count} $votes {
    if {$count > $most} {
      set best $value
      set most $count
    }
  }
  return $best
}

for {set sweep 0} {$sweep < 8} {incr sweep} {
  set changed 0
  foreach id $cells {
    if {$band($id) < 0} {
      set vote [neighbour_vote $id band]
      if {$vote >= 0} {
        set band($id) $vote
        incr changed
      }
    } elseif {$band($id) == $lane_band && $lane($id) < 0} {
      set vote [neighbour_vote $id lane $lane_band]
      if {$vote >= 0} {
        set lane($id) $vote
        incr changed
      }
    }
  }
  if {$changed == 0} {
    break
  }
}

# whatever is still unlabelled goes to the default band, or to a lane by turns
set default_band [lsearch $band_names $guide_default_band]
set turn 0
foreach id $cells {
  if {$band($id) < 0} {
    set band($id) $default_band
  }
  if {$band($id) == $lane_band && $lane($id) < 0} {
    set lane($id) [expr {$turn % $guide_lane_count}]
    incr turn
  }
  set master [$inst_of($id) getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[info exists band_area($band($id))]} {
    set band_area($band($id)) [expr {$band_area($band($id)) + $area}]
  } else {
    set band_area($band($id)) $area
  }
}

# band heights follow their cell area, south to north
set total_area 0.0
foreach index [array names band_area] {
  set total_area [expr {$total_area + $band_area($index)}]
}
set regions {}
set y_low [$core yMin]
set row_height 270
for {set index 0} {$index < [llength $band_names]} {incr index} {
  if {![info exists band_area($index)]} {
    continue
  }
  set height [expr {int(round($band_area($index) / $total_area * [$core dy] / $row_height)) * $row_height}]
  set y_high [expr {$index == [llength $band_names] - 1 ? [$core yMax] : min($y_low + $height, [$core yMax])}]
  set name [lindex $band_names $index]
  if {$index == $lane_band} {
    for {set column 0} {$column < $guide_lane_count} {incr column} {
      set x_low [expr {[$core xMin] + $column * [$core dx] / $guide_lane_count}]
      set x_high [expr {[$core xMin] + ($column + 1) * [$core dx] / $guide_lane_count}]
      set region [odb::dbRegion_create $block ${name}_$column]
      odb::dbBox_create $region $x_low $y_low $x_high $y_high
      set region_of($index,$column) $region
      lappend regions $region
    }
  } else {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [$core xMin] $y_low [$core xMax] $y_high
    set region_of($index,-1) $region
    lappend regions $region
  }
  puts [format "guide %s: %.1f um2 of cells, rows %.2f to %.2f um" $name [expr {$band_area($index) / 1e6}] \
    [expr {$y_low / 1000.0}] [expr {$y_high / 1000.0}]]
  set y_low $y_high
}
foreach region $regions {
  $region setRegionType INCLUSIVE
}
foreach id $cells {
  set column [expr {$band($id) == $lane_band ? $lane($id) : -1}]
  $region_of($band($id),$column) addInst $inst_of($id)
}

# the bands order the first placement only; the timed placement then starts from it without fences
global_placement -density $::env(PLACE_DENSITY)
foreach region $regions {
  odb::dbRegion_destroy $region
}
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

flow_save $::env(FLOW_STAGE_OUT)

estimate_parasitics -placement
flow_report $::env(FLOW_STAGE_OUT)
