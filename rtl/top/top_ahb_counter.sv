module top_ahb_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        increment,
  output logic [15:0] count
);

  // the clear joins the reset, off the carry path, so an increment in its cycle is lost
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= 16'd0;
    end else if (increment && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
