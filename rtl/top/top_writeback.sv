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

  logic                accept;
  logic                discard;
  logic [7:0]          acq;
  logic [15:0]         margin;
  logic                held_q;
  logic [REPORT_W-1:0] report_q;
  logic                credit_q;
  logic                send;

  // one report waits here, the other in the centre's queue, whose entry the credit stands for
  assign send = held_q & credit_q;
  assign rpt_ready = ~rst & rx_active & (~held_q | credit_q);
  assign accept = rpt_valid & rpt_ready;
  assign report_pop = accept;

  // write at the transfer, from the partition's held bus; a marked grant, or an invalidate of
  // the ONU in this cycle, writes nothing
  assign discard = list_discard | (host_inval & (host_onu == rpt_onu));
  assign wb_write_state = accept & rpt_state_valid & ~discard;
  assign wb_write_stats = accept & ~discard;
  assign wb_onu = rpt_onu;
  assign wb_ctx = rpt_ctx;

  // burst, state written, no delimiter, discarded
  assign count_pulse[0] = accept;
  assign count_pulse[1] = wb_write_state;
  assign count_pulse[2] = accept & ~rpt_flags[0];
  assign count_pulse[3] = accept & discard;

  // acquisition counter and low-margin count from the statistics half
  assign acq = rpt_state_valid ? rpt_ctx[111:104] : 8'd0;
  assign margin = rpt_ctx[127:112];

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= 1'b0;
      report_q <= '0;
    end else if (accept) begin
      held_q <= 1'b1;
      report_q <= {rpt_onu, rpt_stamp, rpt_flags, acq, margin};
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

  // checks
  a_list_match : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    accept |-> list_valid && list_onu == rpt_onu);
  a_credit : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    credit_return |-> !credit_q);

endmodule
