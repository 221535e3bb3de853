module top_grant_seq
  import bmrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              ready_hold,
  input  logic              scan_en,
  input  logic              rx_active,
  input  logic [TIME_W-1:0] offset,

  input  logic              gnt_valid,
  output logic              gnt_ready,
  input  logic [ONU_W-1:0]  gnt_onu,
  input  logic [TIME_W-1:0] gnt_start,
  input  logic [LEN_W-1:0]  gnt_len,

  output logic              seed_read,
  output logic              deliver,
  input  logic [CTX_W-1:0]  read_ctx,
  input  logic              read_ctx_valid,
  input  logic              read_inval,
  input  logic              read_busy,
  input  logic              host_issue,

  input  logic              host_inval,
  input  logic [ONU_W-1:0]  host_onu,

  input  logic              wb_write_stats,
  input  logic [ONU_W-1:0]  wb_onu,

  input  logic              report_pop,
  output logic              list_valid,
  output logic [ONU_W-1:0]  list_onu,
  output logic              list_discard,

  output logic              seed_valid,
  input  logic              seed_ready,
  output logic [ONU_W-1:0]  seed_onu,
  output logic [TIME_W-1:0] seed_start,
  output logic [LEN_W-1:0]  seed_len,
  output logic              seed_ctx_valid,
  output logic              seed_inval,
  output logic [CTX_W-1:0]  seed_ctx
);

  localparam int QUEUE = 2;
  localparam int LIST = 4;

  typedef enum logic [1:0] {
    SEED_NONE,
    SEED_READ,
    SEED_HELD
  } seed_state_t;

  logic                         in_valid_q;
  logic [ONU_W-1:0]             in_onu_q;
  logic [TIME_W-1:0]            in_start_q;
  logic [LEN_W-1:0]             in_len_q;
  logic                         ready_q;
  logic                         ready_seen_q;
  logic                         take;
  logic                         conv_valid_q;
  logic [ONU_W-1:0]             conv_onu_q;
  logic [LEN_W-1:0]             conv_len_q;
  logic [16:0]                  conv_low_q;
  logic [15:0]                  conv_start_high_q;
  logic [15:0]                  conv_offset_high_q;
  logic [2:0]                   held;
  logic [1:0]                   count_q;
  logic [QUEUE-1:0][ONU_W-1:0]  onu_q;
  logic [QUEUE-1:0][TIME_W-1:0] start_q;
  logic [QUEUE-1:0][LEN_W-1:0]  len_q;
  logic [QUEUE-1:0][ONU_W-1:0]  onu_shift;
  logic [QUEUE-1:0][TIME_W-1:0] start_shift;
  logic [QUEUE-1:0][LEN_W-1:0]  len_shift;
  logic                         push;
  logic [1:0]                   slot;
  logic [TIME_W-1:0]            start_raw;
  seed_state_t                  state_q;
  logic                         head_valid;
  logic                         head_written;
  logic                         head_inval;
  logic                         reread;
  logic [2:0]                   list_count_q;
  logic [LIST-1:0][ONU_W-1:0]   list_onu_q;
  logic [LIST-1:0]              list_discard_q;
  logic [LIST-1:0]              list_mark;
  logic [LIST-1:0]              list_marked;
  logic [LIST-1:0][ONU_W-1:0]   list_onu_shift;
  logic [LIST-1:0]              list_marked_shift;
  logic [2:0]                   list_slot;
  logic                         queue_clk;
  logic                         list_clk;

  // grant pins. the copy is used only when in_valid_q is high, so it loads only while gnt_valid is high, which lets
  // synthesis put it behind a clock gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= gnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_onu_q <= '0;
      in_start_q <= '0;
      in_len_q <= '0;
    end else if (gnt_valid) begin
      in_onu_q <= gnt_onu;
      in_start_q <= gnt_start;
      in_len_q <= gnt_len;
    end
  end

  assign take = in_valid_q & ready_seen_q;

  // start time to raw count, in two halves over two cycles, with the offset of the cycle after the
  // transfer
  always_ff @(posedge clk) begin
    if (rst || !rx_active) begin
      conv_valid_q <= 1'b0;
    end else begin
      conv_valid_q <= take;
    end
  end

  // the conversion is used only in the cycle after a transfer (push is conv_valid_q), so it loads only on take
  always_ff @(posedge clk) begin
    if (rst) begin
      conv_onu_q <= '0;
      conv_len_q <= '0;
      conv_low_q <= '0;
      conv_start_high_q <= '0;
      conv_offset_high_q <= '0;
    end else if (take) begin
      conv_onu_q <= in_onu_q;
      conv_len_q <= in_len_q;
      conv_low_q <= {1'b0, in_start_q[15:0]} - {1'b0, offset[15:0]};
      conv_start_high_q <= in_start_q[31:16];
      conv_offset_high_q <= offset[31:16];
    end
  end

  assign start_raw = {conv_start_high_q - conv_offset_high_q - 16'(conv_low_q[16]), conv_low_q[15:0]};

  // gnt_ready is a register, so a grant offered in its cycle is seen only one cycle later. every
  // grant counts as queued from its transfer, and so does a possible one in a cycle in which gnt_ready
  // is high, which leaves gnt_ready low every other cycle while one grant is queued.
  assign held = 3'(count_q) + 3'(conv_valid_q) + 3'(take) - 3'(deliver);

  // ready_hold rises two edges ahead of rst and falls with it, so that gnt_ready is already low when the reset reaches
  // the queue and no grant is taken while it lasts
  always_ff @(posedge clk) begin
    if (rst || ready_hold || !rx_active) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (held + 3'(ready_q) <= 3'(QUEUE - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= ready_q;
    end
  end

  assign gnt_ready = ready_q;

  // grant queue, head first
  assign push = conv_valid_q;
  assign deliver = seed_valid & seed_ready;
  assign slot = count_q - 2'(deliver);
  assign onu_shift = onu_q >> ONU_W;
  assign start_shift = start_q >> TIME_W;
  assign len_shift = len_q >> LEN_W;

  always_ff @(posedge clk) begin
    if (rst || !rx_active) begin
      count_q <= 2'd0;
    end else begin
      count_q <= count_q + 2'(push) - 2'(deliver);
    end
  end

  // the queue changes only on a push or a delivery, so its clock is gated by push or seed_valid, which hold whenever
  // the entries change and come from registers here. synthesis infers no gate on the enable as written, since a
  // delivery needs the partition's seed_ready, which has no timing there. the gate passes the reset's edges too, and
  // shift clocks it through its test enable.
  bmrx_clk_gate u_queue_gate (
    .clk         (clk),
    .enable      (rst | push | seed_valid),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (rst) begin
        onu_q[i] <= '0;
        start_q[i] <= '0;
        len_q[i] <= '0;
      end else begin
        if (push && slot == 2'(i)) begin
          onu_q[i] <= conv_onu_q;
          start_q[i] <= start_raw;
          len_q[i] <= conv_len_q;
        end else if (deliver) begin
          onu_q[i] <= onu_shift[i];
          start_q[i] <= start_shift[i];
          len_q[i] <= len_shift[i];
        end
      end
    end
  end

  // head seed: the macro output is the seed itself, so a write of the head's ONU (also in the
  // read cycle) or a host read on the port makes the sequencer read the array again
  assign head_valid = (count_q != 2'd0);
  assign head_written = head_valid & wb_write_stats & (wb_onu == onu_q[0]);
  assign head_inval = head_valid & host_inval & (host_onu == onu_q[0]);
  assign reread = head_written | host_issue;
  assign seed_read = (state_q == SEED_NONE) & head_valid & rx_active & ~read_busy;

  always_ff @(posedge clk) begin
    if (rst || !rx_active) begin
      state_q <= SEED_NONE;
    end else begin
      case (state_q)
        SEED_NONE: begin
          if (seed_read && !head_written) begin
            state_q <= SEED_READ;
          end
        end
        SEED_READ: begin
          if (reread) begin
            state_q <= SEED_NONE;
          end else begin
            state_q <= SEED_HELD;
          end
        end
        SEED_HELD: begin
          if (deliver || reread) begin
            state_q <= SEED_NONE;
          end
        end
        default: begin
          state_q <= SEED_NONE;
        end
      endcase
    end
  end

  assign seed_valid = (state_q == SEED_HELD);
  assign seed_onu = onu_q[0];
  assign seed_start = start_q[0];
  assign seed_len = len_q[0];
  assign seed_ctx_valid = read_ctx_valid;
  assign seed_inval = read_inval;
  assign seed_ctx = read_ctx;

  // delivered grants, oldest first
  always_comb begin
    for (int i = 0; i < LIST; i++) begin
      list_mark[i] = host_inval & (list_onu_q[i] == host_onu);
    end
  end

  assign list_marked = list_discard_q | list_mark;
  assign list_onu_shift = list_onu_q >> ONU_W;
  assign list_marked_shift = list_marked >> 1;
  assign list_slot = list_count_q - 3'(report_pop);

  always_ff @(posedge clk) begin
    if (rst || !rx_active) begin
      list_count_q <= 3'd0;
    end else begin
      list_count_q <= list_count_q + 3'(deliver) - 3'(report_pop);
    end
  end

  // the ONUs of the list change only on a delivery or a report, so their clock is gated by seed_valid or report_pop
  // as above; the discard marks follow the host's invalidates in every cycle
  bmrx_clk_gate u_list_gate (
    .clk         (clk),
    .enable      (rst | seed_valid | report_pop),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    for (int i = 0; i < LIST; i++) begin
      if (rst) begin
        list_onu_q[i] <= '0;
      end else begin
        if (deliver && list_slot == 3'(i)) begin
          list_onu_q[i] <= onu_q[0];
        end else if (report_pop) begin
          list_onu_q[i] <= list_onu_shift[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LIST; i++) begin
      if (rst) begin
        list_discard_q[i] <= 1'b0;
      end else if (deliver && list_slot == 3'(i)) begin
        list_discard_q[i] <= head_inval;
      end else if (report_pop) begin
        list_discard_q[i] <= list_marked_shift[i];
      end else begin
        list_discard_q[i] <= list_marked[i];
      end
    end
  end

  assign list_valid = (list_count_q != 3'd0);
  assign list_onu = list_onu_q[0];
  assign list_discard = list_discard_q[0];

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
  a_queue_push : assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
    push |-> count_q != 2'(QUEUE));
  a_list_push : assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0 || !rx_active)
    deliver |-> list_count_q != 3'(LIST));
  a_list_pop : assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0 || !rx_active)
    report_pop |-> list_count_q != 3'd0);
  a_ready_in_reset : assert property (@(posedge clk) disable iff (!checks_armed)
    rst |-> !gnt_ready);

endmodule
