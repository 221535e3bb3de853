module port_ffe
  import bmrx_pkg::*;
(
  input  logic                                     rx_clk,
  input  logic                                     rx_rst,
  input  logic [(LANES+TAPS)*SAMPLE_W-1:0]         window,

  input  logic [LANES*TAPS-1:0]                    select,
  input  logic                                     state_load,
  input  logic [TAPS*COEF_W+GAIN_W+PHASE_W-1:0]    new_state,
  input  logic [(LANES+TAPS-1)*SAMPLE_W-1:0]       new_samples,

  output logic [LANES*Y_W-1:0]                     y,
  output logic [GAIN_W-1:0]                        last_gain
);

  localparam int TAPS_W = TAPS * COEF_W;
  localparam int POINTS = LANES + TAPS - 1;
  localparam int PROD_W = 12;
  localparam int SPLIT = (TAPS + 1) / 2;

  logic signed [COEF_W-1:0]   cur_tap [TAPS];
  logic [GAIN_W-1:0]          cur_gain;
  logic [PHASE_W-1:0]         cur_phase;
  logic signed [COEF_W-1:0]   new_tap [TAPS];
  logic [GAIN_W-1:0]          new_gain;
  logic [PHASE_W-1:0]         new_phase;

  logic [PHASE_W-1:0]         phase_now;
  logic [POINTS*SAMPLE_W-1:0] old_samples_next;
  logic [POINTS*SAMPLE_W-1:0] old_samples;

  logic signed [COEF_W-1:0]   lane_coef [LANES][TAPS];
  logic signed [SAMPLE_W-1:0] lane_sample [LANES][TAPS];
  logic signed [PROD_W-1:0]   product [LANES][TAPS];
  logic signed [Y_W-1:0]      part_low_next [LANES];
  logic signed [Y_W-1:0]      part_high_next [LANES];
  logic signed [Y_W-1:0]      part_low [LANES];
  logic signed [Y_W-1:0]      part_high [LANES];
  logic [GAIN_W-1:0]          gain_product;
  logic [GAIN_W-1:0]          gain_part;

  function automatic logic [SAMPLE_W-1:0] interpolate(input logic [SAMPLE_W-1:0] near,
                                                     input logic [SAMPLE_W-1:0] far,
                                                     input logic [PHASE_W-1:0] step);
    logic signed [7:0] near_ext;
    logic signed [7:0] far_ext;
    logic signed [7:0] total;
    near_ext = {{2{near[SAMPLE_W-1]}}, near};
    far_ext = {{2{far[SAMPLE_W-1]}}, far};
    case (step)
      2'd0: total = near_ext <<< 2;
      2'd1: total = (near_ext <<< 1) + near_ext + far_ext;
      2'd2: total = (near_ext <<< 1) + (far_ext <<< 1);
      default: total = near_ext + (far_ext <<< 1) + far_ext;
    endcase
    return SAMPLE_W'(total >>> 2);
  endfunction

  function automatic logic [Y_W-1:0] widen(input logic [PROD_W-1:0] value);
    return {{(Y_W-PROD_W){value[PROD_W-1]}}, value};
  endfunction

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      new_tap[k] = new_state[COEF_W*k +: COEF_W];
    end
    new_gain = new_state[TAPS_W +: GAIN_W];
    new_phase = new_state[TAPS_W+GAIN_W +: PHASE_W];
  end

  // samples at the current phase; the word after a boundary already takes
  // the new phase, one cycle before the payload state register is loaded
  always_comb begin
    phase_now = state_load ? new_phase : cur_phase;
    for (int q = 0; q < POINTS; q++) begin
      old_samples_next[SAMPLE_W*q +: SAMPLE_W] = interpolate(window[SAMPLE_W*q +: SAMPLE_W],
                                                             window[SAMPLE_W*(q+1) +: SAMPLE_W],
                                                             phase_now);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      old_samples <= '0;
    end else begin
      old_samples <= old_samples_next;
    end
  end

  // coefficient and sample mux per lane
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < TAPS; k++) begin
        if (select[TAPS*j+k]) begin
          lane_coef[j][k] = new_tap[k];
          lane_sample[j][k] = new_samples[SAMPLE_W*(j+TAPS-1-k) +: SAMPLE_W];
        end else begin
          lane_coef[j][k] = cur_tap[k];
          lane_sample[j][k] = old_samples[SAMPLE_W*(j+TAPS-1-k) +: SAMPLE_W];
        end
      end
    end
  end

  // products, and the payload state taken from the boundary word on
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      for (int j = 0; j < LANES; j++) begin
        for (int k = 0; k < TAPS; k++) begin
          product[j][k] <= '0;
        end
      end
      gain_product <= '0;
      for (int k = 0; k < TAPS; k++) begin
        cur_tap[k] <= (k == MAIN_TAP) ? MAIN_COEF : '0;
      end
      cur_gain <= GAIN_DEFAULT;
      cur_phase <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        for (int k = 0; k < TAPS; k++) begin
          product[j][k] <= lane_coef[j][k] * lane_sample[j][k];
        end
      end
      gain_product <= state_load ? new_gain : cur_gain;
      if (state_load) begin
        for (int k = 0; k < TAPS; k++) begin
          cur_tap[k] <= new_tap[k];
        end
        cur_gain <= new_gain;
        cur_phase <= new_phase;
      end
    end
  end

  // partial sums
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      part_low_next[j] = '0;
      part_high_next[j] = '0;
      for (int k = 0; k < SPLIT; k++) begin
        part_low_next[j] = part_low_next[j] + widen(product[j][k]);
      end
      for (int k = SPLIT; k < TAPS; k++) begin
        part_high_next[j] = part_high_next[j] + widen(product[j][k]);
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      for (int j = 0; j < LANES; j++) begin
        part_low[j] <= '0;
        part_high[j] <= '0;
      end
      gain_part <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        part_low[j] <= part_low_next[j];
        part_high[j] <= part_high_next[j];
      end
      gain_part <= gain_product;
    end
  end

  // sums
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      y <= '0;
      last_gain <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        y[Y_W*j +: Y_W] <= part_low[j] + part_high[j];
      end
      last_gain <= gain_part;
    end
  end

endmodule
