module top_writeback
  import bmrx_pkg::*;
#(
  parameter int REPORT_W = ONU_W + TIME_W + FLAGS_W + 8 + 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                rx_active,

  input  logic                rpt_valid,
  output logic                rpt_ready,
  input  logic [ONU_W-1:0]    rpt_onu,
  input  logic [TIME_W-1:0]   rpt_stamp,
  input  logic [FLAGS_W-1:0]  rpt_flags,
  input  logic                rpt_state_valid,
  input  logic [CTX_W-1:0]    rpt_ctx,

  output logic                report_pop,
  input  logic                list_valid,
  input  logic [ONU_W-1:0]    list_onu,
  input  logic                list_discard,

  input  logic                host_inval,
  input  logic [ONU_W-1:0]    host_onu,

  output logic                wb_write_state,
  output logic                wb_write_stats,
  output logic [ONU_W-1:0]    wb_onu,
  output logic [CTX_W-1:0]    wb_ctx,

  output logic [3:0]          count_pulse,

  output logic                lane_valid,
  output logic [REPORT_W-1:0] lane_report,
  input  logic                credit_return
);

  logic                in_valid_q;
  logic [ONU_W-1:0]    in_onu_q;
  logic [TIME_W-1:0]   in_stamp_q;
  logic [FLAGS_W-1:0]  in_flags_q;
  logic                in_state_valid_q;
  logic [CTX_W-1:0]    in_ctx_q;
  logic                ready_q;
  logic                ready_seen_q;
  logic                centre_full;
  logic [2:0]          in_use;
  logic                accept;
  logic                discard;
  logic [7:0]          acq;
  logic [15:0]         margin;
  logic                held_q;
  logic [REPORT_W-1:0] report_q;
  logic                credit_q;
  logic                send;

  // partition pins; the partition holds its report until the transfer, so the copy is taken every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      in_onu_q <= '0;
      in_stamp_q <= '0;
      in_flags_q <= '0;
      in_state_valid_q <= 1'b0;
      in_ctx_q <= '0;
    end else begin
      in_valid_q <= rpt_valid;
      in_onu_q <= rpt_onu;
      in_stamp_q <= rpt_stamp;
      in_flags_q <= rpt_flags;
      in_state_valid_q <= rpt_state_valid;
      in_ctx_q <= rpt_ctx;
    end
  end

  // one report waits here, the other in the centre's queue, whose entry the credit stands for. a
  // report offered while rpt_ready is high is seen a cycle later, so that cycle counts as a slot in use.
  assign send = held_q & credit_q;
  assign centre_full = ~credit_q;
  assign in_use = 3'(held_q) + 3'(centre_full) + 3'(accept) + 3'(ready_q);

  always_ff @(posedge clk) begin
    if (rst || !rx_active) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (in_use <= 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= ready_q;
    end
  end

  assign rpt_ready = ready_q;
  assign accept = in_valid_q & ready_seen_q;
  assign report_pop = accept;

  // write one cycle after the transfer, from the copy; a marked grant, or an invalidate of the ONU in
  // this cycle, writes nothing
  assign discard = list_discard | (host_inval & (host_onu == in_onu_q));
  assign wb_write_state = accept & in_state_valid_q & ~discard;
  assign wb_write_stats = accept & ~discard;
  assign wb_onu = in_onu_q;
  assign wb_ctx = in_ctx_q;

  // burst, state written, no delimiter, discarded
  assign count_pulse[0] = accept;
  assign count_pulse[1] = wb_write_state;
  assign count_pulse[2] = accept & ~in_flags_q[0];
  assign count_pulse[3] = accept & discard;

  // acquisition counter and low-margin count from the statistics half
  assign acq = in_state_valid_q ? in_ctx_q[111:104] : 8'd0;
  assign margin = in_ctx_q[127:112];

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= 1'b0;
      report_q <= '0;
    end else if (accept) begin
      held_q <= 1'b1;
      report_q <= {in_onu_q, in_stamp_q, in_flags_q, acq, margin};
    end else if (send) begin
      held_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b1;
    end else if (send) begin
      credit_q <= 1'b0;
    end else if (credit_return) begin
      credit_q <= 1'b1;
    end
  end

  assign lane_valid = send;
  assign lane_report = report_q;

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
  a_list_match : assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    accept |-> list_valid && list_onu == in_onu_q);
  a_credit : assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    credit_return |-> !credit_q);
  a_room : assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    accept |-> !held_q || credit_q);

endmodule
