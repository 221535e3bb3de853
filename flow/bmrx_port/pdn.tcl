source $::env(FLOW_COMMON)/session.tcl
flow_open $::env(FLOW_STAGE_IN)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the straps on M6 are the partition's supply pins, where the top's M7 straps land
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with GROUND

# rails on M1 and M2 along every row boundary
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set m5_pitch $::env(PDN_M5_PITCH)
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 -pitch $m5_pitch \
  -offset [expr {$m5_pitch / 4.0}]

set m6_pitch $::env(PDN_M6_PITCH)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 -pitch $m6_pitch \
  -offset [expr {$m6_pitch / 4.0}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

flow_save $::env(FLOW_STAGE_OUT)
