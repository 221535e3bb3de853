module top_ahb_reg_file
  import bmrx_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 core_rst,

  input  logic                 access_valid,
  input  logic [4:0]           access_word,
  input  logic                 access_write,
  input  logic [31:0]          access_wdata,
  output logic [31:0]          access_rdata,

  output logic                 cfg_send,
  output logic [CFG_W-1:0]     cfg_data,

  output logic                 host_cmd,
  output logic [2:0]           host_port,
  output logic [ONU_W-1:0]     host_onu,
  output logic                 host_inval,
  output logic                 host_read,
  input  logic                 host_read_done,
  input  logic [CTX_W-1:0]     host_read_ctx,
  input  logic                 host_read_valid,

  input  logic [PORTS-1:0]     rx_active,
  input  logic                 ptm_ready,
  input  logic [TIME_W-1:0]    pon_time,

  input  logic [PORTS-1:0]     count_burst,
  input  logic [PORTS-1:0]     count_state,
  input  logic [PORTS-1:0]     count_nodelim,
  input  logic [PORTS-1:0]     count_discard
);

  // word addresses (byte address / 4)
  localparam logic [4:0] WORD_ID = 5'h00;
  localparam logic [4:0] WORD_STATUS = 5'h01;
  localparam logic [4:0] WORD_PON_TIME = 5'h02;
  localparam logic [4:0] WORD_DELIM = 5'h04;
  localparam logic [4:0] WORD_ACQ = 5'h05;
  localparam logic [4:0] WORD_CTX_CMD = 5'h08;
  localparam logic [4:0] WORD_CTX_STATUS = 5'h09;
  localparam logic [4:0] WORD_CTX_DATA0 = 5'h0C;
  localparam logic [4:0] WORD_CTX_DATA1 = 5'h0D;
  localparam logic [4:0] WORD_CTX_DATA2 = 5'h0E;
  localparam logic [4:0] WORD_CTX_DATA3 = 5'h0F;

  localparam logic [31:0] ID_VALUE = 32'h424D_5258;

  logic [31:0]        delim;
  logic [2:0]         delim_thr;
  logic [3:0]         lock_cnt;
  logic [4:0]         sig_thr;
  logic [7:0]         max_acq;
  logic               write_delim;
  logic               write_acq;
  logic               write_cmd;
  logic               command;
  logic               ctx_pending;
  logic               ctx_valid;
  logic               read_busy;
  logic               read_new;
  logic [CTX_W-1:0]   ctx_data;
  logic [15:0]        bursts [PORTS];
  logic [15:0]        state_bursts [PORTS];
  logic [15:0]        nodelim_bursts [PORTS];
  logic [15:0]        discards [PORTS];
  logic [31:0]        count_word;
  logic [2:0]         count_port;
  logic               write_count;
  logic [PORTS-1:0]   clear_bursts;
  logic [PORTS-1:0]   clear_state_bursts;
  logic [PORTS-1:0]   clear_nodelim_bursts;
  logic [PORTS-1:0]   clear_discards;

  assign write_delim = access_valid & access_write & (access_word == WORD_DELIM);
  assign write_acq = access_valid & access_write & (access_word == WORD_ACQ);
  assign write_cmd = access_valid & access_write & (access_word == WORD_CTX_CMD);
  assign write_count = access_valid & access_write & access_word[4];

  // configuration
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      delim <= DELIM_DEFAULT;
    end else if (write_delim) begin
      delim <= access_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      delim_thr <= DELIM_THR_DEFAULT;
      lock_cnt <= LOCK_CNT_DEFAULT;
      sig_thr <= SIG_THR_DEFAULT;
      max_acq <= MAX_ACQ_DEFAULT;
    end else if (write_acq) begin
      delim_thr <= access_wdata[2:0];
      lock_cnt <= access_wdata[7:4];
      sig_thr <= access_wdata[12:8];
      max_acq <= access_wdata[23:16];
    end
  end

  // the pulse comes with the new value already on cfg_data
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      cfg_send <= 1'b0;
    end else begin
      cfg_send <= write_delim | write_acq;
    end
  end

  assign cfg_data = {max_acq, sig_thr, lock_cnt, delim_thr, delim};

  // context commands; a write with neither bit set does nothing
  // a read while one is pending is dropped, because two reads would return their beats on one path
  assign read_busy = ctx_pending & ~host_read_done;
  assign read_new = access_wdata[17] & ~read_busy;
  assign command = write_cmd & (access_wdata[16] | read_new);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      host_cmd <= 1'b0;
    end else begin
      host_cmd <= command;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      host_onu <= '0;
      host_port <= 3'd0;
      host_inval <= 1'b0;
      host_read <= 1'b0;
    end else if (command) begin
      host_onu <= access_wdata[6:0];
      host_port <= access_wdata[10:8];
      host_inval <= access_wdata[16];
      host_read <= read_new;
    end
  end

  // a read command in the cycle of a completion leaves the new read pending
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ctx_pending <= 1'b0;
    end else if (command && read_new) begin
      ctx_pending <= 1'b1;
    end else if (host_read_done) begin
      ctx_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ctx_valid <= 1'b0;
      ctx_data <= '0;
    end else if (host_read_done) begin
      ctx_valid <= host_read_valid;
      ctx_data <= host_read_ctx;
    end
  end

  // counters, write one to clear: bit 0 the low counter of the word, bit 16 the high one
  for (genvar p = 0; p < PORTS; p++) begin : g_count
    assign clear_bursts[p] = write_count & ~access_word[3] & (access_word[2:0] == 3'(p)) & access_wdata[0];
    assign clear_state_bursts[p] = write_count & ~access_word[3] & (access_word[2:0] == 3'(p)) & access_wdata[16];
    assign clear_nodelim_bursts[p] = write_count & access_word[3] & (access_word[2:0] == 3'(p)) & access_wdata[0];
    assign clear_discards[p] = write_count & access_word[3] & (access_word[2:0] == 3'(p)) & access_wdata[16];

    top_ahb_counter u_bursts (
      .clk       (clk_core),
      .rst       (core_rst),
      .clear     (clear_bursts[p]),
      .increment (count_burst[p]),
      .count     (bursts[p])
    );

    top_ahb_counter u_state_bursts (
      .clk       (clk_core),
      .rst       (core_rst),
      .clear     (clear_state_bursts[p]),
      .increment (count_state[p]),
      .count     (state_bursts[p])
    );

    top_ahb_counter u_nodelim_bursts (
      .clk       (clk_core),
      .rst       (core_rst),
      .clear     (clear_nodelim_bursts[p]),
      .increment (count_nodelim[p]),
      .count     (nodelim_bursts[p])
    );

    top_ahb_counter u_discards (
      .clk       (clk_core),
      .rst       (core_rst),
      .clear     (clear_discards[p]),
      .increment (count_discard[p]),
      .count     (discards[p])
    );
  end

  // read data; COUNT_A at words 0x10 to 0x17, COUNT_B at 0x18 to 0x1f
  assign count_port = access_word[2:0];

  always_comb begin
    if (access_word[3]) begin
      count_word = {discards[count_port], nodelim_bursts[count_port]};
    end else begin
      count_word = {state_bursts[count_port], bursts[count_port]};
    end
  end

  always_comb begin
    access_rdata = 32'd0;
    if (access_word[4]) begin
      access_rdata = count_word;
    end else begin
      case (access_word)
        WORD_ID: access_rdata = ID_VALUE;
        WORD_STATUS: access_rdata = {23'd0, ptm_ready, rx_active};
        WORD_PON_TIME: access_rdata = pon_time;
        WORD_DELIM: access_rdata = delim;
        WORD_ACQ: access_rdata = {8'd0, max_acq, 3'd0, sig_thr, lock_cnt, 1'b0, delim_thr};
        WORD_CTX_STATUS: access_rdata = {30'd0, ctx_valid, ctx_pending};
        WORD_CTX_DATA0: access_rdata = ctx_data[31:0];
        WORD_CTX_DATA1: access_rdata = ctx_data[63:32];
        WORD_CTX_DATA2: access_rdata = ctx_data[95:64];
        WORD_CTX_DATA3: access_rdata = ctx_data[127:96];
        default: access_rdata = 32'd0;
      endcase
    end
  end

endmodule
