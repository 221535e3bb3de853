module top_out_pipe
  import bmrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             port_pay_valid,
  input  logic [LANES-1:0] port_pay_data,
  input  logic [TAG_W-1:0] port_pay_tag,

  output logic             pay_valid,
  output logic [LANES-1:0] pay_data,
  output logic [TAG_W-1:0] pay_tag
);

  logic             valid_q;
  logic [LANES-1:0] data_q;
  logic [TAG_W-1:0] tag_q;

  // partition pins
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      data_q <= '0;
      tag_q <= '0;
    end else begin
      valid_q <= port_pay_valid;
      data_q <= port_pay_data;
      tag_q <= port_pay_tag;
    end
  end

  // north pins
  always_ff @(posedge clk) begin
    if (rst) begin
      pay_valid <= 1'b0;
      pay_data <= '0;
      pay_tag <= '0;
    end else begin
      pay_valid <= valid_q;
      pay_data <= data_q;
      pay_tag <= tag_q;
    end
  end

endmodule
