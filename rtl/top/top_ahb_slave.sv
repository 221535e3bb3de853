module top_ahb_slave (
  input  logic        clk_fabric,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        core_rst_state_n,
  output logic        fabric_rst_state_n,

  output logic        req_toggle,
  output logic [4:0]  req_held_word,
  output logic        req_held_write,
  output logic [31:0] req_held_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] rsp_held
);

  // words 0x000 to 0x07c that hold a register
  localparam logic [31:0] MAPPED_WORDS = 32'hFFFF_F337;

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT_ACK,
    ERROR_FIRST
  } state_t;

  state_t      state;
  logic        core_rst_seen;
  logic        ack_sync;
  logic        bridge_rst;
  logic        bridge_down;
  logic        transfer;
  logic        mapped;
  logic        accept;
  logic        launch;
  logic        done;
  logic [4:0]  access_word;
  logic        access_write;
  logic        unused_trans;

  // core reset state, plain synchronizer so that it is valid in the first cycle after hresetn
  bmrx_rst_sync u_core_rst_sync (
    .clk       (clk_fabric),
    .rst_n_raw (core_rst_state_n),
    .rst       (core_rst_seen)
  );

  // The bridge half resets from this flop rather than from hresetn, so the core half, which
  // synchronizes it, sees the reset one cycle before the request toggle and held bus change.
  always_ff @(posedge clk_fabric) begin
    fabric_rst_state_n <= hresetn & ~core_rst_seen;
  end

  assign bridge_rst = ~fabric_rst_state_n;
  assign bridge_down = core_rst_seen | bridge_rst;

  bmrx_sync u_ack_sync (
    .clk (clk_fabric),
    .rst (bridge_rst),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // address phase; SEQ and NONSEQ are treated alike
  assign unused_trans = htrans[0];

  assign transfer = hsel & hready & htrans[1];
  assign mapped = (haddr[11:7] == 5'd0) & (haddr[1:0] == 2'd0) & MAPPED_WORDS[haddr[6:2]];
  assign accept = mapped & (hsize == 3'd2) & ~core_rst_seen;

  assign launch = (state == LAUNCH) & hresetn & ~bridge_down;
  assign done = (state == WAIT_ACK) & ~bridge_down & (ack_sync == req_toggle);

  always_ff @(posedge clk_fabric) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (transfer && accept) begin
            state <= LAUNCH;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else if (transfer) begin
            state <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        LAUNCH: begin
          if (bridge_down) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else begin
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (bridge_down) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (done) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!hresetn) begin
      access_word <= 5'd0;
      access_write <= 1'b0;
    end else if (state == IDLE && transfer && accept) begin
      access_word <= haddr[6:2];
      access_write <= hwrite;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (done && !access_write) begin
      hrdata <= rsp_held;
    end
  end

  // request; the held bus is loaded only at a launch, when no request is in flight
  always_ff @(posedge clk_fabric) begin
    if (bridge_rst) begin
      req_toggle <= 1'b0;
      req_held_word <= 5'd0;
      req_held_write <= 1'b0;
      req_held_wdata <= 32'd0;
    end else if (launch) begin
      req_toggle <= ~req_toggle;
      req_held_word <= access_word;
      req_held_write <= access_write;
      req_held_wdata <= hwdata;
    end
  end

  // checks wait for the first reset, since a start from random state (gate-level runs) holds garbage until then
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_fabric) begin
    if (!hresetn) begin
      checks_armed <= 1'b1;
    end
  end

  wait_only_for_access: assert property (
    @(posedge clk_fabric) disable iff (!checks_armed || !hresetn)
    (!hreadyout && !hresp) |-> (state == LAUNCH || state == WAIT_ACK)
  );

  one_request_in_flight: assert property (
    @(posedge clk_fabric) disable iff (!checks_armed || !hresetn)
    launch |-> (ack_sync == req_toggle)
  );

  error_two_cycles: assert property (
    @(posedge clk_fabric) disable iff (!checks_armed || !hresetn)
    (hresp && !hreadyout) |=> (hresp && hreadyout)
  );

endmodule
