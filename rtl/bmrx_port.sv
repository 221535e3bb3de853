module bmrx_port
  import bmrx_pkg::*;
(
  input  logic                    rx_clk,
  input  logic                    rx_rst_n,
  input  logic [LANES*SAMPLE_W-1:0] rx_data,

  input  logic                    clk_core,
  input  logic                    core_rst_n,
  output logic                    rx_active,

  input  logic                    seed_valid,
  output logic                    seed_ready,
  input  logic [ONU_W-1:0]        seed_onu,
  input  logic [TIME_W-1:0]       seed_start,
  input  logic [LEN_W-1:0]        seed_len,
  input  logic                    seed_ctx_valid,
  input  logic                    seed_inval,
  input  logic [CTX_W-1:0]        seed_ctx,

  input  logic                    cfg_valid,
  output logic                    cfg_ready,
  input  logic [CFG_W-1:0]        cfg_data,

  output logic                    rpt_valid,
  input  logic                    rpt_ready,
  output logic [ONU_W-1:0]        rpt_onu,
  output logic [TIME_W-1:0]       rpt_stamp,
  output logic [FLAGS_W-1:0]      rpt_flags,
  output logic                    rpt_state_valid,
  output logic [CTX_W-1:0]        rpt_ctx,

  output logic                    pay_valid,
  output logic [LANES-1:0]        pay_data,
  output logic [TAG_W-1:0]        pay_tag,

  input  logic [TIME_W-1:0]       ptm_gray,

  input  logic                    scan_en,
  input  logic [PORT_CHAINS-1:0]  scan_in,
  output logic [PORT_CHAINS-1:0]  scan_out
);

  localparam int STATE_W = TAPS * COEF_W + GAIN_W + PHASE_W;
  localparam int SEED_W = 185;
  localparam int RPT_W = 172;

  // resets
  logic rx_rst;
  logic rx_xing_rst;
  logic core_xing_rst;

  port_reset_ctl u_reset_ctl (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .rx_rst        (rx_rst),
    .rx_xing_rst   (rx_xing_rst),
    .core_xing_rst (core_xing_rst),
    .rx_active     (rx_active)
  );

  // crossings from the core side
  logic [TIME_W-1:0] time_now;
  logic [CFG_W-1:0]  cfg_rx;
  logic              pending;
  logic [SEED_W-1:0] pending_bus;
  logic              take;

  port_time_sync u_time_sync (
    .rx_clk   (rx_clk),
    .rx_rst   (rx_rst),
    .ptm_gray (ptm_gray),
    .time_now (time_now)
  );

  port_cfg_xfer u_cfg_xfer (
    .clk_core      (clk_core),
    .core_xing_rst (core_xing_rst),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_data      (cfg_data),
    .rx_clk        (rx_clk),
    .rx_rst        (rx_rst),
    .rx_xing_rst   (rx_xing_rst),
    .cfg_rx        (cfg_rx)
  );

  port_seed_xfer u_seed_xfer (
    .clk_core      (clk_core),
    .core_xing_rst (core_xing_rst),
    .seed_valid    (seed_valid),
    .seed_ready    (seed_ready),
    .seed_bus      ({seed_onu, seed_start, seed_len, seed_ctx_valid, seed_inval, seed_ctx}),
    .rx_clk        (rx_clk),
    .rx_rst        (rx_rst),
    .rx_xing_rst   (rx_xing_rst),
    .report_taken  (rpt_valid & rpt_ready),
    .pending       (pending),
    .pending_bus   (pending_bus),
    .take          (take)
  );

  // configuration fields
  logic [31:0] delim;
  logic [2:0]  delim_thr;
  logic [3:0]  lock_cnt;
  logic [4:0]  sig_thr;
  logic [7:0]  max_acq;

  assign delim = cfg_rx[31:0];
  assign delim_thr = cfg_rx[34:32];
  assign lock_cnt = cfg_rx[38:35];
  assign sig_thr = cfg_rx[43:39];
  assign max_acq = cfg_rx[51:44];

  // input register and delay line
  logic                             in_valid;
  logic [LANES*SAMPLE_W-1:0]        word_in;
  logic [LANES*SAMPLE_W-1:0]        word_prev;
  logic [(LANES+TAPS)*SAMPLE_W-1:0] window;
  logic [4*TAPS*SAMPLE_W-1:0]       engine_points;

  port_sample_in u_sample_in (
    .rx_clk        (rx_clk),
    .rx_rst        (rx_rst),
    .rx_data       (rx_data),
    .word_valid    (in_valid),
    .word_in       (word_in),
    .word_prev     (word_prev),
    .window        (window),
    .engine_points (engine_points)
  );

  // delimiter correlator
  logic [LANES-1:0] hit;
  logic             hit_any;

  port_delim_corr u_delim_corr (
    .rx_clk    (rx_clk),
    .rx_rst    (rx_rst),
    .word_in   (word_in),
    .word_prev (word_prev),
    .delim     (delim),
    .delim_thr (delim_thr),
    .hit       (hit),
    .hit_any   (hit_any)
  );

  // acquisition engines
  logic               acq;
  logic               search;
  logic               start_valid;
  logic [STATE_W-1:0] start_state;
  logic [STATE_W-1:0] state_a;
  logic               locked_a;
  logic [7:0]         acq_count_a;
  logic [STATE_W-1:0] state_b;
  logic               locked_b;
  logic [7:0]         acq_count_b;

  port_acq_engine u_engine_a (
    .rx_clk      (rx_clk),
    .rx_rst      (rx_rst),
    .points      (engine_points),
    .acq         (acq),
    .sig_thr     (sig_thr),
    .lock_cnt    (lock_cnt),
    .start       (take),
    .start_valid (start_valid),
    .start_state (start_state),
    .state       (state_a),
    .locked      (locked_a),
    .acq_count   (acq_count_a)
  );

  port_acq_engine u_engine_b (
    .rx_clk      (rx_clk),
    .rx_rst      (rx_rst),
    .points      (engine_points),
    .acq         (acq),
    .sig_thr     (sig_thr),
    .lock_cnt    (lock_cnt),
    .start       (take),
    .start_valid (1'b0),
    .start_state ('0),
    .state       (state_b),
    .locked      (locked_b),
    .acq_count   (acq_count_b)
  );

  // arbiter
  logic                                 boundary;
  logic [4:0]                           offset;
  logic [STATE_W-1:0]                   chosen_state;
  logic [7:0]                           chosen_acq_count;
  logic [LANES*TAPS-1:0]                select;
  logic                                 state_load;
  logic [STATE_W-1:0]                   new_state;
  logic [(LANES+TAPS-1)*SAMPLE_W-1:0]   new_samples;

  port_arbiter u_arbiter (
    .rx_clk           (rx_clk),
    .rx_rst           (rx_rst),
    .search           (search),
    .hit              (hit),
    .hit_any          (hit_any),
    .window           (window),
    .state_a          (state_a),
    .locked_a         (locked_a),
    .acq_count_a      (acq_count_a),
    .state_b          (state_b),
    .acq_count_b      (acq_count_b),
    .boundary         (boundary),
    .offset           (offset),
    .chosen_state     (chosen_state),
    .chosen_acq_count (chosen_acq_count),
    .select           (select),
    .state_load       (state_load),
    .new_state        (new_state),
    .new_samples      (new_samples)
  );

  // payload equalizer and slicer
  logic [LANES*Y_W-1:0]    y;
  logic [GAIN_W-1:0]       last_gain;
  logic [TAG_W-1:0]        tag;
  logic                    burst_end;
  logic                    word_valid;
  logic [TAG_W+LANES-1:0]  word;
  logic                    word_end;
  logic                    last_small;

  port_ffe u_ffe (
    .rx_clk      (rx_clk),
    .rx_rst      (rx_rst),
    .window      (window),
    .select      (select),
    .state_load  (state_load),
    .new_state   (new_state),
    .new_samples (new_samples),
    .y           (y),
    .last_gain   (last_gain)
  );

  port_slicer u_slicer (
    .rx_clk     (rx_clk),
    .rx_rst     (rx_rst),
    .in_valid   (in_valid),
    .tag        (tag),
    .burst_end  (burst_end),
    .y          (y),
    .last_gain  (last_gain),
    .word_valid (word_valid),
    .word       (word),
    .word_end   (word_end),
    .last_small (last_small)
  );

  // burst control and reports
  logic [1:0]       outstanding;
  logic             send;
  logic [RPT_W-1:0] report;

  port_burst_ctl u_burst_ctl (
    .rx_clk           (rx_clk),
    .rx_rst           (rx_rst),
    .time_now         (time_now),
    .max_acq          (max_acq),
    .pending          (pending),
    .pending_bus      (pending_bus),
    .take             (take),
    .boundary         (boundary),
    .hit_first        (hit[0]),
    .offset           (offset),
    .chosen_state     (chosen_state),
    .chosen_acq_count (chosen_acq_count),
    .locked_a         (locked_a),
    .locked_b         (locked_b),
    .acq              (acq),
    .search           (search),
    .start_valid      (start_valid),
    .start_state      (start_state),
    .tag              (tag),
    .burst_end        (burst_end),
    .word_end         (word_end),
    .word_kind        (word[TAG_W+LANES-1 -: 2]),
    .last_small       (last_small),
    .outstanding      (outstanding),
    .send             (send),
    .report           (report)
  );

  // crossings to the core side
  logic [RPT_W-1:0] rpt_bus;

  port_report_xfer u_report_xfer (
    .rx_clk        (rx_clk),
    .rx_rst        (rx_rst),
    .rx_xing_rst   (rx_xing_rst),
    .send          (send),
    .report        (report),
    .outstanding   (outstanding),
    .clk_core      (clk_core),
    .core_xing_rst (core_xing_rst),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_bus       (rpt_bus)
  );

  assign {rpt_onu, rpt_stamp, rpt_flags, rpt_state_valid, rpt_ctx} = rpt_bus;

  port_elastic_buf u_elastic_buf (
    .rx_clk        (rx_clk),
    .rx_rst        (rx_rst),
    .rx_xing_rst   (rx_xing_rst),
    .wr_valid      (word_valid & ~rx_rst),
    .wr_word       (word),
    .clk_core      (clk_core),
    .core_xing_rst (core_xing_rst),
    .pay_valid     (pay_valid),
    .pay_data      (pay_data),
    .pay_tag       (pay_tag)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // checks wait until the domain has been held in reset for 16 cycles, because a start from random state (gate-level
  // runs) shows short reset pulses from the synchronizer stages before the real reset arrives
  logic [15:0] checks_armed_history = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge rx_clk) begin
    checks_armed_history <= {checks_armed_history[14:0], rx_rst};
    if (&checks_armed_history) begin
      checks_armed <= 1'b1;
    end
  end

  // the boundary word leaves the slicer five edges after its hit vector. a boundary in the first cycle of a receive
  // reset is cleared from the pipeline, so the check also waits for five cycles after every reset.
  assert property (@(posedge rx_clk) disable iff (!checks_armed || rx_rst !== 1'b0 || checks_armed_history[4:0] != '0)
                   (word[TAG_W+LANES-1 -: 2] == KIND_FIRST) == $past(boundary, 5));

endmodule
