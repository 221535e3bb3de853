module port_seed_xfer (
  input  logic         clk_core,
  input  logic         core_xing_rst,
  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic [184:0] seed_bus,
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic         rx_xing_rst,
  input  logic         report_taken,
  output logic         pending,
  output logic [184:0] pending_bus,
  input  logic         take
);

  logic [184:0] seed_held;
  logic         req_toggle;
  logic         ack_seen;
  logic         core_running;
  logic         report_counted;
  logic [1:0]   unreported;
  logic         req_seen;
  logic         ack_toggle;

  // core side, the held register is the pending slot
  bmrx_sync u_ack_sync (
    .clk (clk_core),
    .rst (core_xing_rst),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  // every grant taken becomes a burst with one report, and its seed merges with the two latest bursts, so a seed
  // waits only for the reports of the grants before those two. a report counts from the second cycle after its
  // transfer, when the top has forwarded its write-back into the seed.
  always_ff @(posedge clk_core) begin
    if (core_xing_rst) begin
      core_running <= 1'b0;
      report_counted <= 1'b0;
      unreported <= '0;
    end else begin
      core_running <= 1'b1;
      report_counted <= report_taken;
      unreported <= unreported + 2'(seed_valid && seed_ready) - 2'(report_counted);
    end
  end

  // core_running keeps seed_ready low in the first cycle after core_xing_rst falls, while rx_active is still low
  assign seed_ready = core_running & ~core_xing_rst & (req_toggle == ack_seen) & (unreported != 2'd3);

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
  assert property (@(posedge clk_core) disable iff (!core_armed || core_xing_rst !== 1'b0) report_counted |-> unreported != '0);
  assert property (@(posedge rx_clk) disable iff (!rx_armed || rx_rst !== 1'b0) take |-> pending);

endmodule
