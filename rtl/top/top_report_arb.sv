module top_report_arb
  import bmrx_pkg::*;
#(
  parameter int REPORT_W = ONU_W + TIME_W + FLAGS_W + 8 + 16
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

  logic [PORTS-1:0]                          full_q;
  logic [PORTS-1:0][REPORT_W-1:0]            entry_q;
  logic [PORTS-1:0]                          grant;
  logic [2:0]                                next_q;
  logic [2:0]                                candidate;
  logic [2:0]                                pick;
  logic                                      found;
  logic [PORTS-1:0]                          credit_q;
  logic                                      sel_valid_q;
  logic [2:0]                                sel_port_q;
  logic [REPORT_W-1:0]                       sel_report_q;
  logic [ONU_W-1:0]                          sel_onu;
  logic [TIME_W-1:0]                         sel_stamp;
  logic [FLAGS_W-1:0]                        sel_flags;
  logic [7:0]                                sel_acq;
  logic [15:0]                               sel_margin;
  logic [TIME_W-1:0]                         since_load;
  logic                                      after_load;
  logic [TIME_W-1:0]                         stamp_new;
  logic [TIME_W-1:0]                         stamp_prev;

  // round robin from the port after the last one sent
  always_comb begin
    found = 1'b0;
    pick = next_q;
    for (int k = 0; k < PORTS; k++) begin
      candidate = next_q + 3'(k);
      if (!found && full_q[candidate]) begin
        found = 1'b1;
        pick = candidate;
      end
    end
  end

  assign grant = found ? (PORTS'(1) << pick) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_q <= 3'd0;
    end else if (found) begin
      next_q <= pick + 3'd1;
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

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= '0;
    end else begin
      credit_q <= grant;
    end
  end

  assign credit_return = credit_q;

  // selected report
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid_q <= 1'b0;
      sel_port_q <= 3'd0;
      sel_report_q <= '0;
    end else begin
      sel_valid_q <= found;
      sel_port_q <= pick;
      sel_report_q <= entry_q[pick];
    end
  end

  assign {sel_onu, sel_stamp, sel_flags, sel_acq, sel_margin} = sel_report_q;

  // stamp to PON time; once the load is no longer recent every stamp is later than it, and
  // the modulo compare (only valid within 2^31 counts) is not used
  assign since_load = sel_stamp - load_raw;
  assign after_load = ~load_recent | ~since_load[TIME_W-1];
  assign stamp_new = sel_stamp + offset;
  assign stamp_prev = sel_stamp + prev_offset;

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
      rpt_valid <= sel_valid_q;
      rpt_port <= sel_port_q;
      rpt_onu <= sel_onu;
      if (!sel_flags[0]) begin
        rpt_stamp <= '0;
      end else if (after_load) begin
        rpt_stamp <= stamp_new;
      end else begin
        rpt_stamp <= stamp_prev;
      end
      rpt_flags <= sel_flags;
      rpt_acq <= sel_acq;
      rpt_margin <= sel_margin;
    end
  end

  // checks
  a_grant_onehot : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0(grant));
  a_queue_push : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (lane_valid & full_q) == '0);

endmodule
