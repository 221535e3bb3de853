module top_slice_stage
  import bmrx_pkg::*;
#(
  parameter int PORT = 0,
  parameter int EAST_PORTS = PORTS - 1 - PORT,
  parameter int EAST_W = (EAST_PORTS > 0) ? EAST_PORTS : 1
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          cfg_send_in,
  input  logic [CFG_W-1:0]              cfg_data_in,
  output logic                          cfg_send_out,
  output logic [CFG_W-1:0]              cfg_data_out,

  output logic                          cfg_valid,
  input  logic                          cfg_ready,
  output logic [CFG_W-1:0]              cfg_data,

  input  logic                          host_cmd_in,
  input  logic [2:0]                    host_port_in,
  input  logic [ONU_W-1:0]              host_onu_in,
  input  logic                          host_inval_in,
  input  logic                          host_read_in,
  output logic                          host_cmd_out,
  output logic [2:0]                    host_port_out,
  output logic [ONU_W-1:0]              host_onu_out,
  output logic                          host_inval_out,
  output logic                          host_read_out,

  output logic                          host_inval,
  output logic                          host_read,
  output logic [ONU_W-1:0]              host_onu,

  input  logic                          read_beat_in,
  input  logic                          read_first_in,
  input  logic                          read_valid_in,
  input  logic [31:0]                   read_data_in,
  input  logic                          local_beat,
  input  logic                          local_first,
  input  logic                          local_valid,
  input  logic [31:0]                   local_data,
  output logic                          read_beat_out,
  output logic                          read_first_out,
  output logic                          read_valid_out,
  output logic [31:0]                   read_data_out,

  input  logic [4*EAST_W-1:0]           count_in,
  input  logic [3:0]                    count_local,
  output logic [4*(EAST_PORTS+1)-1:0]   count_out,

  input  logic [EAST_W-1:0]             active_in,
  input  logic                          rx_active,
  output logic [EAST_PORTS:0]           active_out
);

  localparam logic [CFG_W-1:0] CFG_DEFAULT = {
    MAX_ACQ_DEFAULT, SIG_THR_DEFAULT, LOCK_CNT_DEFAULT, DELIM_THR_DEFAULT, DELIM_DEFAULT
  };

  logic                        send_q;
  logic [CFG_W-1:0]            data_q;
  logic                        pending_q;
  logic                        again_q;
  logic [CFG_W-1:0]            hold_q;
  logic                        active_rise;
  logic                        refresh;
  logic                        take;
  logic                        cmd_q;
  logic [2:0]                  port_q;
  logic [ONU_W-1:0]            onu_q;
  logic                        inval_q;
  logic                        read_q;
  logic                        beat_q;
  logic                        first_q;
  logic                        valid_q;
  logic [31:0]                 data_beat_q;
  logic [4*(EAST_PORTS+1)-1:0] count_q;
  logic [EAST_PORTS:0]         active_q;
  logic                        hold_clk;
  logic                        beat_clk;

  // configuration toward the east. the register file changes cfg_data only with a cfg_send pulse, which comes with
  // the new value, and every slice is reset with the register file (reset pipes of one depth from one pin), so the
  // word loads only with its pulse, behind a clock gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      send_q <= 1'b0;
    end else begin
      send_q <= cfg_send_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_q <= CFG_DEFAULT;
    end else if (cfg_send_in) begin
      data_q <= cfg_data_in;
    end
  end

  assign cfg_send_out = send_q;
  assign cfg_data_out = data_q;

  // offered word, held until taken. a send that arrives meanwhile is offered after the
  // transfer, and a rise of rx_active offers it again because the receive reset lost it.
  assign active_rise = rx_active & ~active_q[0];
  assign refresh = send_q | active_rise;
  assign take = pending_q & cfg_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
      again_q <= 1'b0;
    end else if (!pending_q || take) begin
      if (refresh || again_q) begin
        pending_q <= 1'b1;
        again_q <= 1'b0;
      end else begin
        pending_q <= 1'b0;
      end
    end else if (refresh) begin
      again_q <= 1'b1;
    end
  end

  // the offered word loads under the same conditions, which read the partition's cfg_ready and rx_active, which have
  // no timing in synthesis, so synthesis infers no gate on them. its clock is gated by send_q, again_q or a low
  // active_q[0], which hold whenever it loads and come from registers here; the gate passes the reset's edges too, and
  // shift clocks it through its test enable.
  bmrx_clk_gate u_hold_gate (
    .clk         (clk),
    .enable      (rst | send_q | again_q | ~active_q[0]),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      hold_q <= CFG_DEFAULT;
    end else begin
      if ((!pending_q || take) && (refresh || again_q)) begin
        hold_q <= data_q;
      end
    end
  end

  assign cfg_valid = pending_q;
  assign cfg_data = hold_q;

  // host commands toward the east. a command's fields are used only with cmd_q, here and in the slices to the east,
  // so they load only with a command, behind a clock gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_q <= 1'b0;
    end else begin
      cmd_q <= host_cmd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_q <= 3'd0;
      onu_q <= '0;
      inval_q <= 1'b0;
      read_q <= 1'b0;
    end else if (host_cmd_in) begin
      port_q <= host_port_in;
      onu_q <= host_onu_in;
      inval_q <= host_inval_in;
      read_q <= host_read_in;
    end
  end

  assign host_cmd_out = cmd_q;
  assign host_port_out = port_q;
  assign host_onu_out = onu_q;
  assign host_inval_out = inval_q;
  assign host_read_out = read_q;

  assign host_inval = cmd_q & (port_q == 3'(PORT)) & inval_q;
  assign host_read = cmd_q & (port_q == 3'(PORT)) & read_q;
  assign host_onu = onu_q;

  // host read beats, counter pulses and receive status toward the west. a beat's first, valid and data bits are used
  // only with its beat bit, here, in the slices to the west and in the read gather, so they load only with a beat,
  // behind a clock gate of their own: synthesis infers none there, since the local beat comes from the context memory
  // wrapper, which it builds once as a module of its own. the gate passes the reset's edges too, and shift clocks it
  // through its test enable.
  bmrx_clk_gate u_beat_gate (
    .clk         (clk),
    .enable      (rst | local_beat | ((EAST_PORTS > 0) ? read_beat_in : 1'b0)),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  if (EAST_PORTS > 0) begin : g_chain
    always_ff @(posedge clk) begin
      if (rst) begin
        beat_q <= 1'b0;
        count_q <= '0;
        active_q <= '0;
      end else begin
        beat_q <= local_beat | read_beat_in;
        count_q <= {count_in, count_local};
        active_q <= {active_in, rx_active};
      end
    end

    always_ff @(posedge beat_clk) begin
      if (rst) begin
        first_q <= 1'b0;
        valid_q <= 1'b0;
        data_beat_q <= '0;
      end else begin
        first_q <= local_beat ? local_first : read_first_in;
        valid_q <= local_beat ? local_valid : read_valid_in;
        data_beat_q <= local_beat ? local_data : read_data_in;
      end
    end

    // checks wait until the domain has been held in reset for 16 cycles, because a start from random state (gate-level
    // runs) shows short reset pulses from the synchronizer stages before the real reset arrives
    logic [15:0] checks_armed_history = '0;
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
      checks_armed_history <= {checks_armed_history[14:0], rst};
      if (&checks_armed_history) begin
        checks_armed <= 1'b1;
      end
    end

    a_read_alone : assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0)
      !(local_beat && read_beat_in));
  end else begin : g_east_end
    always_ff @(posedge clk) begin
      if (rst) begin
        beat_q <= 1'b0;
        count_q <= '0;
        active_q <= '0;
      end else begin
        beat_q <= local_beat;
        count_q <= count_local;
        active_q <= rx_active;
      end
    end

    always_ff @(posedge beat_clk) begin
      if (rst) begin
        first_q <= 1'b0;
        valid_q <= 1'b0;
        data_beat_q <= '0;
      end else begin
        first_q <= local_first;
        valid_q <= local_valid;
        data_beat_q <= local_data;
      end
    end

    // east end
    logic unused_east;
    assign unused_east = ^{read_beat_in, read_first_in, read_valid_in, read_data_in, count_in, active_in};
  end

  assign read_beat_out = beat_q;
  assign read_first_out = first_q;
  assign read_valid_out = valid_q;
  assign read_data_out = data_beat_q;
  assign count_out = count_q;
  assign active_out = active_q;

endmodule
