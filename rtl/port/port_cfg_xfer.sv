module port_cfg_xfer
  import bmrx_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_xing_rst,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [51:0] cfg_data,
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        rx_xing_rst,
  output logic [51:0] cfg_rx
);

  localparam logic [51:0] CFG_DEFAULT = {
    MAX_ACQ_DEFAULT, SIG_THR_DEFAULT, LOCK_CNT_DEFAULT, DELIM_THR_DEFAULT, DELIM_DEFAULT
  };

  logic [51:0] cfg_held;
  logic        req_toggle;
  logic        ack_seen;
  logic        core_running;
  logic        req_seen;
  logic        ack_toggle;
  logic        cfg_new;

  // core side
  bmrx_sync u_ack_sync (
    .clk (clk_core),
    .rst (core_xing_rst),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  // core_running keeps cfg_ready low in the first cycle after core_xing_rst falls, while rx_active is still low
  always_ff @(posedge clk_core) begin
    if (core_xing_rst) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  assign cfg_ready = core_running & ~core_xing_rst & (req_toggle == ack_seen);

  always_ff @(posedge clk_core) begin
    if (core_xing_rst) begin
      req_toggle <= 1'b0;
      cfg_held <= '0;
    end else if (cfg_valid && cfg_ready) begin
      req_toggle <= ~req_toggle;
      cfg_held <= cfg_data;
    end
  end

  // receive side
  bmrx_sync u_req_sync (
    .clk (rx_clk),
    .rst (rx_xing_rst),
    .d   (req_toggle),
    .q   (req_seen)
  );

  assign cfg_new = ~rx_rst & (req_seen != ack_toggle);

  always_ff @(posedge rx_clk) begin
    if (rx_xing_rst) begin
      ack_toggle <= 1'b0;
    end else if (cfg_new) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      cfg_rx <= CFG_DEFAULT;
    end else if (cfg_new) begin
      cfg_rx <= cfg_held;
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

  assert property (@(posedge clk_core) disable iff (!core_armed) !core_xing_rst && req_toggle != ack_seen |=> $stable(cfg_held));

endmodule
