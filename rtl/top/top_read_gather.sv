module top_read_gather
  import bmrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             beat,
  input  logic             first,
  input  logic             valid,
  input  logic [31:0]      data,

  output logic             read_done,
  output logic             read_valid,
  output logic [CTX_W-1:0] read_ctx
);

  logic [1:0]        count_q;
  logic              valid_q;
  logic [2:0][31:0]  low_q;

  // consecutive beats, bits 31:0 first
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 2'd0;
      valid_q <= 1'b0;
      low_q <= '0;
    end else if (beat) begin
      if (first) begin
        count_q <= 2'd1;
        valid_q <= valid;
        low_q[0] <= data;
      end else begin
        count_q <= count_q + 2'd1;
        if (count_q != 2'd3) begin
          low_q[count_q] <= data;
        end
      end
    end
  end

  assign read_done = beat & ~first & (count_q == 2'd3);
  assign read_valid = valid_q;
  assign read_ctx = {data, low_q[2], low_q[1], low_q[0]};

endmodule
