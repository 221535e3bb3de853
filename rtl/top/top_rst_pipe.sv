module top_rst_pipe #(
  parameter int DEPTH = 3
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst,
  output logic hold
);

  logic [DEPTH-1:0] stage;

  // plain shift like the synchronizer it extends
  always_ff @(posedge clk) begin
    stage <= {stage[DEPTH-2:0], rst_in};
  end

  assign rst = stage[DEPTH-1];

  // high from the first stage on, so that the ready registers fall while the reset is still on its way and rise with
  // the unit's own release
  assign hold = |stage;

endmodule
