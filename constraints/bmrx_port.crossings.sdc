# raw receive reset into its synchronizer, 350 ps here and 250 ps in the top's wire
bound_crossing 350 [get_ports rx_rst_n] [rtl_data_pins u_reset_ctl.u_pin_rst_sync.stage1_n*]

# PON count in Gray code from the top's register, 350 ps here and 250 ps in the top
bound_crossing 350 [get_ports ptm_gray*] [rtl_data_pins u_time_sync.u_time_sync.stage1*]

# reset state of the core side
bound_crossing 600 [rtl_registers u_reset_ctl.core_rst_state*] [rtl_data_pins u_reset_ctl.u_core_state_sync.stage1*]

# reset state of the receive side
bound_crossing 600 [rtl_registers u_reset_ctl.rx_rst_state*] [rtl_data_pins u_reset_ctl.u_rx_state_sync.stage1*]

# elastic buffer write pointer, Gray coded
bound_crossing 600 [rtl_registers u_elastic_buf.wr_gray*] [rtl_data_pins u_elastic_buf.u_wr_sync.stage1*]

# elastic buffer read pointer, Gray coded
bound_crossing 600 [rtl_registers u_elastic_buf.rd_gray*] [rtl_data_pins u_elastic_buf.u_rd_sync.stage1*]

# elastic buffer words, read only below the synchronized write pointer
set payload [concat [rtl_data_pins u_elastic_buf.pay_data*] [rtl_data_pins u_elastic_buf.pay_tag*]]
bound_crossing 600 [rtl_registers u_elastic_buf.word_held*] $payload

# grant and seed request toggle
bound_crossing 600 [rtl_registers u_seed_xfer.req_toggle*] [rtl_data_pins u_seed_xfer.u_req_sync.stage1*]

# grant and seed acknowledge toggle
bound_crossing 600 [rtl_registers u_seed_xfer.ack_toggle*] [rtl_data_pins u_seed_xfer.u_ack_sync.stage1*]

# state of the pending slot, which lets the core side offer the next grant
bound_crossing 600 [rtl_registers u_seed_xfer.allow_state*] [rtl_data_pins u_seed_xfer.u_allow_sync.stage1*]

# held grant and seed, stable from the request toggle until the acknowledge
bound_crossing 600 [rtl_registers u_seed_xfer.seed_held*] [rtl_data_pins u_burst_ctl.grant_*]

# configuration request toggle
bound_crossing 600 [rtl_registers u_cfg_xfer.req_toggle*] [rtl_data_pins u_cfg_xfer.u_req_sync.stage1*]

# configuration acknowledge toggle
bound_crossing 600 [rtl_registers u_cfg_xfer.ack_toggle*] [rtl_data_pins u_cfg_xfer.u_ack_sync.stage1*]

# held configuration, stable from the request toggle until the acknowledge
bound_crossing 600 [rtl_registers u_cfg_xfer.cfg_held*] [rtl_data_pins u_cfg_xfer.cfg_rx*]

# report request toggle
bound_crossing 600 [rtl_registers u_report_xfer.req_toggle*] [rtl_data_pins u_report_xfer.u_req_sync.stage1*]

# report acknowledge toggle
bound_crossing 600 [rtl_registers u_report_xfer.ack_toggle*] [rtl_data_pins u_report_xfer.u_ack_sync.stage1*]

# held report, stable from the request toggle until the acknowledge
bound_crossing 600 [rtl_registers u_report_xfer.report_held*] [rtl_data_pins u_report_xfer.rpt_bus*]
