module top_rst_pipe #(
  parameter int DEPTH = 3
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst
);

  logic [DEPTH-1:0] stage;

  // plain shift like the synchronizer it extends
  always_ff @(posedge clk) begin
    stage <= {stage[DEPTH-2:0], rst_in};
  end

  assign rst = stage[DEPTH-1];

endmodule
