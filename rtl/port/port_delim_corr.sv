module port_delim_corr
  import bmrx_pkg::*;
(
  input  logic                      rx_clk,
  input  logic                      rx_rst,
  input  logic [LANES*SAMPLE_W-1:0] word_in,
  input  logic [LANES*SAMPLE_W-1:0] word_prev,
  input  logic [31:0]               delim,
  input  logic [2:0]                delim_thr,

  output logic [LANES-1:0]          hit,
  output logic                      hit_any
);

  localparam int COUNT_W = 6;

  logic [2*LANES-1:0] hard;
  logic [COUNT_W-1:0] mismatch_next [LANES];
  logic [COUNT_W-1:0] mismatch [LANES];
  logic [LANES-1:0]   hit_next;

  function automatic logic [COUNT_W-1:0] count_ones(input logic [31:0] bits);
    logic [1:0] sum2 [16];
    logic [2:0] sum4 [8];
    logic [3:0] sum8 [4];
    logic [4:0] sum16 [2];
    for (int i = 0; i < 16; i++) begin
      sum2[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum16[i] = {1'b0, sum8[2*i]} + {1'b0, sum8[2*i+1]};
    end
    return {1'b0, sum16[0]} + {1'b0, sum16[1]};
  endfunction

  // bit k is the hard decision of sample 32(w-1)+k
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      hard[j] = ~word_prev[SAMPLE_W*j+SAMPLE_W-1];
      hard[LANES+j] = ~word_in[SAMPLE_W*j+SAMPLE_W-1];
    end
  end

  always_comb begin
    for (int o = 0; o < LANES; o++) begin
      mismatch_next[o] = count_ones(hard[o +: 32] ^ delim);
    end
  end

  always_comb begin
    for (int o = 0; o < LANES; o++) begin
      hit_next[o] = mismatch[o] <= {3'b000, delim_thr};
    end
  end

  // the any-hit bit is registered beside the vector because it starts the
  // longest path of the burst control
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      for (int o = 0; o < LANES; o++) begin
        mismatch[o] <= '1;
      end
      hit <= '0;
      hit_any <= 1'b0;
    end else begin
      for (int o = 0; o < LANES; o++) begin
        mismatch[o] <= mismatch_next[o];
      end
      hit <= hit_next;
      hit_any <= hit_next != '0;
    end
  end

endmodule
