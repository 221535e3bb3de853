module top_report_arb
  import bmrx_pkg::*;
#(
  parameter int REPORT_W = ONU_W + TIME_W + FLAGS_W + 8 + 16,
  parameter int COPIES = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [PORTS-1:0]              lane_valid,
  input  logic [PORTS-1:0][REPORT_W-1:0] lane_report,
  output logic [PORTS-1:0]              credit_return,

  input  logic [TIME_W-1:0]             offset,
  input  logic [TIME_W-1:0]             prev_offset,
  input  logic [TIME_W-1:0]             load_raw,
  input  logic                          load_recent,

  output logic                          rpt_valid,
  output logic [2:0]                    rpt_port,
  output logic [ONU_W-1:0]              rpt_onu,
  output logic [TIME_W-1:0]             rpt_stamp,
  output logic [FLAGS_W-1:0]            rpt_flags,
  output logic [7:0]                    rpt_acq,
  output logic [15:0]                   rpt_margin
);

  localparam int HALF = PORTS / 2;

  logic [PORTS-1:0]                          full_q;
  logic [PORTS-1:0][REPORT_W-1:0]            entry_q;
  logic [PORTS-1:0]                          after_q;
  logic [PORTS-1:0]                          after_full;
  logic [PORTS-1:0]                          search;
  logic [PORTS-1:0]                          grant;
  logic [PORTS-1:0]                          grant_q;
  logic [PORTS-1:0][COPIES-1:0]              pick_q;
  logic [2:0]                                grant_port;
  logic [1:0][REPORT_W-1:0]                  half_report;
  logic                                      sel_valid_q;
  logic [2:0]                                sel_port_q;
  logic [1:0][REPORT_W-1:0]                  sel_half_q;
  logic [ONU_W-1:0]                          sel_onu;
  logic [TIME_W-1:0]                         sel_stamp;
  logic [FLAGS_W-1:0]                        sel_flags;
  logic [7:0]                                sel_acq;
  logic [15:0]                               sel_margin;
  logic                                      low_valid_q;
  logic [2:0]                                low_port_q;
  logic [ONU_W-1:0]                          low_onu_q;
  logic [FLAGS_W-1:0]                        low_flags_q;
  logic [7:0]                                low_acq_q;
  logic [15:0]                               low_margin_q;
  logic                                      low_recent_q;
  logic                                      low_borrow_q;
  logic [16:0]                               low_new_q;
  logic [16:0]                               low_prev_q;
  logic [15:0]                               low_stamp_high_q;
  logic [15:0]                               low_offset_high_q;
  logic [15:0]                               low_prev_high_q;
  logic [15:0]                               low_load_high_q;
  logic [15:0]                               since_high;
  logic                                      unused_since;
  logic                                      sum_valid_q;
  logic [2:0]                                sum_port_q;
  logic [ONU_W-1:0]                          sum_onu_q;
  logic [FLAGS_W-1:0]                        sum_flags_q;
  logic [7:0]                                sum_acq_q;
  logic [15:0]                               sum_margin_q;
  logic                                      sum_after_q;
  logic [TIME_W-1:0]                         sum_new_q;
  logic [TIME_W-1:0]                         sum_prev_q;

  // round robin from the port after the last one sent: the lowest full port above it, else the
  // lowest full port. after_q marks the ports above the last one sent and is empty after port 7.
  assign after_full = full_q & after_q;
  assign search = (after_full != '0) ? after_full : full_q;
  assign grant = search & (~search + PORTS'(1));

  always_ff @(posedge clk) begin
    if (rst) begin
      after_q <= '1;
    end else if (grant != '0) begin
      after_q <= ~((grant << 1) - PORTS'(1));
    end
  end

  // one entry a port, the second report waits in the slice
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        full_q[p] <= 1'b0;
        entry_q[p] <= '0;
      end else if (lane_valid[p]) begin
        full_q[p] <= 1'b1;
        entry_q[p] <= lane_report[p];
      end else if (grant[p]) begin
        full_q[p] <= 1'b0;
      end
    end
  end

  // the granted entry is read in the next cycle; its slice refills it one cycle after the credit at
  // the soonest
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= '0;
    end else begin
      grant_q <= grant;
    end
  end

  assign credit_return = grant_q;

  // the select is registered in copies, each driving a share of the bits, and the selected report is
  // registered for each half of the strip. the entries of the outer ports can lie far from the centre,
  // so this cycle is left to the wires. the copies must not be merged.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        pick_q[p] <= '0;
      end else begin
        pick_q[p] <= {COPIES{grant[p]}};
      end
    end
  end

  always_comb begin
    grant_port = 3'd0;
    half_report = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant_port = grant_port | (grant_q[p] ? 3'(p) : 3'd0);
      for (int b = 0; b < REPORT_W; b++) begin
        half_report[p/HALF][b] = half_report[p/HALF][b] | (pick_q[p][b * COPIES / REPORT_W] & entry_q[p][b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid_q <= 1'b0;
      sel_port_q <= 3'd0;
      sel_half_q <= '0;
    end else begin
      sel_valid_q <= (grant_q != '0);
      sel_port_q <= grant_port;
      sel_half_q <= half_report;
    end
  end

  assign {sel_onu, sel_stamp, sel_flags, sel_acq, sel_margin} = sel_half_q[0] | sel_half_q[1];

  // stamp to PON time over two cycles, the low halves of both sums and of the compare first, then the
  // high halves; the choice is made from registers, so that no adder is shared behind it. once the
  // load is no longer recent every stamp is later than it, and the modulo compare (only valid within
  // 2^31 counts) is not used.
  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid_q <= 1'b0;
      low_port_q <= 3'd0;
      low_onu_q <= '0;
      low_flags_q <= '0;
      low_acq_q <= '0;
      low_margin_q <= '0;
      low_recent_q <= 1'b0;
      low_borrow_q <= 1'b0;
      low_new_q <= '0;
      low_prev_q <= '0;
      low_stamp_high_q <= '0;
      low_offset_high_q <= '0;
      low_prev_high_q <= '0;
      low_load_high_q <= '0;
    end else begin
      low_valid_q <= sel_valid_q;
      low_port_q <= sel_port_q;
      low_onu_q <= sel_onu;
      low_flags_q <= sel_flags;
      low_acq_q <= sel_acq;
      low_margin_q <= sel_margin;
      low_recent_q <= load_recent;
      low_borrow_q <= (sel_stamp[15:0] < load_raw[15:0]);
      low_new_q <= {1'b0, sel_stamp[15:0]} + {1'b0, offset[15:0]};
      low_prev_q <= {1'b0, sel_stamp[15:0]} + {1'b0, prev_offset[15:0]};
      low_stamp_high_q <= sel_stamp[31:16];
      low_offset_high_q <= offset[31:16];
      low_prev_high_q <= prev_offset[31:16];
      low_load_high_q <= load_raw[31:16];
    end
  end

  assign since_high = low_stamp_high_q - low_load_high_q - 16'(low_borrow_q);
  assign unused_since = ^since_high[14:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid_q <= 1'b0;
      sum_port_q <= 3'd0;
      sum_onu_q <= '0;
      sum_flags_q <= '0;
      sum_acq_q <= '0;
      sum_margin_q <= '0;
      sum_after_q <= 1'b0;
      sum_new_q <= '0;
      sum_prev_q <= '0;
    end else begin
      sum_valid_q <= low_valid_q;
      sum_port_q <= low_port_q;
      sum_onu_q <= low_onu_q;
      sum_flags_q <= low_flags_q;
      sum_acq_q <= low_acq_q;
      sum_margin_q <= low_margin_q;
      sum_after_q <= ~low_recent_q | ~since_high[15];
      sum_new_q <= {low_stamp_high_q + low_offset_high_q + 16'(low_new_q[16]), low_new_q[15:0]};
      sum_prev_q <= {low_stamp_high_q + low_prev_high_q + 16'(low_prev_q[16]), low_prev_q[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_valid <= 1'b0;
      rpt_port <= 3'd0;
      rpt_onu <= '0;
      rpt_stamp <= '0;
      rpt_flags <= '0;
      rpt_acq <= '0;
      rpt_margin <= '0;
    end else begin
      rpt_valid <= sum_valid_q;
      rpt_port <= sum_port_q;
      rpt_onu <= sum_onu_q;
      if (!sum_flags_q[0]) begin
        rpt_stamp <= '0;
      end else if (sum_after_q) begin
        rpt_stamp <= sum_new_q;
      end else begin
        rpt_stamp <= sum_prev_q;
      end
      rpt_flags <= sum_flags_q;
      rpt_acq <= sum_acq_q;
      rpt_margin <= sum_margin_q;
    end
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
  a_grant_onehot : assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    $onehot0(grant));
  a_grant_full : assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    (grant & ~full_q) == '0);
  a_queue_push : assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    (lane_valid & full_q) == '0);

  for (genvar p = 0; p < PORTS; p++) begin : g_check
    a_pick : assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
      pick_q[p] == {COPIES{grant_q[p]}});
  end

endmodule
