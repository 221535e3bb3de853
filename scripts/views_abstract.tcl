read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $::env(VIEWS_CELL)]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "$::env(VIEWS_LEF) has no macro $::env(VIEWS_CELL)"
}

set dbu [[ord::get_db] getDbuPerMicron]
proc microns {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}
proc box_words {box} {
  return [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
    [microns [$box yMax]]]
}

set channel [open $::env(VIEWS_DUMP) w]
puts $channel "size [microns [$master getWidth]] [microns [$master getHeight]]"
foreach term [$master getMTerms] {
  puts $channel "pin [$term getName] [$term getSigType] [$term getIoType]"
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      puts $channel "port [$term getName] [box_words $box]"
    }
  }
}
foreach box [$master getObstructions] {
  puts $channel "obstruction [box_words $box]"
}
close $channel
puts "views abstract: [llength [$master getMTerms]] pins of $::env(VIEWS_CELL) written to $::env(VIEWS_DUMP)"
