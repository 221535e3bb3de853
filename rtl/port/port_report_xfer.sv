module port_report_xfer (
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic         rx_xing_rst,
  input  logic         send,
  input  logic [171:0] report,
  output logic [1:0]   outstanding,
  input  logic         clk_core,
  input  logic         core_xing_rst,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [171:0] rpt_bus
);

  logic [171:0] report_held;
  logic [171:0] report_queue [2];
  logic [1:0]   report_count;
  logic         req_toggle;
  logic         ack_seen;
  logic         head_done;
  logic         accept;
  logic         send_head;
  logic         req_seen;
  logic         ack_toggle;

  // receive side, report_held is the head of the queue and the held bus
  bmrx_sync u_ack_sync (
    .clk (rx_clk),
    .rst (rx_xing_rst),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  assign head_done = (report_count != 2'd0) & (req_toggle == ack_seen);
  assign outstanding = report_count - {1'b0, head_done};
  assign accept = send & ~rx_rst & (outstanding != 2'd3);
  assign send_head = (head_done & (report_count >= 2'd2)) | (accept & (outstanding == 2'd0));

  always_ff @(posedge rx_clk) begin
    if (rx_xing_rst) begin
      report_count <= '0;
      req_toggle <= 1'b0;
      report_held <= '0;
      report_queue[0] <= '0;
      report_queue[1] <= '0;
    end else if (!rx_rst) begin
      report_count <= outstanding + {1'b0, accept};
      if (send_head) begin
        req_toggle <= ~req_toggle;
      end
      if (accept && outstanding == 2'd0) begin
        report_held <= report;
      end else if (head_done && report_count >= 2'd2) begin
        report_held <= report_queue[0];
      end
      if (accept && outstanding == 2'd1) begin
        report_queue[0] <= report;
      end else if (head_done && report_count == 2'd3) begin
        report_queue[0] <= report_queue[1];
      end
      if (accept && outstanding == 2'd2) begin
        report_queue[1] <= report;
      end
    end
  end

  // core side, acknowledged only when the top takes the report
  bmrx_sync u_req_sync (
    .clk (clk_core),
    .rst (core_xing_rst),
    .d   (req_toggle),
    .q   (req_seen)
  );

  always_ff @(posedge clk_core) begin
    if (core_xing_rst) begin
      rpt_valid <= 1'b0;
      rpt_bus <= '0;
      ack_toggle <= 1'b0;
    end else if (!rpt_valid && req_seen != ack_toggle) begin
      rpt_valid <= 1'b1;
      rpt_bus <= report_held;
    end else if (rpt_valid && rpt_ready) begin
      rpt_valid <= 1'b0;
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

  assert property (@(posedge rx_clk) disable iff (!rx_armed) !rx_rst && req_toggle != ack_seen |=> $stable(report_held));
  assert property (@(posedge rx_clk) disable iff (!rx_armed) !rx_rst && send |-> outstanding != 2'd3);
  assert property (@(posedge clk_core) disable iff (!core_armed) !core_xing_rst && rpt_valid && !rpt_ready
    |=> rpt_valid && $stable(rpt_bus));

endmodule
