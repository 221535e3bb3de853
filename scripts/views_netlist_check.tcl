foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

puts "views instances [llength [get_cells *]]"
foreach port [get_ports *] {
  puts "views port [get_full_name $port] [get_property $port direction]"
}

# a driver without parasitics counts only where its net has a load
if {[info exists ::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  foreach line [split $text \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    set loads 0
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] > 0} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    puts "views unannotated $name $loads"
  }
}
puts "views done"
