module port_seed_xfer (
  input  logic         clk_core,
  input  logic         core_xing_rst,
  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic [184:0] seed_bus,
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic         rx_xing_rst,
  input  logic         allow,
  output logic         pending,
  output logic [184:0] pending_bus,
  input  logic         take
);

  logic [184:0] seed_held;
  logic         req_toggle;
  logic         ack_seen;
  logic         allow_seen;
  logic         allow_state;
  logic         req_seen;
  logic         ack_toggle;

  // core side, the held register is the pending slot
  bmrx_sync u_ack_sync (
    .clk (clk_core),
    .rst (core_xing_rst),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  bmrx_sync u_allow_sync (
    .clk (clk_core),
    .rst (core_xing_rst),
    .d   (allow_state),
    .q   (allow_seen)
  );

  assign seed_ready = ~core_xing_rst & (req_toggle == ack_seen) & allow_seen;

  always_ff @(posedge clk_core) begin
    if (core_xing_rst) begin
      req_toggle <= 1'b0;
      seed_held <= '0;
    end else if (seed_valid && seed_ready) begin
      req_toggle <= ~req_toggle;
      seed_held <= seed_bus;
    end
  end

  // receive side
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      allow_state <= 1'b0;
    end else begin
      allow_state <= allow;
    end
  end

  bmrx_sync u_req_sync (
    .clk (rx_clk),
    .rst (rx_xing_rst),
    .d   (req_toggle),
    .q   (req_seen)
  );

  assign pending = ~rx_rst & (req_seen != ack_toggle);
  assign pending_bus = seed_held;

  always_ff @(posedge rx_clk) begin
    if (rx_xing_rst) begin
      ack_toggle <= 1'b0;
    end else if (take && pending) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // checks wait until the domain has been held in reset for 16 cycles, because a start from random state (gate-level
  // runs) shows short reset pulses from the synchronizer stages before the real reset arrives
  logic [15:0] core_armed_history = '0;
  logic core_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    core_armed_history <= {core_armed_history[14:0], core_xing_rst};
    if (&core_armed_history) begin
      core_armed <= 1'b1;
    end
  end

  logic [15:0] rx_armed_history = '0;
  logic rx_armed = 1'b0;

  always_ff @(posedge rx_clk) begin
    rx_armed_history <= {rx_armed_history[14:0], rx_rst};
    if (&rx_armed_history) begin
      rx_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk_core) disable iff (!core_armed) !core_xing_rst && req_toggle != ack_seen |=> $stable(seed_held));
  assert property (@(posedge rx_clk) disable iff (!rx_armed || rx_rst !== 1'b0) take |-> pending);

endmodule
