module top_pon_time
  import bmrx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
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

  // longer than the longest burst, so a stamp meets at most one load
  localparam logic [TIME_W-1:0] HOLD_COUNTS = 32'd32768;

  logic [1:0]                   prescale_q;
  logic [TIME_W-1:0]            raw_q;
  logic [TIME_W-1:0]            offset_q;
  logic [TIME_W-1:0]            prev_q;
  logic [TIME_W-1:0]            load_raw_q;
  logic                         recent_q;
  logic [TIME_W-1:0]            pon_time_q;
  logic                         load;
  logic [TIME_W-1:0]            since_load;
  logic                         recent_next;
  logic [1:0]                   half_rst;
  logic [1:0][TIME_W-1:0]       bin_mid_q;
  logic [1:0][TIME_W-1:0]       offset_mid_q;

  // raw count
  always_ff @(posedge clk) begin
    if (rst) begin
      prescale_q <= 2'd0;
      raw_q <= '0;
    end else begin
      prescale_q <= prescale_q + 2'd1;
      if (prescale_q == 2'd3) begin
        raw_q <= raw_q + 1'b1;
      end
    end
  end

  // offset load
  assign ptm_ready = ~rst & ~recent_q;
  assign load = ptm_valid & ptm_ready;
  assign since_load = raw_q - load_raw_q;
  assign recent_next = load | (recent_q & (since_load < HOLD_COUNTS));

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_q <= '0;
      prev_q <= '0;
      load_raw_q <= '0;
    end else if (load) begin
      offset_q <= ptm_time - raw_q;
      prev_q <= offset_q;
      load_raw_q <= raw_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_q <= 1'b0;
    end else begin
      recent_q <= recent_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pon_time_q <= '0;
    end else begin
      pon_time_q <= raw_q + offset_q;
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

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (half_rst[h]) begin
        bin_mid_q[h] <= '0;
        offset_mid_q[h] <= '0;
      end else begin
        bin_mid_q[h] <= raw_q;
        offset_mid_q[h] <= offset_q;
      end
    end
  end

  // per-port registers; gray_q is the crossing source and must stay one copy a port
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [TIME_W-1:0] gray_q;
    logic [TIME_W-1:0] slice_offset_q;

    always_ff @(posedge clk) begin
      if (slice_rst[p]) begin
        gray_q <= '0;
        slice_offset_q <= '0;
      end else begin
        gray_q <= bin_mid_q[p/(PORTS/2)] ^ (bin_mid_q[p/(PORTS/2)] >> 1);
        slice_offset_q <= offset_mid_q[p/(PORTS/2)];
      end
    end

    assign ptm_gray[p] = gray_q;
    assign slice_offset[p] = slice_offset_q;
  end

endmodule
