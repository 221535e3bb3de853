module port_elastic_buf (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        rx_xing_rst,
  input  logic        wr_valid,
  input  logic [38:0] wr_word,
  input  logic        clk_core,
  input  logic        core_xing_rst,
  output logic        pay_valid,
  output logic [31:0] pay_data,
  output logic [6:0]  pay_tag
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 4;
  localparam int WORD_W = 39;

  logic [WORD_W-1:0] word_held [DEPTH];
  logic [PTR_W-1:0]  wr_ptr;
  logic [PTR_W-1:0]  wr_ptr_next;
  logic [PTR_W-1:0]  wr_gray;
  logic [PTR_W-1:0]  rd_gray_seen;
  logic [PTR_W-1:0]  rd_ptr_seen;
  logic              full;
  logic              write;
  logic [PTR_W-1:0]  rd_ptr;
  logic [PTR_W-1:0]  rd_ptr_next;
  logic [PTR_W-1:0]  rd_gray;
  logic [PTR_W-1:0]  wr_gray_seen;
  logic              empty;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] to_binary(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] value;
    for (int i = 0; i < PTR_W; i++) begin
      value[i] = ^(gray >> i);
    end
    return value;
  endfunction

  // write side
  bmrx_sync #(
    .W (PTR_W)
  ) u_rd_sync (
    .clk (rx_clk),
    .rst (rx_xing_rst),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  assign rd_ptr_seen = to_binary(rd_gray_seen);
  assign full = (wr_ptr ^ rd_ptr_seen) == PTR_W'(DEPTH);

  // a word that finds the buffer full is dropped rather than written over an unread one
  assign write = wr_valid & ~rx_rst & ~full;
  assign wr_ptr_next = wr_ptr + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (rx_xing_rst) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
    end
  end

  always_ff @(posedge rx_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rx_xing_rst) begin
        word_held[i] <= '0;
      end else if (write && wr_ptr[2:0] == i[2:0]) begin
        word_held[i] <= wr_word;
      end
    end
  end

  // read side
  bmrx_sync #(
    .W (PTR_W)
  ) u_wr_sync (
    .clk (clk_core),
    .rst (core_xing_rst),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  assign empty = rd_gray == wr_gray_seen;
  assign rd_ptr_next = rd_ptr + 1'b1;

  always_ff @(posedge clk_core) begin
    if (core_xing_rst) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      pay_valid <= 1'b0;
      pay_data <= '0;
      pay_tag <= '0;
    end else begin
      pay_valid <= ~empty;
      if (!empty) begin
        rd_ptr <= rd_ptr_next;
        rd_gray <= to_gray(rd_ptr_next);
        {pay_tag, pay_data} <= word_held[rd_ptr[2:0]];
      end
    end
  end

  // checks wait until the domain has been held in reset for 16 cycles, because a start from random state (gate-level
  // runs) shows short reset pulses from the synchronizer stages before the real reset arrives
  logic [15:0] core_armed_history = '0;
  logic core_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    core_armed_history <= {core_armed_history[14:0], core_xing_rst};
    if (&core_armed_history) begin
      core_armed <= 1'b1;
    end
  end

  logic [15:0] rx_armed_history = '0;
  logic rx_armed = 1'b0;

  always_ff @(posedge rx_clk) begin
    rx_armed_history <= {rx_armed_history[14:0], rx_rst};
    if (&rx_armed_history) begin
      rx_armed <= 1'b1;
    end
  end

  assert property (@(posedge rx_clk) disable iff (!rx_armed) !rx_rst && wr_valid |-> !full);
  assert property (@(posedge rx_clk) disable iff (!rx_armed) !$past(rx_rst) |-> $onehot0(wr_gray ^ $past(wr_gray)));
  assert property (@(posedge clk_core) disable iff (!core_armed) !$past(core_xing_rst) |-> $onehot0(rd_gray ^ $past(rd_gray)));
  assert property (@(posedge clk_core) disable iff (!core_armed) !core_xing_rst
    |-> (to_binary(wr_gray_seen) - rd_ptr) <= PTR_W'(DEPTH));

endmodule
