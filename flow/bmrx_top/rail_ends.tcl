# Straps at the rail ends beside the SRAMs, added once the cells are placed.
#
# The strip's rails stop at the halo of each SRAM's pin side, where the slice's leaf clock buffer for that SRAM sits.
# The strip's M5 straps run every rail-strap pitch for each rail, and those that fall on an SRAM are cut, so a rail
# end can lie nearly a whole pitch from its nearest strap of that rail: the worst static drop of the top (run t04,
# 16.5 mV on VSS at the leaf buffer of slice 6's statistics SRAM). Where a rail's nearest strap is more than half
# the pitch from the halo, one more strap of that rail runs a quarter of the pitch from it. They are added after
# placement, so that the cells' placement is the one the grid without them gave; only the routing sees them.

proc rail_end_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo $::env(TOP_MACRO_HALO)
  set pitch $::env(TOP_RAIL_STRAP_PITCH)
  set limit [expr {$pitch / 2.0}]
  set target [expr {$pitch / 4.0}]
  set clearance 0.6
  set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]

  # SRAM boxes with their halos, and the band of rows they cut
  set boxes {}
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TOP_SRAM_CELL)} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $halo}]
    set x1 [expr {[$box xMax] / double($dbu) + $halo}]
    lappend boxes [list $x0 $x1]
    lappend srams [list [$inst getName] [$inst getOrient] $x0 $x1 \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {![llength $srams]} {
    error "rail ends: no $::env(TOP_SRAM_CELL) instance found"
  }

  # centres of the M5 straps of each rail that cross the SRAM band outside every SRAM's halo
  set straps(VDD) {}
  set straps(VSS) {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
          continue
        }
        set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        set y_mid [lindex [lindex $srams 0] 4]
        if {[$wire yMin] / double($dbu) > $y_mid || [$wire yMax] / double($dbu) < $y_mid} {
          continue
        }
        set inside 0
        foreach box $boxes {
          if {$x > [lindex $box 0] && $x < [lindex $box 1]} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend straps($net) $x
        }
      }
    }
    if {![llength $straps($net)]} {
      error "rail ends: no M5 strap of $net crosses the SRAM band"
    }
  }

  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name rail_ends -voltage_domains CORE
  set added 0
  foreach sram $srams {
    lassign $sram name orient x0 x1
    # the pins, and so the rows' side, are on the west edge unless the macro is mirrored about the y axis
    if {$orient in {MY R180}} {
      set edge $x1
      set side 1
    } else {
      set edge $x0
      set side -1
    }
    foreach net {VDD VSS} {
      set nearest 1e9
      foreach x $straps($net) {
        set gap [expr {($x - $edge) * $side}]
        if {$gap > 0 && $gap < $nearest} {
          set nearest $gap
        }
      }
      if {$nearest <= $limit} {
        continue
      }
      # a quarter pitch out from the halo, moved on out until clear of every other M5 strap
      set x [expr {$edge + $side * $target}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach other [concat $straps(VDD) $straps(VSS)] {
          if {abs($other - $x) < $clearance - 0.002} {
            set x [expr {$other + $side * $clearance}]
            set moved 1
          }
        }
      }
      set x [expr {round($x * 250.0) / 250.0}]
      add_pdn_stripe -grid rail_ends -layer M5 -width 0.12 -pitch $pitch -offset [expr {$x - $core_x0}] \
        -number_of_straps 1 -nets [list $net]
      lappend straps($net) $x
      incr added
      puts [format "rail ends: %s strap at x %.3f um beside %s, whose nearest %s strap was %.2f um from the halo" \
        $net $x $name $net $nearest]
    }
  }
  add_pdn_connect -grid rail_ends -layers {M2 M5}
  add_pdn_connect -grid rail_ends -layers {M5 M6}
  pdngen
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "rail ends: $added straps added"
}

rail_end_straps
