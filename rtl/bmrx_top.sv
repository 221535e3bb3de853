module bmrx_top
  import bmrx_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      core_rst_n,

  input  logic                      rx_clk0,
  input  logic                      rx_clk1,
  input  logic                      rx_clk2,
  input  logic                      rx_clk3,
  input  logic                      rx_clk4,
  input  logic                      rx_clk5,
  input  logic                      rx_clk6,
  input  logic                      rx_clk7,
  input  logic                      rx_rst0_n,
  input  logic                      rx_rst1_n,
  input  logic                      rx_rst2_n,
  input  logic                      rx_rst3_n,
  input  logic                      rx_rst4_n,
  input  logic                      rx_rst5_n,
  input  logic                      rx_rst6_n,
  input  logic                      rx_rst7_n,
  input  logic [LANES*SAMPLE_W-1:0] rx_data0,
  input  logic [LANES*SAMPLE_W-1:0] rx_data1,
  input  logic [LANES*SAMPLE_W-1:0] rx_data2,
  input  logic [LANES*SAMPLE_W-1:0] rx_data3,
  input  logic [LANES*SAMPLE_W-1:0] rx_data4,
  input  logic [LANES*SAMPLE_W-1:0] rx_data5,
  input  logic [LANES*SAMPLE_W-1:0] rx_data6,
  input  logic [LANES*SAMPLE_W-1:0] rx_data7,

  input  logic [PORTS-1:0]          gnt_valid,
  output logic [PORTS-1:0]          gnt_ready,
  input  logic [PORTS*ONU_W-1:0]    gnt_onu,
  input  logic [PORTS*TIME_W-1:0]   gnt_start,
  input  logic [PORTS*LEN_W-1:0]    gnt_len,

  output logic [PORTS-1:0]          pay_valid,
  output logic [PORTS*LANES-1:0]    pay_data,
  output logic [PORTS*TAG_W-1:0]    pay_tag,

  output logic                      rpt_valid,
  output logic [2:0]                rpt_port,
  output logic [ONU_W-1:0]          rpt_onu,
  output logic [TIME_W-1:0]         rpt_stamp,
  output logic [FLAGS_W-1:0]        rpt_flags,
  output logic [7:0]                rpt_acq,
  output logic [15:0]               rpt_margin,

  input  logic                      ptm_valid,
  output logic                      ptm_ready,
  input  logic [TIME_W-1:0]         ptm_time,

  input  logic                      clk_fabric,
  input  logic                      hresetn,
  input  logic                      hsel,
  input  logic [11:0]               haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [2:0]                hburst,
  input  logic [3:0]                hprot,
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic                      hreadyout,
  output logic                      hresp,
  output logic [31:0]               hrdata,

  input  logic                      scan_en,
  input  logic [TOP_CHAINS-1:0]     scan_in,
  output logic [TOP_CHAINS-1:0]     scan_out
);

endmodule
