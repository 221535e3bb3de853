# raw core reset into its synchronizer at the centre
bound_crossing 600 [get_ports core_rst_n] [rtl_data_pins u_core_rst_sync.stage1_n*]

# raw receive resets to the partitions, 250 ps here and 350 ps up to their synchronizers
bound_crossing 250 [get_ports rx_rst*_n] [get_pins u_port*/rx_rst_n]

# PON count in Gray code from the slice registers, 250 ps here and 350 ps up to the partitions' synchronizers
bound_crossing 250 [rtl_registers u_pon_time.*gray_q*] [get_pins u_port*/ptm_gray*]

# reset state of the fabric half of the AHB bridge
bound_crossing 600 [rtl_registers u_ahb_regs.u_slave.fabric_rst_state_n*] [rtl_data_pins u_ahb_regs.u_bridge_core.u_fabric_rst_sync.stage1_n*]

# reset state of the core half of the AHB bridge
bound_crossing 600 [rtl_registers u_ahb_regs.u_bridge_core.core_rst_state_n*] [rtl_data_pins u_ahb_regs.u_slave.u_core_rst_sync.stage1_n*]

# AHB request toggle
bound_crossing 600 [rtl_registers u_ahb_regs.u_slave.req_toggle*] [rtl_data_pins u_ahb_regs.u_bridge_core.u_req_sync.stage1*]

# AHB acknowledge toggle
bound_crossing 600 [rtl_registers u_ahb_regs.u_bridge_core.ack_toggle*] [rtl_data_pins u_ahb_regs.u_slave.u_ack_sync.stage1*]

# held AHB access, stable from the request toggle until the acknowledge
bound_crossing 600 [rtl_registers u_ahb_regs.u_slave.req_held_*] [rtl_data_pins u_ahb_regs.u_bridge_core.access_w*]

# held read response, stable from the acknowledge until the next request
bound_crossing 600 [rtl_registers u_ahb_regs.u_bridge_core.rsp_held*] [rtl_data_pins u_ahb_regs.u_slave.hrdata*]
