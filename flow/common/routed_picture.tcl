foreach lef $::env(FLOW_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# wires on M2 to M6 over the cells, without M1 and the vias, which only darken the picture
set options {}
foreach control {Layers/M1 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5} {
  lappend options -display_option [list $control false]
}
save_image -width 800 {*}$options $::env(FLOW_IMAGE)
