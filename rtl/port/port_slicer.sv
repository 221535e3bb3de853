module port_slicer
  import bmrx_pkg::*;
(
  input  logic                    rx_clk,
  input  logic                    rx_rst,
  input  logic                    in_valid,

  input  logic [TAG_W-1:0]        tag,
  input  logic                    burst_end,

  input  logic [LANES*Y_W-1:0]    y,
  input  logic [GAIN_W-1:0]       last_gain,

  output logic                    word_valid,
  output logic [TAG_W+LANES-1:0]  word,
  output logic                    word_end,
  output logic                    last_small
);

  // in_valid is at the input register, tag at the hit vector register
  localparam int VALID_STAGES = 7;
  localparam int TAG_STAGES = 4;

  logic [VALID_STAGES-2:0] valid_delay;
  logic [TAG_W-1:0]        tag_delay [TAG_STAGES];
  logic [TAG_STAGES-1:0]   end_delay;
  logic [LANES-1:0]        bits;
  logic [Y_W-1:0]          last_y;
  logic [Y_W-1:0]          last_level;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      bits[j] = ~y[Y_W*j+Y_W-1];
    end
    last_y = y[Y_W*(LANES-1) +: Y_W];
    last_level = last_y[Y_W-1] ? -last_y : last_y;
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      valid_delay <= '0;
      for (int s = 0; s < TAG_STAGES; s++) begin
        tag_delay[s] <= '0;
      end
      end_delay <= '0;
      word_valid <= 1'b0;
      word <= '0;
      word_end <= 1'b0;
      last_small <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[VALID_STAGES-3:0], in_valid};
      tag_delay[0] <= tag;
      for (int s = 1; s < TAG_STAGES; s++) begin
        tag_delay[s] <= tag_delay[s-1];
      end
      end_delay <= {end_delay[TAG_STAGES-2:0], burst_end};
      word_valid <= valid_delay[VALID_STAGES-2];
      word <= {tag_delay[TAG_STAGES-1], bits};
      word_end <= end_delay[TAG_STAGES-1];
      last_small <= last_level < Y_W'({last_gain, 3'b000});
    end
  end

endmodule
