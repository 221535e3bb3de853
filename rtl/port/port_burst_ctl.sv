module port_burst_ctl
  import bmrx_pkg::*;
(
  input  logic                                     rx_clk,
  input  logic                                     rx_rst,
  input  logic [TIME_W-1:0]                        time_now,
  input  logic [7:0]                               max_acq,

  input  logic                                     pending,
  input  logic [184:0]                             pending_bus,
  output logic                                     take,

  input  logic                                     boundary,
  input  logic                                     hit_first,
  input  logic [4:0]                               offset,
  input  logic [TAPS*COEF_W+GAIN_W+PHASE_W-1:0]    chosen_state,
  input  logic [7:0]                               chosen_acq_count,
  input  logic                                     locked_a,
  input  logic                                     locked_b,

  output logic                                     acq,
  output logic                                     search,
  output logic                                     start_valid,
  output logic [TAPS*COEF_W+GAIN_W+PHASE_W-1:0]    start_state,
  output logic [TAG_W-1:0]                         tag,
  output logic                                     burst_end,

  input  logic                                     word_end,
  input  logic [1:0]                               word_kind,
  input  logic                                     last_small,

  input  logic [1:0]                               outstanding,
  output logic                                     send,
  output logic [171:0]                             report
);

  localparam int TAPS_W = TAPS * COEF_W;
  localparam int STATE_W = TAPS_W + GAIN_W + PHASE_W;
  localparam int STATS_W = 48;
  localparam int SLOTS = 3;
  localparam int MERGE_SLOTS = 2;

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_ACQ = 2'd1;
  localparam logic [1:0] MODE_PAYLOAD = 2'd2;

  // pending grant
  logic               grant_loaded;
  logic               grant_open;
  logic [ONU_W-1:0]   grant_onu;
  logic [TIME_W-1:0]  grant_start;
  logic [LEN_W-1:0]   grant_len;
  logic               grant_ctx_valid;
  logic               grant_has_state;
  logic               grant_inval;
  logic [STATE_W-1:0] grant_state;
  logic [STATS_W-1:0] grant_stats;
  logic [TIME_W-1:0]  grant_age;
  logic               window_open;
  logic               window_passed;
  logic               grant_late;

  // running burst
  logic [1:0]         mode;
  logic               acq_first;
  logic [7:0]         acq_index;
  logic [7:0]         acq_index_next;
  logic               acq_last;
  logic [LEN_W-1:0]   payload_left;
  logic               payload_last;
  logic               len_short;
  logic [4:0]         burst_offset;
  logic [ONU_W-1:0]   burst_onu;
  logic [LEN_W-1:0]   burst_len;
  logic [STATS_W-1:0] burst_seed_stats;
  logic               burst_found;
  logic               burst_lock_a;
  logic               burst_lock_b;
  logic [7:0]         burst_acq_count;
  logic [STATE_W-1:0] burst_state;
  logic [TIME_W-1:0]  burst_stamp;

  logic               in_payload;
  logic [LEN_W-1:0]   words_after;
  logic               timeout;
  logic               idle_next;

  // result of the burst that ends in this cycle
  logic               found_now;
  logic               lock_a_now;
  logic               lock_b_now;
  logic [7:0]         acq_count_now;
  logic [STATE_W-1:0] state_now;
  logic [TIME_W-1:0]  stamp_now;
  logic               written_now;
  logic [FLAGS_W-1:0] flags_now;
  logic [STATS_W-1:0] stats_now;

  // finished bursts, slot 0 newest; slot 2 only waits for its report
  logic [ONU_W-1:0]   slot_onu [SLOTS];
  logic [TIME_W-1:0]  slot_stamp [SLOTS];
  logic [FLAGS_W-1:0] slot_flags [SLOTS];
  logic               slot_written [SLOTS];
  logic [STATE_W-1:0] slot_state [SLOTS];
  logic [STATS_W-1:0] slot_stats [SLOTS];
  logic               slot_unsent [SLOTS];
  logic               slot_reusable [MERGE_SLOTS];

  logic [ONU_W-1:0]   next_onu [SLOTS];
  logic [TIME_W-1:0]  next_stamp [SLOTS];
  logic [FLAGS_W-1:0] next_flags [SLOTS];
  logic               next_written [SLOTS];
  logic [STATE_W-1:0] next_state [SLOTS];
  logic [STATS_W-1:0] next_stats [SLOTS];
  logic               next_unsent [SLOTS];
  logic               next_reusable [MERGE_SLOTS];
  logic               kept_unsent [SLOTS];
  logic               same_onu [MERGE_SLOTS];
  logic               reuse [MERGE_SLOTS];

  logic [1:0]         send_slot;
  logic [STATS_W-1:0] merged_stats;
  logic               margin_hit;
  logic [15:0]        margin_count;
  logic [15:0]        margin_total;
  logic [HALF_W-1:0]  report_state;
  logic [HALF_W-1:0]  report_stats;

  function automatic logic [15:0] add_sat16(input logic [15:0] value, input logic step);
    return (value == 16'hFFFF) ? value : value + {15'd0, step};
  endfunction

  function automatic logic [7:0] add_sat8(input logic [7:0] value, input logic step);
    return (value == 8'hFF) ? value : value + {7'd0, step};
  endfunction

  function automatic logic [HALF_W-1:0] state_half(input logic [STATE_W-1:0] value);
    logic [HALF_W-1:0] half;
    half = '0;
    half[TAPS_W-1:0] = value[TAPS_W-1:0];
    half[47:42] = value[TAPS_W +: GAIN_W];
    half[49:48] = value[TAPS_W+GAIN_W +: PHASE_W];
    return half;
  endfunction

  // the held bus is copied in the first cycle after its request is seen, so
  // that only the copy feeds the burst start and the seed merge
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      grant_loaded <= 1'b0;
      grant_open <= 1'b0;
      grant_late <= 1'b0;
      grant_onu <= '0;
      grant_start <= '0;
      grant_len <= '0;
      grant_ctx_valid <= 1'b0;
      grant_has_state <= 1'b0;
      grant_inval <= 1'b0;
      grant_state <= '0;
      grant_stats <= '0;
    end else if (take) begin
      grant_loaded <= 1'b0;
      grant_open <= 1'b0;
      grant_late <= 1'b0;
    end else if (pending && !grant_loaded) begin
      grant_loaded <= 1'b1;
      grant_onu <= pending_bus[184:178];
      grant_start <= pending_bus[177:146];
      grant_len <= pending_bus[145:130];
      grant_ctx_valid <= pending_bus[129];
      grant_has_state <= pending_bus[129] & pending_bus[HALF_W-1];
      grant_inval <= pending_bus[128];
      grant_state <= {pending_bus[49:48], pending_bus[47:42], pending_bus[TAPS_W-1:0]};
      grant_stats <= pending_bus[HALF_W +: STATS_W];
    end else begin
      grant_open <= grant_loaded & window_open;
      grant_late <= grant_loaded & window_passed;
    end
  end

  assign grant_age = time_now - grant_start;
  assign window_open = ~grant_age[TIME_W-1];
  assign window_passed = window_open & (grant_age[TIME_W-2:0] != '0);

  // word kind and burst end
  always_comb begin
    acq = (mode == MODE_ACQ);
    search = acq & ~acq_first;
    in_payload = (mode == MODE_PAYLOAD);
    if (!hit_first) begin
      words_after = burst_len;
    end else if (burst_len != '0) begin
      words_after = burst_len - LEN_W'(1);
    end else begin
      words_after = '0;
    end
    acq_index_next = acq_index + 8'd1;

    // an acquisition still running a PON count after the pending grant's window opened is of a burst that never came,
    // because a window opens only once the payload before has begun. the extra count covers the time crossing, which
    // can show the window open a word before that payload's boundary reaches burst control.
    timeout = acq & ~boundary & (acq_last | grant_late);
    burst_end = timeout | (boundary & hit_first & len_short) | (in_payload & payload_last);
    idle_next = (mode == MODE_IDLE) | burst_end;

    if (boundary) begin
      tag = {KIND_FIRST, offset};
    end else if (acq) begin
      tag = {KIND_PREAMBLE, 5'd0};
    end else if (in_payload) begin
      tag = {KIND_PAYLOAD, burst_offset};
    end else begin
      tag = {KIND_IDLE, 5'd0};
    end
  end

  // the next burst is decided one word ahead, so that the engines hold
  // its starting state when its first word reaches them
  assign take = idle_next & grant_open;

  // result of the running burst, bypassed when its boundary is this word
  always_comb begin
    found_now = boundary | burst_found;
    lock_a_now = boundary ? locked_a : burst_lock_a;
    lock_b_now = boundary ? locked_b : burst_lock_b;
    acq_count_now = boundary ? chosen_acq_count : burst_acq_count;
    state_now = boundary ? chosen_state : burst_state;
    stamp_now = boundary ? time_now : burst_stamp;
    written_now = found_now & (lock_a_now | lock_b_now);
    flags_now = found_now ? {~lock_a_now, lock_b_now, lock_a_now, 1'b1} : '0;
    stats_now[15:0] = add_sat16(burst_seed_stats[15:0], 1'b1);
    stats_now[31:16] = add_sat16(burst_seed_stats[31:16], written_now);
    stats_now[39:32] = add_sat8(burst_seed_stats[39:32], ~found_now);
    stats_now[47:40] = written_now ? acq_count_now : burst_seed_stats[47:40];
  end

  // report of the oldest finished burst leaves with its last word
  always_comb begin
    if (slot_unsent[2]) begin
      send_slot = 2'd2;
    end else if (slot_unsent[1]) begin
      send_slot = 2'd1;
    end else begin
      send_slot = 2'd0;
    end
    send = word_end;
    for (int i = 0; i < SLOTS; i++) begin
      kept_unsent[i] = slot_unsent[i] & ~(send & (send_slot == 2'(i)));
    end
  end

  // slots after this cycle: a finished burst pushes the others down
  always_comb begin
    if (burst_end) begin
      next_onu[0] = burst_onu;
      next_stamp[0] = found_now ? stamp_now : '0;
      next_flags[0] = flags_now;
      next_written[0] = written_now;
      next_state[0] = state_now;
      next_stats[0] = stats_now;
      next_unsent[0] = 1'b1;
      next_reusable[0] = 1'b1;
      for (int i = 1; i < SLOTS; i++) begin
        next_onu[i] = slot_onu[i-1];
        next_stamp[i] = slot_stamp[i-1];
        next_flags[i] = slot_flags[i-1];
        next_written[i] = slot_written[i-1];
        next_state[i] = slot_state[i-1];
        next_stats[i] = slot_stats[i-1];
        next_unsent[i] = kept_unsent[i-1];
      end
      next_reusable[1] = slot_reusable[0];
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        next_onu[i] = slot_onu[i];
        next_stamp[i] = slot_stamp[i];
        next_flags[i] = slot_flags[i];
        next_written[i] = slot_written[i];
        next_state[i] = slot_state[i];
        next_stats[i] = slot_stats[i];
        next_unsent[i] = kept_unsent[i];
      end
      for (int i = 0; i < MERGE_SLOTS; i++) begin
        next_reusable[i] = slot_reusable[i];
      end
    end
  end

  // seed merge with the two latest finished bursts of the same ONU; a seed
  // with seed_inval set makes those bursts not reusable. a valid seed always
  // holds statistics, and a state only where the top bit of its state half is set.
  always_comb begin
    for (int i = 0; i < MERGE_SLOTS; i++) begin
      same_onu[i] = (next_onu[i] == grant_onu);
      reuse[i] = next_reusable[i] & same_onu[i] & ~grant_inval;
    end

    if (reuse[0]) begin
      merged_stats = next_stats[0];
    end else if (reuse[1]) begin
      merged_stats = next_stats[1];
    end else if (grant_ctx_valid) begin
      merged_stats = grant_stats;
    end else begin
      merged_stats = '0;
    end

    start_valid = 1'b1;
    if (reuse[0] && next_written[0]) begin
      start_state = next_state[0];
    end else if (reuse[1] && next_written[1]) begin
      start_state = next_state[1];
    end else if (grant_has_state) begin
      start_state = grant_state;
    end else begin
      start_valid = 1'b0;
      start_state = grant_state;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_onu[i] <= '0;
        slot_stamp[i] <= '0;
        slot_flags[i] <= '0;
        slot_written[i] <= 1'b0;
        slot_state[i] <= '0;
        slot_stats[i] <= '0;
        slot_unsent[i] <= 1'b0;
      end
      for (int i = 0; i < MERGE_SLOTS; i++) begin
        slot_reusable[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_onu[i] <= next_onu[i];
        slot_stamp[i] <= next_stamp[i];
        slot_flags[i] <= next_flags[i];
        slot_written[i] <= next_written[i];
        slot_state[i] <= next_state[i];
        slot_stats[i] <= next_stats[i];
        slot_unsent[i] <= next_unsent[i];
      end
      for (int i = 0; i < MERGE_SLOTS; i++) begin
        slot_reusable[i] <= next_reusable[i] & ~(take & grant_inval & same_onu[i]);
      end
    end
  end

  // a hit in the first word of acquisition compares samples from before the window, so it never counts
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      acq_first <= 1'b0;
    end else begin
      acq_first <= take;
    end
  end

  // burst state; the end conditions are registered a word ahead
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      mode <= MODE_IDLE;
      acq_index <= '0;
      acq_last <= 1'b0;
      payload_left <= '0;
      payload_last <= 1'b0;
      len_short <= 1'b0;
      burst_offset <= '0;
      burst_onu <= '0;
      burst_len <= '0;
      burst_seed_stats <= '0;
      burst_found <= 1'b0;
      burst_lock_a <= 1'b0;
      burst_lock_b <= 1'b0;
      burst_acq_count <= '0;
      burst_state <= '0;
      burst_stamp <= '0;
    end else if (take) begin
      mode <= MODE_ACQ;
      acq_index <= '0;
      acq_last <= (max_acq == 8'd1);
      payload_left <= '0;
      payload_last <= 1'b0;
      len_short <= (grant_len <= LEN_W'(1));
      burst_offset <= '0;
      burst_onu <= grant_onu;
      burst_len <= grant_len;
      burst_seed_stats <= merged_stats;
      burst_found <= 1'b0;
      burst_lock_a <= 1'b0;
      burst_lock_b <= 1'b0;
      burst_acq_count <= '0;
      burst_state <= '0;
      burst_stamp <= '0;
    end else if (burst_end) begin
      mode <= MODE_IDLE;
    end else if (boundary) begin
      mode <= MODE_PAYLOAD;
      payload_left <= words_after - LEN_W'(1);
      payload_last <= (words_after == LEN_W'(1));
      burst_offset <= offset;
      burst_found <= 1'b1;
      burst_lock_a <= locked_a;
      burst_lock_b <= locked_b;
      burst_acq_count <= chosen_acq_count;
      burst_state <= chosen_state;
      burst_stamp <= time_now;
    end else if (acq) begin
      // a limit at or below the words spent, from a MAX_ACQ lowered during the burst, ends it with the next word. MAX_ACQ
      // 0 gives a limit of 255, so the index never wraps.
      acq_index <= acq_index_next;
      acq_last <= (acq_index_next >= max_acq - 8'd1);
    end else if (in_payload) begin
      payload_left <= payload_left - LEN_W'(1);
      payload_last <= (payload_left == LEN_W'(1));
    end
  end

  // low-margin count over the first and payload words at the slicer
  always_comb begin
    margin_hit = (word_kind == KIND_FIRST || word_kind == KIND_PAYLOAD) & last_small;
    margin_total = add_sat16(margin_count, margin_hit);
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      margin_count <= '0;
    end else if (word_end) begin
      margin_count <= '0;
    end else begin
      margin_count <= margin_total;
    end
  end

  always_comb begin
    report_state = slot_written[send_slot] ? state_half(slot_state[send_slot]) : '0;
    report_stats = {slot_flags[send_slot][0] ? margin_total : 16'd0, slot_stats[send_slot]};
    report = {slot_onu[send_slot], slot_stamp[send_slot], slot_flags[send_slot],
              slot_written[send_slot], report_stats, report_state};
  end

  // checks wait until the domain has been held in reset for 16 cycles, because a start from random state (gate-level
  // runs) shows short reset pulses from the synchronizer stages before the real reset arrives
  logic [15:0] checks_armed_history = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge rx_clk) begin
    checks_armed_history <= {checks_armed_history[14:0], rx_rst};
    if (&checks_armed_history) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge rx_clk) disable iff (!checks_armed || rx_rst !== 1'b0) send |-> outstanding != 2'd3);
  assert property (@(posedge rx_clk) disable iff (!checks_armed || rx_rst !== 1'b0) send |-> slot_unsent[send_slot]);
  assert property (@(posedge rx_clk) disable iff (!checks_armed || rx_rst !== 1'b0) burst_end |-> !kept_unsent[SLOTS-1]);

endmodule
