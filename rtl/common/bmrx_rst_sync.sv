module bmrx_rst_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  // the raw reset reaches only the first stage; both stages assert one edge apart
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_raw;
    stage2_n <= stage1_n;
  end

  assign rst = ~stage2_n;

endmodule
