source $::env(FLOW_COMMON)/session.tcl
flow_open $::env(FLOW_STAGE_IN)

flow_save final
write_def $::flow_results/final.def
write_verilog $::flow_results/final.v

extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $::flow_results/final.spef
