module port_record;

  timeunit 1ps;
  timeprecision 1ps;

  bmrx_tb tb ();

  // pins of the recorded partition
  wire         rx_clk = tb.dut.u_port0.rx_clk;
  wire         rx_rst_n = tb.dut.u_port0.rx_rst_n;
  wire [191:0] rx_data = tb.dut.u_port0.rx_data;
  wire         clk_core = tb.dut.u_port0.clk_core;
  wire [31:0]  ptm_gray = tb.dut.u_port0.ptm_gray;

  wire [240:0] core_in = {tb.dut.u_port0.core_rst_n, tb.dut.u_port0.rpt_ready,
                          tb.dut.u_port0.cfg_valid, tb.dut.u_port0.cfg_data,
                          tb.dut.u_port0.seed_valid, tb.dut.u_port0.seed_onu, tb.dut.u_port0.seed_start,
                          tb.dut.u_port0.seed_len, tb.dut.u_port0.seed_ctx_valid, tb.dut.u_port0.seed_inval,
                          tb.dut.u_port0.seed_ctx};

  wire [43:0]  core_out = {tb.dut.u_port0.rx_active, tb.dut.u_port0.seed_ready, tb.dut.u_port0.cfg_ready,
                           tb.dut.u_port0.rpt_valid, tb.dut.u_port0.pay_valid, tb.dut.u_port0.pay_tag,
                           tb.dut.u_port0.pay_data};

  wire [171:0] report = {tb.dut.u_port0.rpt_onu, tb.dut.u_port0.rpt_stamp, tb.dut.u_port0.rpt_flags,
                         tb.dut.u_port0.rpt_state_valid, tb.dut.u_port0.rpt_ctx};

  string folder;
  int core_file, time_file, rx_file, clock_file, reset_file, out_file, report_file;
  int faults;

  longint core_edges = 0;
  longint core_rise_ps = -1;
  longint core_first_ps = -1;
  longint core_period_ps = 0;
  longint rx_edges = 0;
  longint rx_rise_ps = -1;
  longint rx_fall_ps = -1;

  logic [240:0] core_in_last;
  logic [43:0]  core_out_last;
  logic [191:0] rx_data_last;
  bit core_seen, out_seen, rx_seen;

  // pon count runs: a count that steps every fourth core cycle, or one that holds
  longint run_cycle = -1;
  logic [31:0] run_value;
  int run_mode;

  function automatic logic [31:0] binary(logic [31:0] gray);
    logic [31:0] value;
    value[31] = gray[31];
    for (int i = 30; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic void fault(string text);
    $display("RECORD FAULT at %0d ps: %s", $time, text);
    faults++;
  endfunction

  initial begin
    if (!$value$plusargs("record=%s", folder)) begin
      folder = "build/port_tb/record";
    end
    core_file = $fopen({folder, "/core_in.hex"}, "w");
    time_file = $fopen({folder, "/pon.hex"}, "w");
    rx_file = $fopen({folder, "/samples.hex"}, "w");
    clock_file = $fopen({folder, "/rx_clock.hex"}, "w");
    reset_file = $fopen({folder, "/rx_reset.hex"}, "w");
    out_file = $fopen({folder, "/expect.hex"}, "w");
    report_file = $fopen({folder, "/reports.hex"}, "w");
    if (core_file == 0 || report_file == 0) begin
      $display("RECORD FAULT: cannot write to %s", folder);
      $finish;
    end
  end

  // core clock, checked to be regular
  always @(posedge clk_core) begin
    core_edges++;
    if (core_first_ps < 0) begin
      core_first_ps = $time;
    end else if (core_period_ps == 0) begin
      core_period_ps = $time - core_rise_ps;
    end else if ($time - core_rise_ps != core_period_ps) begin
      fault($sformatf("core period %0d ps", $time - core_rise_ps));
    end
    core_rise_ps = $time;
  end

  // core-side inputs change only at a core edge, as the top's registers drive them
  always @(core_in) begin
    if (core_seen && $time != core_rise_ps) begin
      fault("core-side input changed between core edges");
    end
  end

  always @(ptm_gray) begin
    if (core_seen && $time != core_rise_ps) begin
      fault("ptm_gray changed between core edges");
    end
  end

  // values after core edge k, sampled half a cycle later
  always @(negedge clk_core) begin
    logic [31:0] count;
    longint k;
    k = core_edges;

    if (!core_seen || core_in !== core_in_last) begin
      $fwrite(core_file, "%0h %h\n", k, core_in);
      core_in_last = core_in;
    end
    core_seen = 1'b1;

    count = binary(ptm_gray);
    if (run_cycle < 0) begin
      run_cycle = k;
      run_value = count;
      run_mode = 0;
    end else if (count !== run_value + (run_mode == 1 ? 32'((k - run_cycle) / 4) : 32'd0)) begin
      if (run_mode == 0 && k == run_cycle + 4 && count == run_value + 1) begin
        run_mode = 1;
      end else begin
        $fwrite(time_file, "%0h %0d %h\n", run_cycle, run_mode, run_value);
        run_cycle = k;
        run_value = count;
        run_mode = 0;
      end
    end

    if (!out_seen || core_out !== core_out_last) begin
      $fwrite(out_file, "%0h %h\n", k, core_out);
      core_out_last = core_out;
    end
    out_seen = 1'b1;
    if (core_out[40] === 1'b1) begin
      $fwrite(report_file, "%0h %h\n", k, report);
    end
  end

  // receive clock as runs of regular edges, high for half a period
  always @(posedge rx_clk) begin
    rx_edges++;
    if (rx_rise_ps < 0 || $time - rx_rise_ps != 1280) begin
      $fwrite(clock_file, "%0h %0h\n", rx_edges, $time);
    end
    rx_rise_ps = $time;
    if (!rx_seen || rx_data !== rx_data_last) begin
      $fwrite(rx_file, "%0h %h\n", rx_edges, rx_data);
      rx_data_last = rx_data;
    end
    rx_seen = 1'b1;
  end

  always @(negedge rx_clk) begin
    rx_fall_ps = $time;
    if (rx_rise_ps >= 0 && $time - rx_rise_ps != 640) begin
      fault($sformatf("receive clock high for %0d ps", $time - rx_rise_ps));
    end
  end

  always @(rx_data) begin
    if (rx_seen && $time != rx_fall_ps) begin
      fault("samples changed away from a falling receive edge");
    end
  end

  always @(rx_rst_n) begin
    $fwrite(reset_file, "%0h %b\n", $time, rx_rst_n);
  end

  final begin
    int params_file;
    if (run_cycle >= 0) begin
      $fwrite(time_file, "%0h %0d %h\n", run_cycle, run_mode, run_value);
    end
    params_file = $fopen({folder, "/params.hex"}, "w");
    $fwrite(params_file, "%0h %0h %0h %0h %0h\n", core_first_ps, core_period_ps, $time, core_edges, faults);
    $fclose(params_file);
    $fclose(core_file);
    $fclose(time_file);
    $fclose(rx_file);
    $fclose(clock_file);
    $fclose(reset_file);
    $fclose(out_file);
    $fclose(report_file);
    if (faults > 0) begin
      $display("RECORD FAULT: %0d faults", faults);
    end
  end

endmodule
