module top_ahb_bridge_core (
  input  logic        clk_core,
  input  logic        core_hold,

  input  logic        fabric_rst_state_n,
  output logic        core_rst_state_n,

  input  logic        req_toggle,
  input  logic [4:0]  req_held_word,
  input  logic        req_held_write,
  input  logic [31:0] req_held_wdata,
  output logic        ack_toggle,
  output logic [31:0] rsp_held,

  output logic        access_valid,
  output logic [4:0]  access_word,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic fabric_rst_seen;
  logic req_sync;
  logic take;
  logic access_taken;

  // plain synchronizer, so that it is valid as soon as the core reset ends
  bmrx_rst_sync u_fabric_rst_sync (
    .clk       (clk_core),
    .rst_n_raw (fabric_rst_state_n),
    .rst       (fabric_rst_seen)
  );

  // The core reset state is held until the fabric half is seen in reset, so that a short core
  // reset always reaches the fabric side. It is a flop because it feeds a synchronizer. core_hold
  // rises two edges before the register file's reset and falls with it, so an access that meets
  // the reset on its way is dropped from then on and ends with ERROR.
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      core_rst_state_n <= 1'b0;
    end else if (fabric_rst_seen) begin
      core_rst_state_n <= 1'b1;
    end
  end

  // This half resets only once the fabric half is seen in reset, which a core reset always
  // causes. Until then the core reset only stops new accesses, and the response already
  // acknowledged stays held while the fabric side may still take it.
  bmrx_sync u_req_sync (
    .clk (clk_core),
    .rst (fabric_rst_seen),
    .d   (req_toggle),
    .q   (req_sync)
  );

  // The held request is copied once the synchronized toggle shows it, and performed in the next
  // cycle, so that only flop to flop paths cross. A core reset in that cycle drops the access
  // unacknowledged, and the fabric side ends it with ERROR.
  assign take = (req_sync != ack_toggle) & ~access_taken & core_rst_state_n & ~core_hold;

  always_ff @(posedge clk_core) begin
    if (fabric_rst_seen) begin
      access_taken <= 1'b0;
      access_word <= 5'd0;
      access_write <= 1'b0;
      access_wdata <= 32'd0;
    end else begin
      access_taken <= take;
      if (take) begin
        access_word <= req_held_word;
        access_write <= req_held_write;
        access_wdata <= req_held_wdata;
      end
    end
  end

  assign access_valid = access_taken & ~core_hold;

  always_ff @(posedge clk_core) begin
    if (fabric_rst_seen) begin
      ack_toggle <= 1'b0;
    end else if (access_valid) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fabric_rst_seen) begin
      rsp_held <= 32'd0;
    end else if (access_valid && !access_write) begin
      rsp_held <= access_rdata;
    end
  end

  // checks wait until the domain has been held in reset for 16 cycles, because a start from random state (gate-level
  // runs) shows short reset pulses from the synchronizer stages before the real reset arrives
  logic [15:0] checks_armed_history = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    checks_armed_history <= {checks_armed_history[14:0], fabric_rst_seen};
    if (&checks_armed_history) begin
      checks_armed <= 1'b1;
    end
  end

  ack_follows_request: assert property (
    @(posedge clk_core) disable iff (!checks_armed || fabric_rst_seen)
    (ack_toggle != $past(ack_toggle)) |-> (ack_toggle == req_sync) && $past(access_taken)
  );

endmodule
