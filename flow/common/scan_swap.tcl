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
