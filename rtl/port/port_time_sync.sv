module port_time_sync (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [31:0] ptm_gray,
  output logic [31:0] time_now
);

  logic [31:0] time_gray;
  logic [31:0] time_binary;

  bmrx_sync #(
    .W (32)
  ) u_time_sync (
    .clk (rx_clk),
    .rst (rx_rst),
    .d   (ptm_gray),
    .q   (time_gray)
  );

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      time_binary[i] = ^(time_gray >> i);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      time_now <= '0;
    end else begin
      time_now <= time_binary;
    end
  end

endmodule
