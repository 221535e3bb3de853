read_db $::env(MEASURE_DB)
write_verilog $::env(MEASURE_NETLIST)

extract_parasitics -ext_model_file $::env(MEASURE_RCX_RULES)
write_spef $::env(MEASURE_SPEF)
