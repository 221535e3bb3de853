set db_in $::env(TOP_DB_IN)
source $::env(TOP_SCRIPTS)/load.tcl

# A Verilog netlist keeps instances, nets and ports in one name space, so a net or port that shares the name of an
# instance makes the written netlist unreadable.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set clashes {}
foreach object [concat [$block getNets] [$block getBTerms]] {
  if {[dict exists $instances [$object getName]]} {
    lappend clashes [$object getName]
  }
}
puts "summary final: [llength $clashes] nets or ports named like an instance"
if {[llength $clashes] > 0} {
  error "nets or ports named like an instance: [lrange $clashes 0 9]"
}

# every port meets buffers alone, but a clock port may feed a single pin
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set bare {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[dict exists $clock_ports [$port getName]] && [llength $iterms] == 1} {
    continue
  }
  foreach iterm $iterms {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare [$port getName]
      break
    }
  }
}
puts "summary final: [llength $bare] ports without a buffer"
if {[llength $bare] > 0} {
  error "ports without a buffer: [lrange $bare 0 9]"
}

write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog $::env(TOP_BUILD)/final.v

extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
write_spef $::env(TOP_BUILD)/final.spef
