module top_ctx_mem
  import bmrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             seed_read,
  input  logic [ONU_W-1:0] seed_onu,
  input  logic             deliver,
  input  logic             seed_offer,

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
  localparam int GROUPS = 8;
  localparam int MEMBERS = ONUS / GROUPS;
  localparam int MEMBER_W = $clog2(MEMBERS);
  localparam int GROUP_W = ONU_W - MEMBER_W;

  logic               host_pending_q;
  logic [ONU_W-1:0]   host_onu_q;
  logic               beating_q;
  logic [1:0]         beat_q;
  logic               read_en;
  logic [ONU_W-1:0]   read_addr;
  logic [CTX_W-1:0]   macro_ctx;
  logic               wb_valid;
  logic               state_write;
  logic               host_written_q;
  logic [31:0]        host_mask;
  logic [ONUS-1:0]    valid_q;
  logic [ONUS-1:0]    inval_q;
  logic [ONUS-1:0]    set_hot;
  logic [ONUS-1:0]    inval_hot;
  logic [ONUS-1:0]    clear_hot;
  logic [ONUS-1:0]    valid_next;
  logic [ONUS-1:0]    inval_next;
  logic [ONUS-1:0]    inval_set;
  logic [GROUPS-1:0]  group_load;
  logic [GROUPS-1:0]  host_group_q;
  logic [MEMBERS-1:0] host_member_q;
  logic [GROUPS-1:0]  host_group_valid;
  logic               host_valid_q;
  logic [GROUPS-1:0]  seed_group_valid_q;
  logic [GROUPS-1:0]  seed_group_inval_q;
  logic               seed_written;
  logic               seed_cleared;
  logic               seed_valid_q;
  logic               seed_inval_q;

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
      host_group_q <= '0;
      host_member_q <= '0;
    end else if (host_read) begin
      host_pending_q <= 1'b1;
      host_onu_q <= host_onu;
      host_group_q <= GROUPS'(1) << host_onu[ONU_W-1:MEMBER_W];
      host_member_q <= MEMBERS'(1) << host_onu[MEMBER_W-1:0];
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
  assign host_data = macro_ctx[32*beat_q +: 32] & host_mask;

  // The valid flop of an ONU is set by its first write-back of either kind, and the state half then says in its top
  // bit whether it holds a state. A statistics-only write-back into an ONU whose flop is clear therefore also writes
  // the state half, with that bit low, while one into a written ONU leaves its state alone.
  assign wb_valid = valid_q[wb_onu];
  assign state_write = wb_write_state | (wb_write_stats & ~wb_valid);

  // context halves; the macros hold their read data until the next read
  ctx_sram u_state (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (macro_ctx[HALF_W-1:0]),
    .write_en   (state_write),
    .write_addr (wb_onu),
    .write_data ({wb_write_state, wb_ctx[HALF_W-2:0]})
  );

  ctx_sram u_stats (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (macro_ctx[CTX_W-1:HALF_W]),
    .write_en   (wb_write_stats),
    .write_addr (wb_onu),
    .write_data (wb_ctx[CTX_W-1:HALF_W])
  );

  // valid flops and invalidated flags, an invalidate winning
  assign set_hot = ONUS'(wb_write_stats) << wb_onu;
  assign inval_hot = ONUS'(host_inval) << host_onu;
  assign clear_hot = ONUS'(deliver) << seed_onu;

  // a group's flags change only when a write-back, an invalidate or a delivery names one of its ONUs, so each group
  // is clocked only then, through a gate of its own. the enable may be high more often than a flag changes, since the
  // flags' next state equals their state without a strobe, so it is taken early: any report transfer (wb_accept for
  // wb_write_stats) and an offered seed (seed_offer for deliver, which waits for the partition's seed_ready), decoded
  // from the high ONU bits, not from the one-hot vectors. The gates are written out, because synthesis split some
  // groups over two inferred gates once the valid flops were also read for the array's write enable.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_load[g] = (wb_accept & (wb_onu[ONU_W-1:MEMBER_W] == GROUP_W'(g)))
                    | (host_inval & (host_onu[ONU_W-1:MEMBER_W] == GROUP_W'(g)))
                    | (seed_offer & (seed_onu[ONU_W-1:MEMBER_W] == GROUP_W'(g)));
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_flags
    logic group_clk;

    bmrx_clk_gate u_gate (
      .clk         (clk),
      .enable      (rst | group_load[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst) begin
        valid_q[MEMBERS*g +: MEMBERS] <= '0;
        inval_q[MEMBERS*g +: MEMBERS] <= '0;
      end else begin
        valid_q[MEMBERS*g +: MEMBERS] <= valid_next[MEMBERS*g +: MEMBERS];
        inval_q[MEMBERS*g +: MEMBERS] <= inval_next[MEMBERS*g +: MEMBERS];
      end
    end
  end

  assign valid_next = (valid_q | set_hot) & ~inval_hot;
  assign inval_next = (inval_q & ~clear_hot) | inval_hot;
  assign inval_set = inval_q | inval_hot;

  // sampled with the first beat, after the invalidate of a command that also reads. the register
  // lags the flops by a cycle, which is safe because a host read issues only in a cycle without a
  // write-back and the next command waits for the read. the ONU is kept decoded to keep the
  // 128-way select short.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      host_group_valid[g] = host_group_q[g] & ((valid_q[MEMBERS*g +: MEMBERS] & host_member_q) != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_valid_q <= 1'b0;
    end else begin
      host_valid_q <= (host_group_valid != '0);
    end
  end

  // the statistics beats come two and three cycles after the first, so the flop is taken at the issue and held; a
  // write-back during the beats changes the flops but not the array's read data
  always_ff @(posedge clk) begin
    if (rst) begin
      host_written_q <= 1'b0;
    end else if (host_issue) begin
      host_written_q <= (host_group_valid != '0);
    end
  end

  // the host sees the state flag as the context's valid bit and the statistics of an unwritten ONU as zero
  assign host_valid = host_valid_q & macro_ctx[HALF_W-1];
  assign host_mask = beat_q[1] ? {32{host_written_q}} : {~beat_q[0], 31'h7FFFFFFF};

  // the seed's flags go to the partition from registers, in two steps: the flops' next state for
  // the head's low ONU bits in each group, then the group with this cycle's updates. they are right
  // two cycles after the head changes, which happens only on a delivery or into an empty queue, and
  // the sequencer takes exactly those two cycles (seed read, then read data) before it offers the head.
  // the first step leaves out the clear by a delivery, which is a change of head in any case.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (rst) begin
        seed_group_valid_q[g] <= 1'b0;
        seed_group_inval_q[g] <= 1'b0;
      end else begin
        seed_group_valid_q[g] <= valid_next[MEMBERS*g + int'(seed_onu[MEMBER_W-1:0])];
        seed_group_inval_q[g] <= inval_set[MEMBERS*g + int'(seed_onu[MEMBER_W-1:0])];
      end
    end
  end

  assign seed_written = wb_write_stats & (wb_onu == seed_onu);
  assign seed_cleared = host_inval & (host_onu == seed_onu);

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_valid_q <= 1'b0;
      seed_inval_q <= 1'b0;
    end else begin
      seed_valid_q <= (seed_group_valid_q[seed_onu[ONU_W-1:MEMBER_W]] | seed_written) & ~seed_cleared;
      seed_inval_q <= (seed_group_inval_q[seed_onu[ONU_W-1:MEMBER_W]] & ~deliver) | seed_cleared;
    end
  end

  assign seed_ctx_valid = seed_valid_q;
  assign read_ctx = macro_ctx;
  assign seed_inval = seed_inval_q;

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
  a_host_valid : assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    host_first |-> host_valid_q == valid_q[host_onu_q]);
  a_seed_flags : assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    $stable(seed_onu) && $past(seed_onu, 2) == seed_onu && !$past(deliver, 2)
      |-> seed_valid_q == valid_q[seed_onu] && seed_inval_q == inval_q[seed_onu]);

endmodule
