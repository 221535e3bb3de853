source $::env(FLOW_COMMON)/session.tcl
flow_open $::env(FLOW_STAGE_IN)

set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set band_height [expr {[$block micronsToDbu $::env(SCAN_BAND_HEIGHT)]}]

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {[ _ ] _} $name]]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc is_first_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::env(SCAN_NO_CHAIN_END) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# order by location: down the west half in bands, serpentine, and back up the east half
proc chain_order {flops} {
  global middle_x band_height core
  set west {}
  set east {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {($y - [$core yMin]) / $band_height}]
    if {$x < $middle_x} {
      set key [expr {$band % 2 ? -$x : $x}]
      lappend west [list $inst -$band $key]
    } else {
      set key [expr {$band % 2 ? $x : -$x}]
      lappend east [list $inst $band $key]
    }
  }
  set order {}
  foreach half [list $west $east] {
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

set chained [dict create]
foreach {chain clock} $::env(SCAN_CHAINS) {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $chained [$inst getName]]} {
      error "[$inst getName] is clocked by two chains' clocks"
    }
    dict set chained [$inst getName] $chain
    lappend flops $inst
  }
  set order [chain_order $flops]

  # a synchronizer's first stage may not close the chain
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [is_first_stage [lindex $order end]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    incr last -1
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # the rtl ties the scan output low, straight from a tie cell or through a buffer; a buffer stays as the port's driver
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_port getNet]
  set constant ""
  set driver ""
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "" && ![string match TIE* [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set constant [$iterm getNet]
        $iterm disconnect
        $iterm connect $previous
      }
    }
  } else {
    if {$tied ne "NULL"} {
      $out_port disconnect
      set constant $tied
    }
    $out_port connect $previous
  }

  # the tie cell goes once nothing else reads it
  if {$constant ne "" && $constant ne "NULL"} {
    set loads 0
    set tie ""
    foreach iterm [$constant getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$tie ne "" && $loads == 0 && [llength [$constant getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $constant
    }
  }
  puts "scan chain $chain ($clock): [llength $order] flops"
}

set missing 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    puts "not on a chain: [$inst getName]"
    incr missing
  }
}
if {$missing > 0} {
  error "$missing scan flops are on no chain"
}

flow_save $::env(FLOW_STAGE_OUT)
