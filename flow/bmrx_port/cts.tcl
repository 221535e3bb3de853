source $::env(FLOW_COMMON)/session.tcl
source [file dirname [info script]]/corners.tcl
flow_open $::env(FLOW_STAGE_IN)

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# the platform prices clock wires at 51 ohm/um, which asks for a deep and slow tree, while the trunks run on M5
# (19 ohm/um) and M6, so the tree is sized for M5
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# one tree for each clock, from the net of its port
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -of_objects $source]
    lappend clock_ports [get_full_name $source]
    set registers [llength [all_registers -clock $clock -clock_pins]]
    puts "clock [get_name $clock]: net [get_full_name $net], $registers registers"
  }
}

# Trees start at the clocks' sources, so that each register clock gate gets a tree behind it and its branch is
# balanced against the free registers; a list of nets would leave the nets behind the gates unbuilt. A gate whose
# registers spread is copied.
set_cts_config -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -clone_clock_gates

# The receive tree in LVT: its buffers take about a third less internal power an edge than their SLVT twins (the kit's
# tables) and have the same footprint. The clk_core tree keeps SLVT, so that the latency that the top is balanced
# against stays as it is. Timing repair comes after this stage, on the swapped tree.
if {[llength $::env(CTS_LVT_CLOCKS)] > 0} {
  source $::env(FLOW_COMMON)/vt_recover.tcl
  puts "cts: [vt_clock_swap $::env(CTS_LVT_CLOCKS) SL L] cells of the trees of $::env(CTS_LVT_CLOCKS) made LVT"
}

detailed_placement
check_placement

flow_save $::env(FLOW_STAGE_OUT)

# root buffers against their pins
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach name $clock_ports {
  set port [$block findBTerm $name]
  set pin [$port getBBox]
  foreach iterm [[$port getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    puts [format "clock %s: root %s at %.2f %.2f um, pin at %.2f %.2f um" $name [[$iterm getInst] getName] \
      [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {[$pin xMin] / $dbu}] [expr {[$pin yMin] / $dbu}]]
  }
}

report_cts -out_file $::flow_reports/cts.rpt
estimate_parasitics -placement
foreach clock [all_clocks] {
  lassign [clock_spread $clock] earliest latest insertion sinks
  puts [format "summary cts %s: insertion %.1f ps, skew %.1f ps over %d registers (placement estimate)" \
    [get_name $clock] $insertion [expr {$latest - $earliest}] $sinks]
}
