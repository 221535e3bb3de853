read_lef $::env(TOP_TECH_LEF)
foreach lef $::env(TOP_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TOP_SRAM_LEF)
read_lef $::env(TOP_PORT_LEF)
read_def $::env(TOP_DEF_IN)

# cells and macros only, the supply straps would hide them
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  $::env(TOP_IMAGE)
