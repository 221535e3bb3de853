module top_pipe #(
  parameter int W = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [DEPTH-1:0] rst,
  input  logic [W-1:0]     d,
  output logic [W-1:0]     q
);

  logic [DEPTH-1:0][W-1:0] stage;

  // each stage takes the reset of the slice it is placed near
  for (genvar i = 0; i < DEPTH; i++) begin : g_stage
    logic [W-1:0] stage_d;

    if (i == 0) begin : g_first
      assign stage_d = d;
    end else begin : g_next
      assign stage_d = stage[i-1];
    end

    always_ff @(posedge clk) begin
      if (rst[i]) begin
        stage[i] <= '0;
      end else begin
        stage[i] <= stage_d;
      end
    end
  end

  assign q = stage[DEPTH-1];

endmodule
