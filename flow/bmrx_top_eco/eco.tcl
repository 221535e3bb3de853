source $::env(TOP_SCRIPTS)/corners.tcl
corner_open $::env(ECO_DB_IN) $::env(ECO_SPEF_IN)
if {[info exists ::env(ECO_TOOL_HOOK)] && [file exists $::env(ECO_TOOL_HOOK)]} {
  source $::env(ECO_TOOL_HOOK)
}

# Worst setup at SS and hold at FF into the statistics counters, in ps: carry paths start at a counter's own bits,
# input paths at the increment pipes, the core reset and, once the change is in, the bridge.
proc counter_slack {stage} {
  set ends {}
  foreach pin [all_registers -data_pins] {
    if {[regexp {u_reg_file\.g_count\[\d\]\.u_\w+\.count\[\d+\][^/]*/D$} [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  set lines {}
  foreach {scene side} {SS max FF min} {
    set worst [dict create]
    foreach path [find_timing_paths -to $ends -scene $scene -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 8 -sort_by_slack] {
      set start [get_full_name [get_property $path startpoint]]
      set kind [expr {[string match *u_reg_file.g_count* $start] ? "carry" : "input"}]
      if {![dict exists $worst $kind]} {
        dict set worst $kind [list [expr {[$path slack] * 1e12}] $start [get_full_name [get_property $path endpoint]]]
      }
    }
    dict for {kind entry} $worst {
      lappend lines [format "%s %s paths %s %s: %.1f ps, %s to %s" $stage $kind $scene \
        [expr {$side eq "max" ? "setup" : "hold"}] {*}$entry]
    }
  }
  foreach line $lines {
    puts "summary $line"
  }
  return $lines
}

set slack_lines [counter_slack before]
corner_report eco_before

# The cells of release 1.0 are locked, so that only new cells are placed; fillers give way to them. The session of
# edits opens before the first edit.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match FILLER* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
if {[top_hook edit_session_open] eq ""} {
  remove_fillers
  global_route -start_incremental
}

# cells of the routed database by their names without escapes
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [string map {\\ {}} [$inst getName]] $inst
}

# a register's cell carries the register's name and the kind that synthesis gave it
proc register {name} {
  set found {}
  dict for {cell_name inst} $::cells {
    if {[string first "$name\$" $cell_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# changed registers, as the difference of the two synthesized netlists lists them
set changed {}
set channel [open $::env(ECO_CHANGED)]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend changed [string trim $line]
  }
}
close $channel

# Each 16-bit counter clears like the core reset. The word and bit that clear it follow the register map: COUNT_A
# of port p is word 0x10+p, COUNT_B word 0x18+p, and hwdata bit 0 or 16 picks the low or high counter.
set counter_fields {u_bursts {0 0} u_state_bursts {0 16} u_nodelim_bursts {1 0} u_discards {1 16}}
set counters [dict create]
foreach name $changed {
  if {![regexp {^(u_ahb_regs\.u_reg_file\.g_count\[(\d)\]\.(u_\w+))\.count\[(\d+)\]$} $name -> counter port kind bit]} {
    error "changed register $name is not a statistics counter bit, which this change does not cover"
  }
  if {![dict exists $counter_fields $kind]} {
    error "changed register $name belongs to no counter of the register map"
  }
  dict lappend counters $counter [register $name]
}
if {[dict size $counters] != 32} {
  error "the difference lists [dict size $counters] counters, the register map has 32"
}
dict for {counter flops} $counters {
  if {[llength $flops] != 16} {
    error "counter $counter has [llength $flops] changed bits"
  }
}

# the core reset of the AHB unit: the last stage of its pipe and the repeaters after it, with their polarity
set reset_source [register u_rst_pipe_ahb.stage\[2\]]
set reset_out [output_iterm $reset_source]
set reset_polarity [dict create]
set pending [list [list [$reset_out getNet] [expr {[[$reset_out getMTerm] getName] eq "QN"}]]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  dict set reset_polarity [$net getName] $inverted
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set inverting [string match INV* [[$inst getMaster] getName]]
      lappend pending [list [[output_iterm $inst] getNet] [expr {$inverted ^ $inverting}]]
    }
  }
}
puts "eco: core reset of the AHB unit reaches [dict size $reset_polarity] nets"

# Each counter's logic, from its bits back to registers, takes the reset on pins that force the reset value. Where
# the reset enters it is replaced by the reset or the clear, which gives that logic the new function.
set reset_pins [dict create]
dict for {counter flops} $counters {
  set seen [dict create]
  set pending {}
  foreach flop $flops {
    lappend pending [[$flop findITerm D] getNet]
  }
  set pins {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set source [driver $net]
    if {$source eq ""} {
      error "counter $counter: net [$net getName] has no driver"
    }
    set inst [$source getInst]
    if {[is_register $inst] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set input [$iterm getNet]
      if {[dict exists $reset_polarity [$input getName]]} {
        lappend pins [list $iterm [dict get $reset_polarity [$input getName]]]
      } else {
        lappend pending $input
      }
    }
  }
  if {[llength $pins] == 0} {
    error "counter $counter: the core reset does not reach its logic"
  }
  dict set reset_pins $counter $pins
  dict set counter_logic $counter [dict keys $seen]
}

# no gate may serve two counters, or the clear of one would reach the other
set owner [dict create]
dict for {counter names} $counter_logic {
  foreach name $names {
    if {[dict exists $owner $name]} {
      error "gate $name serves [dict get $owner $name] and $counter"
    }
    dict set owner $name $counter
  }
}

# new cells and nets
set db [$block getDataBase]
set added {}
set touched [dict create]

proc new_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell type $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "cell $name exists already"
  }
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  dict set ::touched $name 1
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# the access that the bridge performs, from its registers' inverted outputs
proc access_bar {name} {
  set out [output_iterm [register u_ahb_regs.u_bridge_core.$name]]
  if {[[$out getMTerm] getName] ne "QN"} {
    error "register $name has no inverted output"
  }
  return [$out getNet]
}

set scope u_ahb_regs.u_reg_file

# word address bits 3 to 0, both polarities, each with one load on the bridge's register
set literal [dict create]
for {set bit 0} {$bit < 4} {incr bit} {
  set source [access_bar access_word\[$bit\]]
  set copy [new_cell $scope.eco_word_bar_$bit BUFx2_ASAP7_75t_R]
  set bar [new_net $scope.count_word_bar_$bit]
  join_pin $copy A $source
  join_pin $copy Y $bar
  set inverter [new_cell $scope.eco_word_true_$bit INVx1_ASAP7_75t_R]
  set true [new_net $scope.count_word_true_$bit]
  join_pin $inverter A $source
  join_pin $inverter Y $true
  dict set literal $bit 0 $bar
  dict set literal $bit 1 $true
}

# predecoded pairs of address bits: 1 and 0, then 3 and 2
set pair_select [dict create]
foreach {pair low} {0 0 1 2} {
  for {set value 0} {$value < 4} {incr value} {
    set gate [new_cell $scope.eco_pair_${pair}_$value AND2x2_ASAP7_75t_R]
    set select [new_net $scope.count_pair_${pair}_$value]
    join_pin $gate A [dict get $literal $low [expr {$value & 1}]]
    join_pin $gate B [dict get $literal [expr {$low + 1}] [expr {($value >> 1) & 1}]]
    join_pin $gate Y $select
    dict set pair_select $pair $value $select
  }
}

# A write to the counter words with the data bit set. The bridge's access_valid also holds the access back during the
# core reset, which the counters' own reset covers here.
set taken_write [new_cell $scope.eco_taken_write NOR2x1_ASAP7_75t_R]
set taken_write_net [new_net $scope.count_taken_write]
join_pin $taken_write A [access_bar access_taken]
join_pin $taken_write B [access_bar access_write]
join_pin $taken_write Y $taken_write_net
set write_enable [dict create]
foreach bit {0 16} {
  set gate [new_cell $scope.eco_counter_data_$bit NOR2x1_ASAP7_75t_R]
  set data [new_net $scope.count_counter_data_$bit]
  join_pin $gate A [access_bar access_word\[4\]]
  join_pin $gate B [access_bar access_wdata\[$bit\]]
  join_pin $gate Y $data
  set driver [new_cell $scope.eco_write_$bit AND2x4_ASAP7_75t_R]
  set enable [new_net $scope.count_write_$bit]
  join_pin $driver A $taken_write_net
  join_pin $driver B $data
  join_pin $driver Y $enable
  dict set write_enable $bit $enable
}

# each counter's clear, next to its reset pins
set removed {}
dict for {counter pins} $reset_pins {
  regexp {g_count\[(\d)\]\.(u_\w+)$} $counter -> port kind
  lassign [dict get $counter_fields $kind] high_word bit
  set word [expr {8 * $high_word + $port}]
  set label [string range $kind 2 end]_$port

  # the counter's own reset net of the right polarity that reaches most of its pins
  set votes [dict create]
  foreach entry $pins {
    lassign $entry iterm inverted
    if {!$inverted} {
      dict incr votes [[$iterm getNet] getName]
    }
  }
  set reset_net {}
  set best 0
  dict for {name count} $votes {
    if {$count > $best} {
      set best $count
      set reset_net [$block findNet $name]
    }
  }
  if {$reset_net eq ""} {
    error "counter $counter takes the reset only inverted"
  }

  set clear {}
  set clear_bar {}
  foreach entry $pins {
    lassign $entry iterm inverted
    if {!$inverted && $clear eq ""} {
      set gate [new_cell $scope.eco_clear_$label AO31x2_ASAP7_75t_R]
      set clear [new_net $scope.count_clear_$label]
      join_pin $gate A1 [dict get $pair_select 0 [expr {$word & 3}]]
      join_pin $gate A2 [dict get $pair_select 1 [expr {$word >> 2}]]
      join_pin $gate A3 [dict get $write_enable $bit]
      join_pin $gate B $reset_net
      join_pin $gate Y $clear
    }
    if {$inverted && $clear_bar eq ""} {
      set gate [new_cell $scope.eco_clear_bar_$label AOI31xp67_ASAP7_75t_R]
      set clear_bar [new_net $scope.count_clear_bar_$label]
      join_pin $gate A1 [dict get $pair_select 0 [expr {$word & 3}]]
      join_pin $gate A2 [dict get $pair_select 1 [expr {$word >> 2}]]
      join_pin $gate A3 [dict get $write_enable $bit]
      join_pin $gate B $reset_net
      join_pin $gate Y $clear_bar
    }
  }
  foreach entry $pins {
    lassign $entry iterm inverted
    join_pin [$iterm getInst] [[$iterm getMTerm] getName] [expr {$inverted ? $clear_bar : $clear}]
  }
  puts "eco: $counter clears on word [format 0x%02x [expr {16 + $word}]] bit $bit at [llength $pins] pins"
}

# repeaters of the reset that now drive nothing are taken out, from the leaves up
set swept 1
while {$swept} {
  set swept 0
  foreach name [dict keys $reset_polarity] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [signal_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set source [driver $net]
    if {$source eq "" || ![is_repeater [$source getInst]]} {
      continue
    }
    set inst [$source getInst]
    set input [[$inst findITerm A] getNet]
    dict set touched [$input getName] 1
    lappend removed [string map {\\ {}} [$inst getName]]
    set held [lsearch -all -inline -not -exact $held $inst]
    dict unset touched $name
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict unset reset_polarity $name
    set swept 1
  }
}
puts "eco: [llength $added] cells added, [llength $removed] reset repeaters without loads removed"

# placed near what they drive and are driven by, the last-placed first; the old cells stay where they are
set ahb_group [$block findGroup ahb]
foreach inst $added {
  $ahb_group addInst $inst
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst [lreverse $added] {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] has no placed neighbour"
  }
}

# place the new cells, then route and extract the nets that changed
set drc_report $::env(ECO_REPORTS)/eco_drc.rpt
set result [top_hook edit_session_route $::env(TOP_RCX_RULES) $drc_report]
if {$result eq ""} {
  detailed_placement
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report
} else {
  puts "eco: placed and routed, $result"
  global_route -end_incremental
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The router's edit session takes every filler out. They are placed again as in release 1.0, so that they keep
# their names and places outside the rows that took new cells.
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement

set violations [top_hook route_markers $drc_report]
set faults [top_hook wiring_faults]
set routed [design_is_routed -verbose]
puts "summary eco router violations $violations, wiring faults $faults, routed $routed"

# extracted as the final stage of release 1.0 was, so that the figures compare with its own
extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
lappend slack_lines {*}[counter_slack after]
corner_report eco
report_checks -scene SS -path_delay max -group_path_count 5 -format end
report_checks -scene SS -path_delay max -fields {slew cap fanout} -digits 1

# what the change added, removed and rerouted, for the run record and the sign-off's targets
set channel [open $::env(ECO_REPORTS)/eco_changes.txt w]
puts $channel "cells added [llength $added]"
foreach inst $added {
  puts $channel "added [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
}
puts $channel "cells removed [llength $removed]"
foreach name $removed {
  puts $channel "removed $name"
}
puts $channel "nets with changed pins [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $channel "net [string map {\\ {}} $name]"
}
foreach line $slack_lines {
  puts $channel $line
}
close $channel

write_db $::env(ECO_DB_OUT)

if {$violations > 0 || ($faults ne "" && $faults > 0) || !$routed} {
  error "routing after the change is not clean: $violations violations, $faults wiring faults"
}
