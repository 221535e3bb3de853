module bmrx_port
  import bmrx_pkg::*;
(
  input  logic                    rx_clk,
  input  logic                    rx_rst_n,
  input  logic [LANES*SAMPLE_W-1:0] rx_data,

  input  logic                    clk_core,
  input  logic                    core_rst_n,
  output logic                    rx_active,

  input  logic                    seed_valid,
  output logic                    seed_ready,
  input  logic [ONU_W-1:0]        seed_onu,
  input  logic [TIME_W-1:0]       seed_start,
  input  logic [LEN_W-1:0]        seed_len,
  input  logic                    seed_ctx_valid,
  input  logic                    seed_inval,
  input  logic [CTX_W-1:0]        seed_ctx,

  input  logic                    cfg_valid,
  output logic                    cfg_ready,
  input  logic [CFG_W-1:0]        cfg_data,

  output logic                    rpt_valid,
  input  logic                    rpt_ready,
  output logic [ONU_W-1:0]        rpt_onu,
  output logic [TIME_W-1:0]       rpt_stamp,
  output logic [FLAGS_W-1:0]      rpt_flags,
  output logic                    rpt_state_valid,
  output logic [CTX_W-1:0]        rpt_ctx,

  output logic                    pay_valid,
  output logic [LANES-1:0]        pay_data,
  output logic [TAG_W-1:0]        pay_tag,

  input  logic [TIME_W-1:0]       ptm_gray,

  input  logic                    scan_en,
  input  logic [PORT_CHAINS-1:0]  scan_in,
  output logic [PORT_CHAINS-1:0]  scan_out
);

endmodule
