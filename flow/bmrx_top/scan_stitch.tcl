set db_in $::env(TOP_DB_IN)
source $::env(TOP_SCRIPTS)/load.tcl

set bin [expr {int($::env(TOP_SCAN_BIN) * $dbu)}]

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [string map {[ _ ] {}} $name]]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc is_first_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::env(TOP_SCAN_NO_CHAIN_END) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# out along one lane and back along the other, lanes split across the short side of the flops' spread;
# within a lane, columns of one bin are walked in alternate directions
proc chain_order {flops} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set along_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set across [lsort -integer [expr {$along_x ? $ys : $xs}]]
  set split [lindex $across [expr {[llength $across] / 2}]]

  set out {}
  set back {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {!$along_x} {
      lassign [list $y $x] x y
    }
    set column [expr {$x / $::bin}]
    set key [expr {$column % 2 ? -$y : $y}]
    if {$y < $split} {
      lappend out [list $inst $column $key]
    } else {
      lappend back [list $inst [expr {-$column}] [expr {-$key}]]
    }
  }
  set order {}
  foreach lane [list $out $back] {
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $lane]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# the rtl drives an unused scan output low, through a port buffer or straight from a tie cell
proc drive_scan_out {name net last} {
  set tied [[$::block findBTerm $name] getNet]
  set driver ""
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "$name has no driver"
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match TIE* $master_name]} {
    set constant $tied
    set port [$::block findBTerm $name]
    set base [string map {[ _ ] {}} $name]
    $port disconnect
    set port_net [odb::dbNet_create $::block $base]
    $port connect $port_net
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(TOP_SCAN_BUFFER)] "${base}_buffer"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } elseif {[get_property [get_lib_cells */$master_name] is_buffer]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set constant [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
      }
    }
  } else {
    error "$name is driven by $master_name, not by a tie cell or a buffer"
  }

  # the tie cell goes once nothing else reads it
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

set chained [dict create]
foreach {chain clock} $::env(TOP_SCAN_CHAINS) {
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
  if {[llength $flops] == 0} {
    error "chain $chain has no flop on $clock"
  }
  set order [chain_order $flops]

  # a synchronizer's first stage may not close the chain: bring the nearest other flop to the end
  set last [expr {[llength $order] - 1}]
  set end $last
  while {$end > 0 && [is_first_stage [lindex $order $end]]} {
    incr end -1
  }
  if {$end != $last} {
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  drive_scan_out "scan_out\[$chain\]" $previous [lindex $order end]

  set length 0
  set from [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    lassign [$from getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set from $inst
  }
  puts [format "scan chain %d (%s): %d flops, %.0f um between flops" $chain $clock [llength $order] \
    [expr {$length / double($dbu)}]]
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

write_db $::env(TOP_DB_OUT)
