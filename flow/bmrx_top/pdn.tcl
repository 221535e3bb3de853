set db_in $::env(TOP_DB_IN)
source $::env(TOP_SCRIPTS)/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the bumps feed M9, so the top's supply pins are its M9 straps
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER

# Rails and the strip's own straps, cut around the partitions. The M6 straps start over the rows under the
# partitions, which have no other way up to M7.
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
set rail_pitch $::env(TOP_RAIL_STRAP_PITCH)
set m6_width 0.288
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set band_top [expr {[[[$block findInst u_port0] getBBox] yMin] / double($dbu) - $::env(TOP_MACRO_HALO)}]
set m6_offset [expr {($band_top - $core_y0 - $m6_width) / 2.0}]
set m5_offset [expr {$rail_pitch / 4.0}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch $rail_pitch -offset $m5_offset

# The west column holds the AHB unit, its port buffers and the leaf buffers of its clk_core tree, which draw several
# times the strip's current per row. Its rails get M5 straps of each supply every third of the rail-strap pitch,
# interleaved with the strip's own, so that no cell there sits more than a sixth of that pitch from its supply. The
# count is in pairs and is twice what the column holds, so the set also runs on over the strip's west end, where it
# is cut around the first partition and SRAM; this is the form that routed (a set that stops at the column's edge,
# with the same M8 and M9, ended global route 150 ps short in the column's paths, run t04).
set column_east [expr {[[[$block findInst u_port0] getBBox] xMin] / double($dbu) - $::env(TOP_MACRO_HALO)}]
set column_pitch [expr {$rail_pitch / 3.0}]
set column_offset [expr {$m5_offset - $column_pitch / 2.0}]
set column_first [expr {[[$block getCoreArea] xMin] / double($dbu) + $column_offset}]
set column_straps [expr {int(floor(($column_east - 0.06 - $column_first) / ($column_pitch / 2.0))) + 1}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch $column_pitch -offset $column_offset -starts_with GROUND \
  -number_of_straps $column_straps
puts [format "power grid: %d M5 strap pairs from the west column on, at a pitch of %.2f um" $column_straps $column_pitch]
add_pdn_stripe -grid top -layer M6 -width $m6_width -pitch $rail_pitch -offset $m6_offset

# M7 lands on the partitions' M6 straps, at a pitch that divides the partition pitch and an offset that
# keeps every strap clear of the partition edges, so each partition gets the same vias
set west [[$block findInst u_port0] getBBox]
set port_pitch [expr {([[[$block findInst u_port1] getBBox] xMin] - [$west xMin]) / double($dbu)}]
set port_width [expr {[$west dx] / double($dbu)}]
set m7_width $::env(TOP_M7_WIDTH)
set m7_pitch [expr {$port_pitch / round($port_pitch / $::env(TOP_M7_PITCH))}]
set half [expr {$m7_pitch / 2.0}]
set best_clearance -1.0
for {set local 0.0} {$local < $half} {set local [expr {$local + 0.004}]} {
  set clearance $half
  foreach edge [list 0.0 $port_width] {
    set rest [expr {fmod($edge - $local + 100.0 * $half, $half)}]
    set clearance [expr {min($clearance, $rest, $half - $rest)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_local $local
  }
}
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_offset [expr {fmod([$west xMin] / double($dbu) + $best_local - $core_x0 - $m7_width / 2.0 + 100.0 * $m7_pitch, $m7_pitch)}]
puts [format "power grid: M7 pitch %.3f um, offset %.3f um, %.3f um clear of the partition edges" \
  $m7_pitch $m7_offset [expr {$best_clearance - $m7_width / 2.0}]]
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset

# Bump straps: each rail every bump pitch, VSS half a pitch from VDD in both directions. Two more sets of the same
# straps between them make a mesh of each rail every third of the bump pitch on M8 and M9, which the top's signals
# don't use, so that M7 carries current for at most a sixth of the bump pitch and the mesh spreads it from the bumps.
set bump_pitch $::env(TOP_BUMP_PITCH)
set bump_width $::env(TOP_BUMP_STRAP_WIDTH)
set bump_offset $::env(TOP_BUMP_OFFSET)
set mesh_step [expr {$bump_pitch / $::env(TOP_BUMP_MESH)}]
for {set set_index 0} {$set_index < $::env(TOP_BUMP_MESH)} {incr set_index} {
  # a set whose VSS strap fits before its VDD strap starts with it, so that neither rail leaves a gap at the edge
  set offset [expr {$bump_offset + $set_index * $mesh_step}]
  set first POWER
  if {$offset >= $bump_pitch / 2.0} {
    set offset [expr {$offset - $bump_pitch / 2.0}]
    set first GROUND
  }
  set offset [expr {round($offset * $dbu) / double($dbu)}]
  foreach layer {M8 M9} {
    add_pdn_stripe -grid top -layer $layer -width $bump_width -pitch $bump_pitch -offset $offset -starts_with $first
  }
}

# vias above M6 get wider cut pitches than the default arrays, which break the V6 and V8 spacing rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 straps across the macro: join them with M5
define_pdn_grid -name sram -macro -cells $::env(TOP_SRAM_CELL) -voltage_domains CORE \
  -halo [list $::env(TOP_MACRO_HALO) $::env(TOP_MACRO_HALO)]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# partitions only take vias from the top's M7 onto their M6 pins
define_pdn_grid -name partition -macro -cells $::env(TOP_PORT_CELL) -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# strap centres of each rail on the two bump layers
proc strap_centres {net_name layer_name} {
  set centres {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$layer_name eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  lsort -integer -unique $centres
}

# The straps under the bumps: every bump pitch from the first VDD strap, VSS's half a pitch further on. The mesh's
# other straps carry no bump.
proc bump_straps {net_name layer_name} {
  set pitch [expr {round($::env(TOP_BUMP_PITCH) * $::dbu)}]
  set first [lindex [strap_centres VDD $layer_name] 0]
  if {$net_name eq "VSS"} {
    set first [expr {$first + $pitch / 2}]
  }
  set found {}
  foreach centre [strap_centres $net_name $layer_name] {
    set step [expr {($centre - $first) / double($pitch)}]
    if {abs($step - round($step)) * $pitch <= 2} {
      lappend found $centre
    }
  }
  if {[llength $found] == 0} {
    error "power grid: no $net_name strap on $layer_name lies under a bump"
  }
  return $found
}

# a bump sits where its rail's M8 and M9 straps cross, and feeds the M9 strap under its pad at three points
set die [$block getDieArea]
set reach [expr {int(3.0 / 8.0 * $::env(TOP_BUMP_PAD) * $dbu)}]
set sources [open $::env(TOP_BUILD)/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach x [bump_straps $net M9] {
    foreach y [bump_straps $net M8] {
      foreach point_y [list [expr {$y - $reach}] $y [expr {$y + $reach}]] {
        if {$point_y > [$die yMin] && $point_y < [$die yMax]} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$point_y / double($dbu)}]]
        }
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "power grid: [llength $points] source points on $net"
}
close $sources

write_db $::env(TOP_DB_OUT)
