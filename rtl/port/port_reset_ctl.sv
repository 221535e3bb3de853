module port_reset_ctl (
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic clk_core,
  input  logic core_rst_n,
  output logic rx_rst,
  output logic rx_xing_rst,
  output logic core_xing_rst,
  output logic rx_active
);

  logic       pin_rst;
  logic       core_rst_seen;
  logic       rx_rst_request;
  logic [2:0] release_delay;
  logic       rx_rst_state;
  logic [3:0] xing_delay;
  logic       core_rst_state;
  logic       rx_rst_seen;
  logic       pin_rst_seen;
  logic       pin_rst_state;

  // receive side
  bmrx_rst_sync u_pin_rst_sync (
    .clk       (rx_clk),
    .rst_n_raw (rx_rst_n),
    .rst       (pin_rst)
  );

  bmrx_sync u_core_state_sync (
    .clk (rx_clk),
    .rst (pin_rst),
    .d   (core_rst_state),
    .q   (core_rst_seen)
  );

  assign rx_rst_request = pin_rst | core_rst_seen;

  // hold for four cycles after the last request
  always_ff @(posedge rx_clk) begin
    if (rx_rst_request) begin
      release_delay <= '1;
      rx_rst_state <= 1'b1;
    end else begin
      release_delay <= {release_delay[1:0], 1'b0};
      rx_rst_state <= release_delay[2];
    end
  end

  // rx_rst is decoded rather than registered, so the receive side is in reset by the cycle in which it can first
  // see a core half cleared by a core reset. the core side synchronizes rx_rst_state, which falls with rx_rst.
  assign rx_rst = rx_rst_request | rx_rst_state;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst) begin
      xing_delay <= '0;
    end else begin
      xing_delay <= {xing_delay[2:0], 1'b1};
    end
  end

  assign rx_xing_rst = rx_rst & xing_delay[3];

  // core side
  bmrx_sync u_rx_state_sync (
    .clk (clk_core),
    .rst (~core_rst_n),
    .d   (rx_rst_state),
    .q   (rx_rst_seen)
  );

  // the core reset state is held until the receive side is seen in reset, so a short core reset is never missed
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_rst_state <= 1'b1;
    end else if (rx_rst_seen) begin
      core_rst_state <= 1'b0;
    end
  end

  // the pin has a synchronizer of its own here, because the path through the receive side takes up to 8.6 ns,
  // longer than a four-cycle receive reset. its state is held until the receive side is seen in reset, so the two
  // paths overlap and the release still follows the receive side alone.
  bmrx_rst_sync u_pin_core_sync (
    .clk       (clk_core),
    .rst_n_raw (rx_rst_n),
    .rst       (pin_rst_seen)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pin_rst_state <= 1'b0;
    end else if (pin_rst_seen) begin
      pin_rst_state <= 1'b1;
    end else if (rx_rst_seen) begin
      pin_rst_state <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    core_xing_rst <= core_rst_state | pin_rst_seen | pin_rst_state | rx_rst_seen;
    rx_active <= ~core_xing_rst;
  end

endmodule
