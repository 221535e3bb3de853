module port_acq_engine
  import bmrx_pkg::*;
(
  input  logic                                   rx_clk,
  input  logic                                   rx_rst,
  input  logic [4*TAPS*SAMPLE_W-1:0]             points,
  input  logic                                   acq,
  input  logic [4:0]                             sig_thr,
  input  logic [3:0]                             lock_cnt,

  input  logic                                   start,
  input  logic                                   start_valid,
  input  logic [TAPS*COEF_W+GAIN_W+PHASE_W-1:0]  start_state,

  output logic [TAPS*COEF_W+GAIN_W+PHASE_W-1:0]  state,
  output logic                                   locked,
  output logic [7:0]                             acq_count
);

  localparam int TAPS_W = TAPS * COEF_W;
  localparam int PROD_W = 12;
  localparam int SUM_W = 15;
  localparam int STATE_W = TAPS_W + GAIN_W + PHASE_W;
  localparam logic [STATE_W-1:0] COLD_STATE = (STATE_W'(GAIN_DEFAULT) << TAPS_W)
                                            | (STATE_W'({MAIN_COEF}) << (COEF_W * MAIN_TAP));
  localparam logic signed [COEF_W-1:0] COEF_MAX = 6'sd31;
  localparam logic signed [COEF_W-1:0] COEF_MIN = -6'sd32;

  logic signed [COEF_W-1:0]   tap [TAPS];
  logic [GAIN_W-1:0]          gain;
  logic [PHASE_W-1:0]         phase;
  logic [PHASE_W-1:0]         phase_copy [TAPS];
  logic [3:0]                 run;
  logic signed [2:0]          phase_acc;

  logic signed [SAMPLE_W-1:0] xe [TAPS];
  logic signed [SAMPLE_W-1:0] xe_now;
  logic signed [SAMPLE_W-1:0] xe_before;
  logic signed [SAMPLE_W:0]   xe_now_ext;
  logic signed [SAMPLE_W:0]   xe_before_ext;
  logic [SAMPLE_W:0]          level;
  logic signed [SAMPLE_W:0]   detect_now;
  logic signed [SAMPLE_W:0]   detect_before;
  logic signed [SAMPLE_W+1:0] detect;
  logic                       gated;
  logic                       word_used;

  logic signed [PROD_W-1:0]   product [TAPS];
  logic [TAPS-1:0]            x_neg;
  logic                       gain_up;
  logic                       gain_down;
  logic                       acc_up;
  logic                       acc_down;

  // products stage
  logic signed [PROD_W-1:0]   product_p [TAPS];
  logic [TAPS-1:0]            x_neg_p;
  logic                       gain_up_p;
  logic                       gain_down_p;
  logic                       acc_up_p;
  logic                       acc_down_p;
  logic [GAIN_W-1:0]          word_gain;
  logic                       used_p;

  // sum stage
  logic signed [SUM_W-1:0]    output_sum;
  logic signed [SUM_W-1:0]    output_e;
  logic [GAIN_W-1:0]          gain_e;
  logic [TAPS-1:0]            x_neg_e;
  logic                       gain_up_e;
  logic                       gain_down_e;
  logic                       acc_up_e;
  logic                       acc_down_e;
  logic                       used_e;

  // apply stage
  logic [SUM_W-1:0]           output_mag;
  logic [SUM_W-1:0]           target;
  logic [SUM_W-1:0]           target_half;
  logic [SUM_W-1:0]           target_high;
  logic                       error_neg;
  logic                       error_small;
  logic signed [COEF_W-1:0]   tap_next [TAPS];
  logic [GAIN_W-1:0]          gain_next;
  logic [PHASE_W-1:0]         phase_next;
  logic signed [3:0]          acc_sum;
  logic signed [2:0]          acc_next;
  logic [3:0]                 run_next;
  logic                       locked_next;
  logic [7:0]                 acq_count_next;
  logic [STATE_W-1:0]         load_state;

  // state fields
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      state[COEF_W*k +: COEF_W] = tap[k];
    end
    state[TAPS_W +: GAIN_W] = gain;
    state[TAPS_W+GAIN_W +: PHASE_W] = phase;
  end

  // samples at the engine phase: xe[r] is xi(32v + r + 2 - TAPS)
  always_comb begin
    for (int r = 0; r < TAPS; r++) begin
      xe[r] = points[SAMPLE_W*(TAPS*phase_copy[r] + r) +: SAMPLE_W];
    end
    for (int k = 0; k < TAPS; k++) begin
      product[k] = tap[k] * xe[TAPS-1-k];
      x_neg[k] = xe[TAPS-1-k][SAMPLE_W-1];
    end
  end

  // gate, gain and phase directions
  always_comb begin
    xe_now = xe[TAPS-2];
    xe_before = xe[TAPS-3];
    xe_now_ext = {xe_now[SAMPLE_W-1], xe_now};
    xe_before_ext = {xe_before[SAMPLE_W-1], xe_before};
    level = xe_now[SAMPLE_W-1] ? -xe_now_ext : xe_now_ext;
    gated = level < {2'b00, sig_thr};
    gain_up = level > {1'b0, gain};
    gain_down = level < {1'b0, gain};
    detect_now = xe_now[SAMPLE_W-1] ? -xe_before_ext : xe_before_ext;
    detect_before = xe_before[SAMPLE_W-1] ? -xe_now_ext : xe_now_ext;
    detect = {detect_now[SAMPLE_W], detect_now} - {detect_before[SAMPLE_W], detect_before};
    acc_up = ~detect[SAMPLE_W+1] & (detect != '0);
    acc_down = detect[SAMPLE_W+1];
    word_used = acq & ~gated & ~start;
  end

  // a burst start also drops the two words in flight, so that the
  // starting state is used for the first three words of acquisition
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      for (int k = 0; k < TAPS; k++) begin
        product_p[k] <= '0;
      end
      x_neg_p <= '0;
      gain_up_p <= 1'b0;
      gain_down_p <= 1'b0;
      acc_up_p <= 1'b0;
      acc_down_p <= 1'b0;
      word_gain <= '0;
      used_p <= 1'b0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        product_p[k] <= product[k];
      end
      x_neg_p <= x_neg;
      gain_up_p <= gain_up;
      gain_down_p <= gain_down;
      acc_up_p <= acc_up;
      acc_down_p <= acc_down;
      word_gain <= gain;
      used_p <= word_used;
    end
  end

  always_comb begin
    output_sum = '0;
    for (int k = 0; k < TAPS; k++) begin
      output_sum = output_sum + {{(SUM_W-PROD_W){product_p[k][PROD_W-1]}}, product_p[k]};
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      output_e <= '0;
      gain_e <= '0;
      x_neg_e <= '0;
      gain_up_e <= 1'b0;
      gain_down_e <= 1'b0;
      acc_up_e <= 1'b0;
      acc_down_e <= 1'b0;
      used_e <= 1'b0;
    end else begin
      output_e <= output_sum;
      gain_e <= word_gain;
      x_neg_e <= x_neg_p;
      gain_up_e <= gain_up_p;
      gain_down_e <= gain_down_p;
      acc_up_e <= acc_up_p;
      acc_down_e <= acc_down_p;
      used_e <= used_p & ~start;
    end
  end

  // the error e = ye -/+ 16g is compared in magnitude: its sign and
  // |e| < 8g both follow from |ye| against 8g, 16g and 24g
  always_comb begin
    output_mag = output_e[SUM_W-1] ? -output_e : output_e;
    target = SUM_W'({gain_e, 4'b0000});
    target_half = SUM_W'({gain_e, 3'b000});
    target_high = target + target_half;
    error_neg = output_e[SUM_W-1] ? (output_mag > target) : (output_mag < target);
    error_small = (output_mag > target_half) & (output_mag < target_high);
  end

  // apply a word's directions to the current state
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      if (error_neg == x_neg_e[k]) begin
        tap_next[k] = (tap[k] == COEF_MIN) ? tap[k] : tap[k] - 6'sd1;
      end else begin
        tap_next[k] = (tap[k] == COEF_MAX) ? tap[k] : tap[k] + 6'sd1;
      end
    end

    gain_next = gain;
    if (gain_up_e && gain != '1) begin
      gain_next = gain + GAIN_W'(1);
    end else if (gain_down_e && gain != '0) begin
      gain_next = gain - GAIN_W'(1);
    end

    acc_sum = {phase_acc[2], phase_acc};
    if (acc_up_e) begin
      acc_sum = acc_sum + 4'sd1;
    end else if (acc_down_e) begin
      acc_sum = acc_sum - 4'sd1;
    end
    acc_next = acc_sum[2:0];
    phase_next = phase;
    if (acc_sum == 4'sd4) begin
      acc_next = '0;
      phase_next = (phase == 2'd3) ? phase : phase + 2'd1;
    end else if (acc_sum == -4'sd4) begin
      acc_next = '0;
      phase_next = (phase == 2'd0) ? phase : phase - 2'd1;
    end

    if (!error_small) begin
      run_next = '0;
    end else if (run == 4'd15) begin
      run_next = run;
    end else begin
      run_next = run + 4'd1;
    end
    locked_next = locked | (run_next >= lock_cnt);

    acq_count_next = acq_count;
    if (!locked && acq_count != 8'd255) begin
      acq_count_next = acq_count + 8'd1;
    end
  end

  assign load_state = start_valid ? start_state : COLD_STATE;

  // each sample mux has its own copy of the phase, so that the phase does
  // not fan out to all of them in front of the multipliers
  always_ff @(posedge rx_clk) begin
    for (int r = 0; r < TAPS; r++) begin
      if (rx_rst) begin
        phase_copy[r] <= '0;
      end else if (start) begin
        phase_copy[r] <= load_state[TAPS_W+GAIN_W +: PHASE_W];
      end else if (used_e) begin
        phase_copy[r] <= phase_next;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      for (int k = 0; k < TAPS; k++) begin
        tap[k] <= COLD_STATE[COEF_W*k +: COEF_W];
      end
      gain <= GAIN_DEFAULT;
      phase <= '0;
      run <= '0;
      phase_acc <= '0;
      locked <= 1'b0;
      acq_count <= '0;
    end else if (start) begin
      for (int k = 0; k < TAPS; k++) begin
        tap[k] <= load_state[COEF_W*k +: COEF_W];
      end
      gain <= load_state[TAPS_W +: GAIN_W];
      phase <= load_state[TAPS_W+GAIN_W +: PHASE_W];
      run <= '0;
      phase_acc <= '0;
      locked <= 1'b0;
      acq_count <= '0;
    end else if (used_e) begin
      for (int k = 0; k < TAPS; k++) begin
        tap[k] <= tap_next[k];
      end
      gain <= gain_next;
      phase <= phase_next;
      run <= run_next;
      phase_acc <= acc_next;
      locked <= locked_next;
      acq_count <= acq_count_next;
    end
  end

endmodule
