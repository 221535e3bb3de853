module top_ctx_mem
  import bmrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             seed_read,
  input  logic [ONU_W-1:0] seed_onu,
  input  logic             deliver,

  input  logic             host_inval,
  input  logic             host_read,
  input  logic [ONU_W-1:0] host_onu,

  input  logic             wb_accept,
  input  logic             wb_write_state,
  input  logic             wb_write_stats,
  input  logic [ONU_W-1:0] wb_onu,
  input  logic [CTX_W-1:0] wb_ctx,

  output logic [CTX_W-1:0] read_ctx,
  output logic             read_busy,
  output logic             host_issue,
  output logic             host_beat,
  output logic             host_first,
  output logic             host_valid,
  output logic [31:0]      host_data,
  output logic             seed_ctx_valid,
  output logic             seed_inval
);

  localparam int ONUS = 1 << ONU_W;

  logic             host_pending_q;
  logic [ONU_W-1:0] host_onu_q;
  logic             beating_q;
  logic [1:0]       beat_q;
  logic             read_en;
  logic [ONU_W-1:0] read_addr;
  logic [ONUS-1:0]  valid_q;
  logic [ONUS-1:0]  inval_q;
  logic [ONUS-1:0]  set_hot;
  logic [ONUS-1:0]  inval_hot;
  logic [ONUS-1:0]  clear_hot;

  // read port: a seed read goes first. a host read also waits out any report transfer, as the
  // array returns the old word to a read that meets a write of its address; testing every
  // report, not only its ONU, keeps the compare off the clock gate enable.
  assign host_issue = host_pending_q & ~seed_read & ~wb_accept & ~read_busy;
  assign read_en = seed_read | host_issue;
  assign read_addr = seed_read ? seed_onu : host_onu_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_pending_q <= 1'b0;
      host_onu_q <= '0;
    end else if (host_read) begin
      host_pending_q <= 1'b1;
      host_onu_q <= host_onu;
    end else if (host_issue) begin
      host_pending_q <= 1'b0;
    end
  end

  // the context goes west in four beats straight from the macro output, so no read is issued
  // before the last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      beating_q <= 1'b0;
      beat_q <= 2'd0;
    end else if (host_issue) begin
      beating_q <= 1'b1;
      beat_q <= 2'd0;
    end else if (beating_q) begin
      beating_q <= (beat_q != 2'd3);
      beat_q <= beat_q + 2'd1;
    end
  end

  assign read_busy = beating_q & (beat_q != 2'd3);
  assign host_beat = beating_q;
  assign host_first = beating_q & (beat_q == 2'd0);
  assign host_data = read_ctx[32*beat_q +: 32];

  // context halves; the macros hold their read data until the next read
  ctx_sram u_state (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_ctx[HALF_W-1:0]),
    .write_en   (wb_write_state),
    .write_addr (wb_onu),
    .write_data (wb_ctx[HALF_W-1:0])
  );

  ctx_sram u_stats (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_ctx[CTX_W-1:HALF_W]),
    .write_en   (wb_write_stats),
    .write_addr (wb_onu),
    .write_data (wb_ctx[CTX_W-1:HALF_W])
  );

  // valid flops and invalidated flags, an invalidate winning
  assign set_hot = ONUS'(wb_write_state) << wb_onu;
  assign inval_hot = ONUS'(host_inval) << host_onu;
  assign clear_hot = ONUS'(deliver) << seed_onu;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      inval_q <= '0;
    end else begin
      valid_q <= (valid_q | set_hot) & ~inval_hot;
      inval_q <= (inval_q & ~clear_hot) | inval_hot;
    end
  end

  // sampled with the first beat, after the invalidate of a command that also reads
  assign host_valid = valid_q[host_onu_q];
  assign seed_ctx_valid = valid_q[seed_onu];
  assign seed_inval = inval_q[seed_onu];

endmodule
