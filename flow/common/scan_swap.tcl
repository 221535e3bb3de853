source $::env(FLOW_COMMON)/session.tcl
flow_open $::env(FLOW_STAGE_IN)

set block [ord::get_db_block]
set db [ord::get_db]

# the scan enable port reads nothing in the rtl, so its net may be missing
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# the scan flop has two pins more than the plain one, so each flop is rebuilt in place under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_([A-Z]+)$} $master_name -> flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# Register clock gates take scan_en on their test enable, so that shift clocks every register behind them. A gate that
# clocks an SRAM keeps its own test enable (the RTL ties it low: shift never clocks the arrays). Tie cells that lose
# their last load go.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set old_net [$test_pin getNet]
  $test_pin disconnect
  $test_pin connect $enable_net
  incr gates
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
}
puts "scan swap: $gates register clock gates take scan_en on their test enable"

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
puts "scan swap: $swapped flops swapped, $remaining plain flops left"
if {$remaining > 0} {
  error "flops without a scan twin remain"
}

flow_save $::env(FLOW_STAGE_OUT)
