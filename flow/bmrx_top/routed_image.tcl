read_lef $::env(TOP_TECH_LEF)
foreach lef $::env(TOP_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TOP_SRAM_LEF)
read_lef $::env(TOP_PORT_LEF)
read_def $::env(TOP_DEF_IN)

# signal and clock wires over cells and macros; the supply grid and the lower vias would hide them
set options {}
foreach control {Nets/Power Nets/Ground {Shape Types/Pins} Layers/M1 Layers/V1 Layers/V2 Layers/V3 Layers/V4 \
  Layers/V5 Layers/V6 Tracks/Pref {Tracks/Non Pref}} {
  lappend options -display_option [list $control false]
}
save_image -width 2000 {*}$options $::env(TOP_IMAGE)
