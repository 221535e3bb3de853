module top_pon_time
  import bmrx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         ready_hold,
  input  logic [PORTS-1:0]             slice_rst,

  input  logic                         ptm_valid,
  output logic                         ptm_ready,
  input  logic [TIME_W-1:0]            ptm_time,

  output logic [PORTS-1:0][TIME_W-1:0] ptm_gray,
  output logic [PORTS-1:0][TIME_W-1:0] slice_offset,

  output logic [TIME_W-1:0]            offset,
  output logic [TIME_W-1:0]            prev_offset,
  output logic [TIME_W-1:0]            load_raw,
  output logic                         load_recent,
  output logic [TIME_W-1:0]            pon_time
);

  // 2^15 counts, longer than the longest burst, so a stamp meets at most one load
  localparam int HOLD_BITS = 15;
  localparam int ELAPSED_W = HOLD_BITS + 1;

  logic                         in_valid_q;
  logic [TIME_W-1:0]            in_time_q;
  logic                         ready_q;
  logic                         ready_seen_q;
  logic [1:0]                   prescale_q;
  logic [TIME_W-1:0]            raw_q;
  logic [TIME_W-1:0]            raw_last_q;
  logic                         tick;
  logic                         tick_last_q;
  logic [ELAPSED_W-1:0]         elapsed_q;
  logic [TIME_W-1:0]            offset_q;
  logic [TIME_W-1:0]            prev_q;
  logic [TIME_W-1:0]            load_raw_q;
  logic                         recent_q;
  logic [16:0]                  pon_low_q;
  logic [15:0]                  raw_high_q;
  logic [15:0]                  offset_high_q;
  logic [TIME_W-1:0]            pon_time_q;
  logic                         load;
  logic                         recent_next;
  logic [1:0]                   half_rst;
  logic [1:0][TIME_W-1:0]       bin_mid_q;
  logic [1:0][TIME_W-1:0]       offset_mid_q;
  logic [1:0]                   mid_load_q;

  // raw count; raw_last_q is the count of the cycle before, in which a load seen now was taken
  assign tick = (prescale_q == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale_q <= 2'd0;
      raw_q <= '0;
      raw_last_q <= '0;
      tick_last_q <= 1'b0;
    end else begin
      prescale_q <= prescale_q + 2'd1;
      if (tick) begin
        raw_q <= raw_q + 1'b1;
      end
      raw_last_q <= raw_q;
      tick_last_q <= tick;
    end
  end

  // load pins
  // the time is used only when in_valid_q is high, so it loads only while ptm_valid is high, behind a clock gate
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ptm_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_time_q <= '0;
    end else if (ptm_valid) begin
      in_time_q <= ptm_time;
    end
  end

  // offset load, performed one cycle after the transfer. ptm_ready is a register and a load in its
  // cycle is seen only in the next, so it is low in every cycle after one in which it was high.
  assign load = in_valid_q & ready_seen_q;
  assign recent_next = load | (recent_q & ~elapsed_q[HOLD_BITS]);

  // ready_hold rises two edges ahead of rst and falls with it, so that ptm_ready is already low when the reset reaches
  // the offset and no load is taken while it lasts
  always_ff @(posedge clk) begin
    if (rst || ready_hold) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~recent_next & ~ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= ready_q;
    end
  end

  assign ptm_ready = ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_q <= '0;
      prev_q <= '0;
      load_raw_q <= '0;
    end else if (load) begin
      offset_q <= in_time_q - raw_last_q;
      prev_q <= offset_q;
      load_raw_q <= raw_last_q;
    end
  end

  // counts since the load, kept apart from the raw count so that the end of the hold is one bit
  always_ff @(posedge clk) begin
    if (rst) begin
      elapsed_q <= '0;
    end else if (load) begin
      elapsed_q <= ELAPSED_W'(tick_last_q) + ELAPSED_W'(tick);
    end else if (recent_q && tick) begin
      elapsed_q <= elapsed_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_q <= 1'b0;
    end else begin
      recent_q <= recent_next;
    end
  end

  // PON_TIME, added in two halves
  always_ff @(posedge clk) begin
    if (rst) begin
      pon_low_q <= '0;
      raw_high_q <= '0;
      offset_high_q <= '0;
      pon_time_q <= '0;
    end else begin
      pon_low_q <= {1'b0, raw_q[15:0]} + {1'b0, offset_q[15:0]};
      raw_high_q <= raw_q[31:16];
      offset_high_q <= offset_q[31:16];
      pon_time_q <= {raw_high_q + offset_high_q + 16'(pon_low_q[16]), pon_low_q[15:0]};
    end
  end

  assign offset = offset_q;
  assign prev_offset = prev_q;
  assign load_raw = load_raw_q;
  assign load_recent = recent_q;
  assign pon_time = pon_time_q;

  // middle stage, one for each half of the strip
  assign half_rst[0] = slice_rst[PORTS/4];
  assign half_rst[1] = slice_rst[PORTS-1-PORTS/4];

  // the offset changes only on a load, so its copies load one and two cycles after one, behind clock gates; every
  // reset here comes from the same pin through pipes of the same depth, so a copy and its source are reset together
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (half_rst[h]) begin
        bin_mid_q[h] <= '0;
        mid_load_q[h] <= 1'b0;
      end else begin
        bin_mid_q[h] <= raw_q;
        mid_load_q[h] <= load;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (half_rst[h]) begin
        offset_mid_q[h] <= '0;
      end else if (mid_load_q[h]) begin
        offset_mid_q[h] <= offset_q;
      end
    end
  end

  // per-port registers; gray_q is the crossing source and must stay one copy a port
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [TIME_W-1:0] gray_q;
    logic [TIME_W-1:0] slice_offset_q;
    logic              port_load_q;

    always_ff @(posedge clk) begin
      if (slice_rst[p]) begin
        gray_q <= '0;
        port_load_q <= 1'b0;
      end else begin
        gray_q <= bin_mid_q[p/(PORTS/2)] ^ (bin_mid_q[p/(PORTS/2)] >> 1);
        port_load_q <= mid_load_q[p/(PORTS/2)];
      end
    end

    always_ff @(posedge clk) begin
      if (slice_rst[p]) begin
        slice_offset_q <= '0;
      end else if (port_load_q) begin
        slice_offset_q <= offset_mid_q[p/(PORTS/2)];
      end
    end

    assign ptm_gray[p] = gray_q;
    assign slice_offset[p] = slice_offset_q;
  end

  // checks wait until the domain has been held in reset for 16 cycles, because a start from random state (gate-level
  // runs) shows short reset pulses from the synchronizer stages before the real reset arrives
  logic [15:0] checks_armed_history = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    checks_armed_history <= {checks_armed_history[14:0], rst};
    if (&checks_armed_history) begin
      checks_armed <= 1'b1;
    end
  end

  // checks
  a_one_load : assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    load |-> !recent_q);
  a_elapsed : assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    recent_q |-> TIME_W'(elapsed_q) == raw_q - load_raw_q);
  a_ready_in_reset : assert property (@(posedge clk) disable iff (!checks_armed)
    rst |-> !ptm_ready);

endmodule
