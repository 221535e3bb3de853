set db_in $::env(TOP_DB_IN)
source $::env(TOP_SCRIPTS)/load.tcl

source $::env(TOP_BUILD)/regions.tcl

# cells whose names match a pattern are held to a box, and other cells may share it
proc fence {name box patterns} {
  set members {}
  foreach inst [$::block getInsts] {
    set instance_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $instance_name]} {
        lappend members $inst
        break
      }
    }
  }
  if {[llength $members] == 0} {
    error "fence $name: no cell matches $patterns"
  }
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "fence $name: [llength $members] cells"
}

proc box_dbu {box} {
  lmap value $box { expr {round($value * $::dbu)} }
}

# the AHB unit at the top of the west column; the PON counter and the core reset synchronizer
# over the middle channel, beside the clk_core pin
fence ahb [box_dbu $ahb_box] $::env(TOP_AHB_FENCE)
fence centre [box_dbu $centre_box] $::env(TOP_CENTRE_FENCE)

global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY)

write_db $::env(TOP_DB_OUT)
