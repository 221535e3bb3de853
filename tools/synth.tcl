set top $::env(SYNTH_TOP)
set out_dir [file dirname $::env(SYNTH_NETLIST)]
set report_dir $::env(SYNTH_REPORTS)
file mkdir $report_dir

set_thread_count $::env(SYNTH_THREADS)

# slow corner, rvt first so that it sets the units and gives the registers
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# wire values of the kit
flow_source $::env(SYNTH_RC_TCL)

# registers pair by name with the rtl and never store the complement
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# leakier twins count as larger, which holds back the fastest vt
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# flat build, but every cell keeps the path of its module in its name for placement guidance
set_keep_hierarchy -all -across

set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# Beside the crossings' max delays set_clock_gating takes no enable (SEQ-011 "no enable can be taken"), so the
# constraints give synthesis the clocks as asynchronous groups in their place (constraints/bmrx_common.sdc)
set ::env(SDC_CROSSINGS_AS_GROUPS) 1
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# register clock gates on the enables that the RTL codes, with the gate cell named by the level; the gate's test
# enable is tied low here and taken to scan_en by the scan swap
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) \
    -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)
}

set synth_options [list -effort $::env(SYNTH_EFFORT)]

# inner stages guide the equivalence check and leave the netlist as it is
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  lappend synth_options -stages $::env(SYNTH_STAGES)
}
synthesize {*}$synth_options

# synthesize -stages writes hints.lec without the keys that the checker's job needs (clock_gates for the inferred
# gates), so write_hints writes it again beside the stages
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  write_hints $::env(SYNTH_STAGES)
}

report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_design_area > $report_dir/synth_area.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
report_check_types > $report_dir/synth_limits.txt
write_register_record -flat $report_dir/synth_registers.tsv

write_netlist -flat -paths $::env(SYNTH_NETLIST)
