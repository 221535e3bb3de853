module ctx_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;
  logic write_allowed;

  // scan shift must never write the array
  assign write_allowed = write_en & ~scan_en;

  bmrx_clk_gate u_read_gate (
    .clk         (clk),
    .enable      (read_en),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  bmrx_clk_gate u_write_gate (
    .clk         (clk),
    .enable      (write_allowed),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_allowed),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
