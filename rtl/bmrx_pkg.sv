package bmrx_pkg;

  // sizing
  parameter int TAPS = 4;
  parameter int LANES = 32;
  parameter int SAMPLE_W = 6;
  parameter int COEF_W = 6;
  parameter int GAIN_W = 6;
  parameter int PHASE_W = 2;
  parameter int Y_W = 14;

  // bursts and time
  parameter int PORTS = 8;
  parameter int ONU_W = 7;
  parameter int TIME_W = 32;
  parameter int LEN_W = 16;
  parameter int TAG_W = 7;
  parameter int CTX_W = 128;
  parameter int HALF_W = 64;
  parameter int FLAGS_W = 4;

  // configuration word
  parameter int CFG_W = 52;
  parameter logic [31:0] DELIM_DEFAULT = 32'hB2C5_0FA1;
  parameter logic [2:0] DELIM_THR_DEFAULT = 3'd2;
  parameter logic [3:0] LOCK_CNT_DEFAULT = 4'd4;
  parameter logic [4:0] SIG_THR_DEFAULT = 5'd4;
  parameter logic [7:0] MAX_ACQ_DEFAULT = 8'd64;

  // cold start state
  parameter int MAIN_TAP = 1;
  parameter logic signed [COEF_W-1:0] MAIN_COEF = 6'sd16;
  parameter logic [GAIN_W-1:0] GAIN_DEFAULT = 6'd16;

  // word kinds in the tag
  parameter logic [1:0] KIND_IDLE = 2'd0;
  parameter logic [1:0] KIND_PREAMBLE = 2'd1;
  parameter logic [1:0] KIND_PAYLOAD = 2'd2;
  parameter logic [1:0] KIND_FIRST = 2'd3;

  // scan chains
  parameter int PORT_CHAINS = 2;
  parameter int TOP_CHAINS = 18;

endpackage
