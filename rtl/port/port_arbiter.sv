module port_arbiter
  import bmrx_pkg::*;
(
  input  logic                                     rx_clk,
  input  logic                                     rx_rst,
  input  logic                                     search,
  input  logic [LANES-1:0]                         hit,
  input  logic                                     hit_any,
  input  logic [(LANES+TAPS)*SAMPLE_W-1:0]         window,

  input  logic [TAPS*COEF_W+GAIN_W+PHASE_W-1:0]    state_a,
  input  logic                                     locked_a,
  input  logic [7:0]                               acq_count_a,
  input  logic [TAPS*COEF_W+GAIN_W+PHASE_W-1:0]    state_b,
  input  logic [7:0]                               acq_count_b,

  output logic                                     boundary,
  output logic [4:0]                               offset,
  output logic [TAPS*COEF_W+GAIN_W+PHASE_W-1:0]    chosen_state,
  output logic [7:0]                               chosen_acq_count,

  output logic [LANES*TAPS-1:0]                    select,
  output logic                                     state_load,
  output logic [TAPS*COEF_W+GAIN_W+PHASE_W-1:0]    new_state,
  output logic [(LANES+TAPS-1)*SAMPLE_W-1:0]       new_samples
);

  localparam int TAPS_W = TAPS * COEF_W;
  localparam int POINTS = LANES + TAPS - 1;

  logic [LANES-1:0]         reach [6];
  logic [PHASE_W-1:0]       chosen_phase;
  logic [POINTS*SAMPLE_W-1:0] samples_next;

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

  // lowest offset that hits
  always_comb begin
    boundary = search & hit_any;
    offset = '0;
    for (int o = LANES - 1; o >= 0; o--) begin
      if (hit[o]) begin
        offset = 5'(o);
      end
    end
  end

  // per-lane select: prefix OR of the hit vector in five doubling steps
  always_comb begin
    reach[0] = hit;
    for (int level = 0; level < 5; level++) begin
      reach[level+1] = reach[level] | (reach[level] << (1 << level));
    end
  end

  // engine A wins whenever its lock flag is set
  always_comb begin
    chosen_state = locked_a ? state_a : state_b;
    chosen_acq_count = locked_a ? acq_count_a : acq_count_b;
    chosen_phase = chosen_state[TAPS_W+GAIN_W +: PHASE_W];
    for (int q = 0; q < POINTS; q++) begin
      samples_next[SAMPLE_W*q +: SAMPLE_W] = interpolate(window[SAMPLE_W*q +: SAMPLE_W],
                                                         window[SAMPLE_W*(q+1) +: SAMPLE_W],
                                                         chosen_phase);
    end
  end

  // one select register per lane and tap keeps the fanout of each to the
  // twelve mux bits in front of one multiplier
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      select <= '0;
      state_load <= 1'b0;
      new_state <= '0;
      new_samples <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        select[TAPS*j +: TAPS] <= {TAPS{search & reach[5][j]}};
      end
      state_load <= boundary;
      new_state <= chosen_state;
      new_samples <= samples_next;
    end
  end

endmodule
