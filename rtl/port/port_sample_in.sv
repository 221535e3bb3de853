module port_sample_in
  import bmrx_pkg::*;
(
  input  logic                             rx_clk,
  input  logic                             rx_rst,
  input  logic [LANES*SAMPLE_W-1:0]        rx_data,

  output logic                             word_valid,
  output logic [LANES*SAMPLE_W-1:0]        word_in,
  output logic [LANES*SAMPLE_W-1:0]        word_prev,
  output logic [(LANES+TAPS)*SAMPLE_W-1:0] window,
  output logic [4*TAPS*SAMPLE_W-1:0]       engine_points
);

  localparam int WORD_W = LANES * SAMPLE_W;
  localparam int TAIL_W = (TAPS - 2) * SAMPLE_W;
  localparam int AHEAD_W = 2 * SAMPLE_W;
  localparam int POINTS_W = TAPS * SAMPLE_W;

  logic [WORD_W-1:0]           word_mid;
  logic [TAIL_W-1:0]           word_tail;
  logic [(TAPS+1)*SAMPLE_W-1:0] engine_span;
  logic [3*POINTS_W-1:0]       phase_points_next;
  logic [3*POINTS_W-1:0]       phase_points;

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

  // input register and delay line; samples before word 0 read as 0
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      word_valid <= 1'b0;
      word_in <= '0;
      word_prev <= '0;
      word_mid <= '0;
      word_tail <= '0;
    end else begin
      word_valid <= 1'b1;
      word_in <= rx_data;
      word_prev <= word_in;
      word_mid <= word_prev;
      word_tail <= word_mid[WORD_W-1 -: TAIL_W];
    end
  end

  // word_mid is the word at the engines and the arbiter; the window adds
  // the tail of the word before it and the first two samples of the next
  assign window = {word_prev[AHEAD_W-1:0], word_mid, word_tail};

  // engine samples of the next word at phases 1 to 3, a cycle ahead
  assign engine_span = {word_prev[3*SAMPLE_W-1:0], word_mid[WORD_W-1 -: TAIL_W]};

  always_comb begin
    for (int p = 1; p < 4; p++) begin
      for (int r = 0; r < TAPS; r++) begin
        phase_points_next[POINTS_W*(p-1) + SAMPLE_W*r +: SAMPLE_W] = interpolate(engine_span[SAMPLE_W*r +: SAMPLE_W],
                                                                                 engine_span[SAMPLE_W*(r+1) +: SAMPLE_W],
                                                                                 PHASE_W'(p));
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      phase_points <= '0;
    end else begin
      phase_points <= phase_points_next;
    end
  end

  assign engine_points = {phase_points, window[POINTS_W-1:0]};

endmodule
