module top_ahb_regs (
  input  logic         clk_fabric,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         core_hold,
  output logic         cfg_send,
  output logic [51:0]  cfg_data,
  output logic         host_cmd,
  output logic [2:0]   host_port,
  output logic [6:0]   host_onu,
  output logic         host_inval,
  output logic         host_read,
  input  logic         host_read_done,
  input  logic [127:0] host_read_ctx,
  input  logic         host_read_valid,
  input  logic [7:0]   rx_active,
  input  logic         ptm_ready,
  input  logic [31:0]  pon_time,
  input  logic [7:0]   count_burst,
  input  logic [7:0]   count_state,
  input  logic [7:0]   count_nodelim,
  input  logic [7:0]   count_discard
);

  logic        core_rst_state_n;
  logic        fabric_rst_state_n;
  logic        req_toggle;
  logic [4:0]  req_held_word;
  logic        req_held_write;
  logic [31:0] req_held_wdata;
  logic        ack_toggle;
  logic [31:0] rsp_held;
  logic        access_valid;
  logic [4:0]  access_word;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  // bursts and protection are accepted as given
  logic unused_inputs;
  assign unused_inputs = ^{hburst, hprot};

  top_ahb_slave u_slave (
    .clk_fabric         (clk_fabric),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .core_rst_state_n   (core_rst_state_n),
    .fabric_rst_state_n (fabric_rst_state_n),
    .req_toggle         (req_toggle),
    .req_held_word      (req_held_word),
    .req_held_write     (req_held_write),
    .req_held_wdata     (req_held_wdata),
    .ack_toggle         (ack_toggle),
    .rsp_held           (rsp_held)
  );

  top_ahb_bridge_core u_bridge_core (
    .clk_core           (clk_core),
    .core_hold          (core_hold),
    .fabric_rst_state_n (fabric_rst_state_n),
    .core_rst_state_n   (core_rst_state_n),
    .req_toggle         (req_toggle),
    .req_held_word      (req_held_word),
    .req_held_write     (req_held_write),
    .req_held_wdata     (req_held_wdata),
    .ack_toggle         (ack_toggle),
    .rsp_held           (rsp_held),
    .access_valid       (access_valid),
    .access_word        (access_word),
    .access_write       (access_write),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata)
  );

  top_ahb_reg_file u_reg_file (
    .clk_core        (clk_core),
    .core_rst        (core_rst),
    .access_valid    (access_valid),
    .access_word     (access_word),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .cfg_send        (cfg_send),
    .cfg_data        (cfg_data),
    .host_cmd        (host_cmd),
    .host_port       (host_port),
    .host_onu        (host_onu),
    .host_inval      (host_inval),
    .host_read       (host_read),
    .host_read_done  (host_read_done),
    .host_read_ctx   (host_read_ctx),
    .host_read_valid (host_read_valid),
    .rx_active       (rx_active),
    .ptm_ready       (ptm_ready),
    .pon_time        (pon_time),
    .count_burst     (count_burst),
    .count_state     (count_state),
    .count_nodelim   (count_nodelim),
    .count_discard   (count_discard)
  );

endmodule
