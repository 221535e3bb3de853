set db_in $::env(TOP_DB_IN)
source $::env(TOP_SCRIPTS)/load.tcl

write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog $::env(TOP_BUILD)/final.v

extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
write_spef $::env(TOP_BUILD)/final.spef
