module bmrx_port_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import bmrx_pkg::*;

  localparam longint RX_PS = 1280;
  localparam int MAX_EDGES = 1 << 16;
  localparam int MAX_REPORTS = 64;
  localparam int MAX_LIST = 64;

  // dut ports
  logic                      rx_clk = 1'b0;
  logic                      rx_rst_n = 1'b0;
  logic [LANES*SAMPLE_W-1:0] rx_data = '0;
  logic                      clk_core = 1'b0;
  logic                      core_rst_n;
  logic                      rx_active;
  logic                      seed_valid;
  logic                      seed_ready;
  logic [ONU_W-1:0]          seed_onu;
  logic [TIME_W-1:0]         seed_start;
  logic [LEN_W-1:0]          seed_len;
  logic                      seed_ctx_valid;
  logic                      seed_inval;
  logic [CTX_W-1:0]          seed_ctx;
  logic                      cfg_valid;
  logic                      cfg_ready;
  logic [CFG_W-1:0]          cfg_data;
  logic                      rpt_valid;
  logic                      rpt_ready;
  logic [ONU_W-1:0]          rpt_onu;
  logic [TIME_W-1:0]         rpt_stamp;
  logic [FLAGS_W-1:0]        rpt_flags;
  logic                      rpt_state_valid;
  logic [CTX_W-1:0]          rpt_ctx;
  logic                      pay_valid;
  logic [LANES-1:0]          pay_data;
  logic [TAG_W-1:0]          pay_tag;
  logic [TIME_W-1:0]         ptm_gray = '0;
  logic                      scan_en;
  logic [PORT_CHAINS-1:0]    scan_in;
  logic [PORT_CHAINS-1:0]    scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  bmrx_port dut (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_data         (rx_data),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .rx_active       (rx_active),
    .seed_valid      (seed_valid),
    .seed_ready      (seed_ready),
    .seed_onu        (seed_onu),
    .seed_start      (seed_start),
    .seed_len        (seed_len),
    .seed_ctx_valid  (seed_ctx_valid),
    .seed_inval      (seed_inval),
    .seed_ctx        (seed_ctx),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_data        (cfg_data),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready),
    .rpt_onu         (rpt_onu),
    .rpt_stamp       (rpt_stamp),
    .rpt_flags       (rpt_flags),
    .rpt_state_valid (rpt_state_valid),
    .rpt_ctx         (rpt_ctx),
    .pay_valid       (pay_valid),
    .pay_data        (pay_data),
    .pay_tag         (pay_tag),
    .ptm_gray        (ptm_gray),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run settings
  string test;
  string folder;
  real period_ns;
  bit directed;
  longint core_first_ps;
  longint core_shift_ps;
  longint core_period_ps;
  longint end_ps;
  int errors;

  // input streams, each read one line ahead
  int core_file, pon_file, sample_file, clock_file, reset_file, out_file, report_file;
  longint core_next = -1;
  logic [240:0] core_value;
  longint pon_next = -1;
  int pon_next_mode;
  logic [31:0] pon_next_value;
  longint pon_cycle;
  int pon_mode;
  logic [31:0] pon_value;
  logic [31:0] pon_count = '0;
  longint sample_next = -1;
  logic [191:0] sample_value;
  longint out_next = -1;
  logic [43:0] out_value;
  logic [43:0] out_expect;
  longint report_next = -1;
  logic [171:0] report_value;

  // directed runs: seeds, configurations and rpt_ready from their own lists, reports against the model
  longint seed_cycle [MAX_LIST];
  logic [ONU_W-1:0] seed_onu_of [MAX_LIST];
  logic [31:0] seed_start_of [MAX_LIST];
  logic [15:0] seed_len_of [MAX_LIST];
  logic seed_ctx_valid_of [MAX_LIST];
  logic seed_inval_of [MAX_LIST];
  logic [127:0] seed_ctx_of [MAX_LIST];
  int seed_forward_after [MAX_LIST];
  logic [127:0] seed_forward_ctx [MAX_LIST];
  int seed_drop_cycles [MAX_LIST];
  logic [127:0] seed_drop_ctx [MAX_LIST];
  int seed_gate_report [MAX_LIST];
  int seed_gate_within [MAX_LIST];
  int seed_count;
  int seed_index;
  bit seed_offering;
  longint seed_offer_edge;
  bit seed_forwarded;
  bit seed_drop_done;
  longint seed_drop_until;

  longint cfg_cycle [MAX_LIST];
  logic [CFG_W-1:0] cfg_of [MAX_LIST];
  int cfg_count;
  int cfg_index;

  longint ready_cycle [MAX_LIST];
  int ready_mode_of [MAX_LIST];
  int ready_count;
  int ready_index;
  int ready_mode;

  logic [ONU_W-1:0] expect_onu [MAX_REPORTS];
  logic [FLAGS_W-1:0] expect_flags [MAX_REPORTS];
  logic expect_state_valid [MAX_REPORTS];
  logic [127:0] expect_ctx [MAX_REPORTS];
  logic expect_delim [MAX_REPORTS];
  longint expect_stamp_edge [MAX_REPORTS];
  int expect_count;
  int taken;
  longint taken_edge [MAX_REPORTS];
  int grants_since_reset;
  int reports_since_reset;
  longint report_edge_since_reset [MAX_REPORTS];
  int stamp_min;
  int stamp_max;

  // what the next core edge will see
  bit seed_valid_prev, seed_ready_prev, cfg_valid_prev, cfg_ready_prev, rpt_valid_prev, rpt_ready_prev;
  logic [171:0] report_prev;
  longint seed_wait_max;

  longint core_edges = 0;
  longint rx_edges = 0;
  longint compare_from = -1;
  logic [31:0] count_at_edge [MAX_EDGES];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20 || $test$plusargs("all_errors")) begin
      $display("ERROR at %0d ps, core cycle %0d: %s", $time, core_edges, text);
    end
  endfunction

  function automatic logic [31:0] gray(logic [31:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic int open_stream(string name);
    int fd;
    fd = $fopen({folder, "/", test, "/", name}, "r");
    if (fd == 0) begin
      $display("ERROR: no file %s/%s/%s", folder, test, name);
      $display("BENCH FAIL");
      $finish;
    end
    return fd;
  endfunction

  function automatic void read_core();
    if ($fscanf(core_file, "%h %h\n", core_next, core_value) != 2) begin
      core_next = -1;
    end
  endfunction

  function automatic void read_pon();
    if ($fscanf(pon_file, "%h %d %h\n", pon_next, pon_next_mode, pon_next_value) != 3) begin
      pon_next = -1;
    end
  endfunction

  function automatic void read_sample();
    if ($fscanf(sample_file, "%h %h\n", sample_next, sample_value) != 2) begin
      sample_next = -1;
    end
  endfunction

  function automatic void read_out();
    if ($fscanf(out_file, "%h %h\n", out_next, out_value) != 2) begin
      out_next = -1;
    end
  endfunction

  function automatic void read_report();
    if ($fscanf(report_file, "%h %h\n", report_next, report_value) != 2) begin
      report_next = -1;
    end
  endfunction

  // core-side inputs and the pon count, applied at the core edge that the top's registers used
  function automatic void apply_core(longint k);
    while (core_next >= 0 && core_next <= k) begin
      if (directed) begin
        core_rst_n <= core_value[240];
      end else begin
        {core_rst_n, rpt_ready, cfg_valid, cfg_data, seed_valid, seed_onu, seed_start, seed_len, seed_ctx_valid,
         seed_inval, seed_ctx} <= core_value;
      end
      if (core_value[240] && compare_from < 0 && k > 0) begin
        compare_from = k;
      end
      read_core();
    end
    while (pon_next >= 0 && pon_next <= k) begin
      pon_cycle = pon_next;
      pon_mode = pon_next_mode;
      pon_value = pon_next_value;
      read_pon();
    end
    pon_count = pon_value + (pon_mode == 1 ? 32'((k - pon_cycle) / 4) : 32'd0);
    ptm_gray <= gray(pon_count);
  endfunction

  // clocks

  initial begin
    wait (core_period_ps > 0);
    #(core_first_ps + core_shift_ps);
    forever begin
      clk_core = 1'b1;
      #(core_period_ps - core_period_ps / 2);
      clk_core = 1'b0;
      #(core_period_ps / 2);
    end
  end

  // the receive clock comes as runs of regular edges, so that a paused clock keeps its recorded phase
  initial begin
    longint run_edge;
    longint run_ps;
    longint next_edge;
    longint next_ps;
    wait (core_period_ps > 0);
    clock_file = open_stream("rx_clock.hex");
    if ($fscanf(clock_file, "%h %h\n", run_edge, run_ps) != 2) begin
      run_edge = -1;
    end
    while (run_edge >= 0) begin
      if ($fscanf(clock_file, "%h %h\n", next_edge, next_ps) != 2) begin
        next_edge = -1;
      end
      for (longint e = run_edge; next_edge < 0 || e < next_edge; e++) begin
        longint at;
        at = run_ps + (e - run_edge) * RX_PS;
        #(at - $time);
        rx_clk = 1'b1;
        #(RX_PS / 2);
        rx_clk = 1'b0;
      end
      run_edge = next_edge;
      run_ps = next_ps;
    end
  end

  always @(posedge rx_clk) begin
    rx_edges++;
    if (rx_edges < MAX_EDGES) begin
      count_at_edge[rx_edges] = pon_count;
    end
  end

  // word for edge j goes to the pins at the falling edge before it
  always @(negedge rx_clk) begin
    while (sample_next >= 0 && sample_next <= rx_edges + 1) begin
      rx_data <= sample_value;
      read_sample();
    end
  end

  initial begin
    longint at;
    logic value;
    wait (core_period_ps > 0);
    reset_file = open_stream("rx_reset.hex");
    while ($fscanf(reset_file, "%h %b\n", at, value) == 2) begin
      if (at > $time) begin
        #(at - $time);
      end
      rx_rst_n = value;
    end
  end

  always @(posedge clk_core) begin
    core_edges++;
    apply_core(core_edges);
  end

  // outputs after each core edge, against the recording
  always @(negedge clk_core) begin
    if (!directed) begin
      while (out_next >= 0 && out_next <= core_edges) begin
        out_expect = out_value;
        read_out();
      end
      if (compare_from >= 0 && core_edges >= compare_from) begin
        logic [43:0] got;
        got = {rx_active, seed_ready, cfg_ready, rpt_valid, pay_valid, pay_tag, pay_data};
        if (got !== out_expect) begin
          fail($sformatf("outputs %h, expected %h (rx_active seed_ready cfg_ready rpt_valid pay_valid, tag, data)",
                         got, out_expect));
        end
        while (report_next >= 0 && report_next < core_edges) begin
          read_report();
        end
        if (out_expect[40]) begin
          logic [171:0] report_got;
          report_got = {rpt_onu, rpt_stamp, rpt_flags, rpt_state_valid, rpt_ctx};
          if (report_next != core_edges) begin
            fail("no recorded report for this cycle");
          end else if (report_got !== report_value) begin
            fail($sformatf("report %h, expected %h (onu stamp flags state_valid ctx)", report_got, report_value));
          end
        end
      end
    end
  end


  // directed runs, driven and judged half a cycle after each core edge
  function automatic void check_report(longint k);
    logic [ONU_W-1:0] onu;
    logic [31:0] stamp;
    logic [FLAGS_W-1:0] flags;
    logic state_valid;
    logic [127:0] ctx;
    int n;
    {onu, stamp, flags, state_valid, ctx} = report_prev;
    n = taken;
    taken_edge[n] = k;
    taken++;
    report_edge_since_reset[reports_since_reset] = k;
    reports_since_reset++;
    if (n >= expect_count) begin
      fail($sformatf("report %0d (onu %0d flags %h) beyond the %0d expected", n, onu, flags, expect_count));
      return;
    end
    if (onu !== expect_onu[n] || flags !== expect_flags[n] || state_valid !== expect_state_valid[n]) begin
      fail($sformatf("report %0d: onu %0d flags %h state_valid %b, expected onu %0d flags %h state_valid %b",
                     n, onu, flags, state_valid, expect_onu[n], expect_flags[n], expect_state_valid[n]));
    end
    if (ctx !== expect_ctx[n]) begin
      fail($sformatf("report %0d (onu %0d): context %h, expected %h", n, onu, ctx, expect_ctx[n]));
    end
    if (!expect_delim[n]) begin
      if (stamp !== '0) begin
        fail($sformatf("report %0d: stamp %h without a delimiter", n, stamp));
      end
    end else begin
      int difference;
      difference = int'(stamp - count_at_edge[expect_stamp_edge[n]]);
      if (difference < -1 || difference > 3) begin
        fail($sformatf("report %0d (onu %0d): stamp %h, count %h at the delimiter's end, %0d counts apart",
                       n, onu, stamp, count_at_edge[expect_stamp_edge[n]], difference));
      end
      if (difference < stamp_min) stamp_min = difference;
      if (difference > stamp_max) stamp_max = difference;
    end
  endfunction

  function automatic void offer_seed(int i, logic [127:0] ctx);
    seed_valid = 1'b1;
    seed_onu = seed_onu_of[i];
    seed_start = seed_start_of[i];
    seed_len = seed_len_of[i];
    seed_ctx_valid = seed_ctx_valid_of[i];
    seed_inval = seed_inval_of[i];
    seed_ctx = ctx;
  endfunction

  always @(negedge clk_core) begin
    longint k;
    k = core_edges;
    if (directed && core_rst_n === 1'b1 && compare_from >= 0 && k > compare_from + 2) begin
      // transfers at the edge just passed
      if (rpt_valid_prev && rpt_ready_prev) begin
        check_report(k);
      end else if (rpt_valid_prev) begin
        if (rpt_valid !== 1'b1 || {rpt_onu, rpt_stamp, rpt_flags, rpt_state_valid, rpt_ctx} !== report_prev) begin
          fail("a report changed or was withdrawn before its transfer");
        end
      end
      if (seed_valid_prev && seed_ready_prev) begin
        grants_since_reset++;
        if (seed_forward_after[seed_index] > 0 && !seed_forwarded) begin
          fail($sformatf("seed %0d taken before the top forwarded its context", seed_index));
        end
        if (seed_gate_report[seed_index] > 0) begin
          int r;
          r = seed_gate_report[seed_index] - 1;
          if (taken <= r) begin
            fail($sformatf("seed %0d taken while report %0d waits", seed_index, r));
          end else if (k - taken_edge[r] > seed_gate_within[seed_index]) begin
            fail($sformatf("seed %0d taken %0d core edges after report %0d, allowed %0d", seed_index,
                           k - taken_edge[r], r, seed_gate_within[seed_index]));
          end else begin
            $display("seed %0d taken %0d core edges after report %0d", seed_index, k - taken_edge[r], r);
          end
        end
        seed_valid = 1'b0;
        seed_offering = 1'b0;
        seed_index++;
      end
      if (cfg_valid_prev && cfg_ready_prev) begin
        cfg_valid = 1'b0;
        cfg_index++;
      end

      // interface rules at the pins
      if (rx_active !== 1'b1 && (seed_ready !== 1'b0 || cfg_ready !== 1'b0)) begin
        fail($sformatf("seed_ready %b cfg_ready %b while rx_active is %b", seed_ready, cfg_ready, rx_active));
      end
      // a report transferred at edge t counts for a seed transferred from edge t + 2
      if (seed_ready === 1'b1) begin
        int settled;
        settled = 0;
        for (int n = 0; n < reports_since_reset; n++) begin
          if (report_edge_since_reset[n] <= k - 1) begin
            settled++;
          end
        end
        if (settled < grants_since_reset - 2) begin
          fail($sformatf("seed_ready high after %0d grants with %0d of their reports taken two cycles before",
                         grants_since_reset, settled));
        end
      end

      // next seed, forwarded or dropped while it waits
      if (!seed_offering && seed_index < seed_count && k >= seed_cycle[seed_index]) begin
        offer_seed(seed_index, seed_ctx_of[seed_index]);
        seed_offering = 1'b1;
        seed_offer_edge = k;
        seed_forwarded = 1'b0;
        seed_drop_done = 1'b0;
      end else if (seed_offering) begin
        if (seed_forward_after[seed_index] > 0 && k == seed_offer_edge + seed_forward_after[seed_index]) begin
          seed_ctx = seed_forward_ctx[seed_index];
          seed_forwarded = 1'b1;
        end
        if (seed_drop_cycles[seed_index] > 0 && !seed_drop_done && seed_valid && seed_ready === 1'b1) begin
          seed_valid = 1'b0;
          seed_ctx = seed_drop_ctx[seed_index];
          seed_drop_done = 1'b1;
          seed_drop_until = k + seed_drop_cycles[seed_index];
        end else if (seed_drop_done && !seed_valid && k >= seed_drop_until) begin
          seed_valid = 1'b1;
        end
        if (k - seed_offer_edge > seed_wait_max) begin
          seed_wait_max = k - seed_offer_edge;
        end
      end

      if (!cfg_valid && cfg_index < cfg_count && k >= cfg_cycle[cfg_index]) begin
        cfg_valid = 1'b1;
        cfg_data = cfg_of[cfg_index];
      end
    end

    // every grant reports once, unless a reset drops it, and the reset clears the partition's counts too
    if (directed && rx_active !== 1'b1) begin
      grants_since_reset = 0;
      reports_since_reset = 0;
    end

    if (directed) begin
      while (ready_index < ready_count && ready_cycle[ready_index] <= k + 1) begin
        ready_mode = ready_mode_of[ready_index];
        ready_index++;
      end
      case (ready_mode)
        0: rpt_ready = 1'b0;
        2: rpt_ready = (k % 2) == 0;
        3: rpt_ready = (k % 40) == 0;
        default: rpt_ready = 1'b1;
      endcase
      seed_valid_prev = seed_valid;
      seed_ready_prev = seed_ready === 1'b1;
      cfg_valid_prev = cfg_valid;
      cfg_ready_prev = cfg_ready === 1'b1;
      rpt_valid_prev = rpt_valid === 1'b1;
      rpt_ready_prev = rpt_ready;
      report_prev = {rpt_onu, rpt_stamp, rpt_flags, rpt_state_valid, rpt_ctx};
    end
  end

  function automatic void read_directed();
    int fd;
    fd = open_stream("seeds.hex");
    seed_count = 0;
    while ($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", seed_cycle[seed_count], seed_onu_of[seed_count],
                   seed_start_of[seed_count], seed_len_of[seed_count], seed_ctx_valid_of[seed_count],
                   seed_inval_of[seed_count], seed_ctx_of[seed_count], seed_forward_after[seed_count],
                   seed_forward_ctx[seed_count], seed_drop_cycles[seed_count], seed_drop_ctx[seed_count],
                   seed_gate_report[seed_count], seed_gate_within[seed_count]) == 13) begin
      seed_count++;
    end
    $fclose(fd);
    fd = open_stream("configs.hex");
    cfg_count = 0;
    while ($fscanf(fd, "%h %h\n", cfg_cycle[cfg_count], cfg_of[cfg_count]) == 2) begin
      cfg_count++;
    end
    $fclose(fd);
    fd = open_stream("ready.hex");
    ready_count = 0;
    while ($fscanf(fd, "%h %d\n", ready_cycle[ready_count], ready_mode_of[ready_count]) == 2) begin
      ready_count++;
    end
    $fclose(fd);
    fd = open_stream("expect_reports.hex");
    expect_count = 0;
    while ($fscanf(fd, "%h %h %h %h %h %h\n", expect_onu[expect_count], expect_flags[expect_count],
                   expect_state_valid[expect_count], expect_ctx[expect_count], expect_delim[expect_count],
                   expect_stamp_edge[expect_count]) == 6) begin
      expect_count++;
    end
    $fclose(fd);
    seed_valid = 1'b0;
    seed_onu = '0;
    seed_start = '0;
    seed_len = '0;
    seed_ctx_valid = 1'b0;
    seed_inval = 1'b0;
    seed_ctx = '0;
    cfg_valid = 1'b0;
    cfg_data = '0;
    rpt_ready = 1'b1;
    ready_mode = 1;
    stamp_min = 99;
    stamp_max = -99;
  endfunction

  initial begin
    int params_file;
    longint core_count;
    int faults;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/port";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.709;
    end
    if (!$value$plusargs("core_shift_ps=%d", core_shift_ps)) begin
      core_shift_ps = 0;
    end
    directed = test.len() > 8 && test.substr(0, 7) == "directed";
    params_file = open_stream("params.hex");
    if ($fscanf(params_file, "%h %h %h %h %h\n", core_first_ps, core_period_ps, end_ps, core_count, faults) != 5) begin
      $display("ERROR: bad params.hex");
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(params_file);
    if (longint'(period_ns * 1000.0) != core_period_ps) begin
      $display("ERROR: +period_ns=%0.3f, but the vectors were recorded at %0d ps", period_ns, core_period_ps);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s clk_core %0d ps, %0d ps", test, core_period_ps, end_ps);

    core_file = open_stream("core_in.hex");
    pon_file = open_stream("pon.hex");
    sample_file = open_stream("samples.hex");
    out_file = open_stream("expect.hex");
    report_file = open_stream("reports.hex");
    read_core();
    read_pon();
    read_sample();
    read_out();
    read_report();
    if (directed) begin
      read_directed();
    end
    apply_core(0);
    while (sample_next == 0 || sample_next == 1) begin
      rx_data = sample_value;
      read_sample();
    end

    // watchdog
    fork
      begin
        #(end_ps + 1000000);
        $display("ERROR: watchdog at %0d ps", $time);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    #(end_ps);
    if (compare_from < 0) begin
      fail("the core reset was never released");
    end
    if (directed) begin
      if (taken != expect_count) begin
        fail($sformatf("%0d of %0d reports taken", taken, expect_count));
      end
      if (seed_index != seed_count) begin
        fail($sformatf("%0d of %0d seeds taken", seed_index, seed_count));
      end
      if (cfg_index != cfg_count) begin
        fail($sformatf("%0d of %0d configurations taken", cfg_index, cfg_count));
      end
      $display("FIGURE stamp_offset_min %0d", stamp_min);
      $display("FIGURE stamp_offset_max %0d", stamp_max);
      $display("FIGURE seed_wait_max_cycles %0d", seed_wait_max);
    end else begin
      $display("compared core cycles %0d to %0d", compare_from, core_edges);
    end
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
