foreach lef $::env(FLOW_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# cells and the M6 supply pins; rails, lower straps and signal pins hide the placement
set hidden {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 800 {*}$options $::env(FLOW_IMAGE)
