module bmrx_top
  import bmrx_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      core_rst_n,

  input  logic                      rx_clk0,
  input  logic                      rx_clk1,
  input  logic                      rx_clk2,
  input  logic                      rx_clk3,
  input  logic                      rx_clk4,
  input  logic                      rx_clk5,
  input  logic                      rx_clk6,
  input  logic                      rx_clk7,
  input  logic                      rx_rst0_n,
  input  logic                      rx_rst1_n,
  input  logic                      rx_rst2_n,
  input  logic                      rx_rst3_n,
  input  logic                      rx_rst4_n,
  input  logic                      rx_rst5_n,
  input  logic                      rx_rst6_n,
  input  logic                      rx_rst7_n,
  input  logic [LANES*SAMPLE_W-1:0] rx_data0,
  input  logic [LANES*SAMPLE_W-1:0] rx_data1,
  input  logic [LANES*SAMPLE_W-1:0] rx_data2,
  input  logic [LANES*SAMPLE_W-1:0] rx_data3,
  input  logic [LANES*SAMPLE_W-1:0] rx_data4,
  input  logic [LANES*SAMPLE_W-1:0] rx_data5,
  input  logic [LANES*SAMPLE_W-1:0] rx_data6,
  input  logic [LANES*SAMPLE_W-1:0] rx_data7,

  input  logic [PORTS-1:0]          gnt_valid,
  output logic [PORTS-1:0]          gnt_ready,
  input  logic [PORTS*ONU_W-1:0]    gnt_onu,
  input  logic [PORTS*TIME_W-1:0]   gnt_start,
  input  logic [PORTS*LEN_W-1:0]    gnt_len,

  output logic [PORTS-1:0]          pay_valid,
  output logic [PORTS*LANES-1:0]    pay_data,
  output logic [PORTS*TAG_W-1:0]    pay_tag,

  output logic                      rpt_valid,
  output logic [2:0]                rpt_port,
  output logic [ONU_W-1:0]          rpt_onu,
  output logic [TIME_W-1:0]         rpt_stamp,
  output logic [FLAGS_W-1:0]        rpt_flags,
  output logic [7:0]                rpt_acq,
  output logic [15:0]               rpt_margin,

  input  logic                      ptm_valid,
  output logic                      ptm_ready,
  input  logic [TIME_W-1:0]         ptm_time,

  input  logic                      clk_fabric,
  input  logic                      hresetn,
  input  logic                      hsel,
  input  logic [11:0]               haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [2:0]                hburst,
  input  logic [3:0]                hprot,
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic                      hreadyout,
  output logic                      hresp,
  output logic [31:0]               hrdata,

  input  logic                      scan_en,
  input  logic [TOP_CHAINS-1:0]     scan_in,
  output logic [TOP_CHAINS-1:0]     scan_out
);

  localparam int REPORT_W = ONU_W + TIME_W + FLAGS_W + 8 + 16;
  localparam int RST_DEPTH = 3;
  localparam int KINDS = 4;

  // core reset
  logic                           core_rst;
  logic                           centre_rst;
  logic                           ahb_rst;
  logic [PORTS-1:0]               slice_rst;
  logic                           centre_hold;
  logic                           ahb_hold;
  logic [PORTS-1:0]               slice_hold;
  logic [PORTS-1:0]               port_rst_n;

  // partition pins
  logic [PORTS-1:0]               rx_active;
  logic [PORTS-1:0]               seed_valid;
  logic [PORTS-1:0]               seed_ready;
  logic [PORTS-1:0][ONU_W-1:0]    seed_onu;
  logic [PORTS-1:0][TIME_W-1:0]   seed_start;
  logic [PORTS-1:0][LEN_W-1:0]    seed_len;
  logic [PORTS-1:0]               seed_ctx_valid;
  logic [PORTS-1:0]               seed_inval;
  logic [PORTS-1:0][CTX_W-1:0]    seed_ctx;
  logic [PORTS-1:0]               cfg_valid;
  logic [PORTS-1:0]               cfg_ready;
  logic [PORTS-1:0][CFG_W-1:0]    cfg_data;
  logic [PORTS-1:0]               port_rpt_valid;
  logic [PORTS-1:0]               port_rpt_ready;
  logic [PORTS-1:0][ONU_W-1:0]    port_rpt_onu;
  logic [PORTS-1:0][TIME_W-1:0]   port_rpt_stamp;
  logic [PORTS-1:0][FLAGS_W-1:0]  port_rpt_flags;
  logic [PORTS-1:0]               port_rpt_state_valid;
  logic [PORTS-1:0][CTX_W-1:0]    port_rpt_ctx;
  logic [PORTS-1:0]               port_pay_valid;
  logic [PORTS-1:0][LANES-1:0]    port_pay_data;
  logic [PORTS-1:0][TAG_W-1:0]    port_pay_tag;
  logic [PORTS-1:0][TIME_W-1:0]   ptm_gray;

  // centre
  logic [PORTS-1:0][TIME_W-1:0]   slice_offset;
  logic [TIME_W-1:0]              offset;
  logic [TIME_W-1:0]              prev_offset;
  logic [TIME_W-1:0]              load_raw;
  logic                           load_recent;
  logic [TIME_W-1:0]              pon_time;
  logic [PORTS-1:0]               centre_lane_valid;
  logic [PORTS-1:0][REPORT_W-1:0] centre_lane_report;
  logic [PORTS-1:0]               centre_credit;

  // AHB unit
  logic                           ahb_cfg_send;
  logic [CFG_W-1:0]               ahb_cfg_data;
  logic                           ahb_host_cmd;
  logic [2:0]                     ahb_host_port;
  logic [ONU_W-1:0]               ahb_host_onu;
  logic                           ahb_host_inval;
  logic                           ahb_host_read;
  logic                           ahb_read_done;
  logic                           ahb_read_valid;
  logic [CTX_W-1:0]               ahb_read_ctx;
  logic                           ahb_ptm_ready;
  logic [TIME_W-1:0]              ahb_pon_time;
  logic [PORTS-1:0]               count_burst;
  logic [PORTS-1:0]               count_state;
  logic [PORTS-1:0]               count_nodelim;
  logic [PORTS-1:0]               count_discard;

  // strip, one register stage a slice
  logic                           cfg_send_chain [PORTS];
  logic [CFG_W-1:0]               cfg_data_chain [PORTS];
  logic                           host_cmd_chain [PORTS];
  logic [2:0]                     host_port_chain [PORTS];
  logic [ONU_W-1:0]               host_onu_chain [PORTS];
  logic                           host_inval_chain [PORTS];
  logic                           host_read_chain [PORTS];
  logic [PORTS-1:0]               read_beat_chain;
  logic [PORTS-1:0]               read_first_chain;
  logic [PORTS-1:0]               read_valid_chain;
  logic [PORTS-1:0][31:0]         read_data_chain;
  logic [KINDS*PORTS-1:0]         count_chain [PORTS];
  logic [PORTS-1:0]               active_chain [PORTS];

  // core reset, synchronized at the centre; pipelines of one depth to the slices, the centre and
  // the AHB unit make all core logic leave reset on the same edge. a pipe's hold is high while any
  // of its stages is, and keeps the ready registers and the AHB bridge shut until that edge.
  bmrx_rst_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_n_raw (core_rst_n),
    .rst       (core_rst)
  );

  top_rst_pipe #(
    .DEPTH (RST_DEPTH)
  ) u_rst_pipe_centre (
    .clk    (clk_core),
    .rst_in (core_rst),
    .rst    (centre_rst),
    .hold   (centre_hold)
  );

  top_rst_pipe #(
    .DEPTH (RST_DEPTH)
  ) u_rst_pipe_ahb (
    .clk    (clk_core),
    .rst_in (core_rst),
    .rst    (ahb_rst),
    .hold   (ahb_hold)
  );

  assign port_rst_n = ~slice_rst;

  // PON time and report stream
  top_pon_time u_pon_time (
    .clk          (clk_core),
    .rst          (centre_rst),
    .ready_hold   (centre_hold),
    .slice_rst    (slice_rst),
    .ptm_valid    (ptm_valid),
    .ptm_ready    (ptm_ready),
    .ptm_time     (ptm_time),
    .ptm_gray     (ptm_gray),
    .slice_offset (slice_offset),
    .offset       (offset),
    .prev_offset  (prev_offset),
    .load_raw     (load_raw),
    .load_recent  (load_recent),
    .pon_time     (pon_time)
  );

  top_report_arb #(
    .REPORT_W (REPORT_W)
  ) u_report_arb (
    .clk           (clk_core),
    .rst           (centre_rst),
    .lane_valid    (centre_lane_valid),
    .lane_report   (centre_lane_report),
    .credit_return (centre_credit),
    .offset        (offset),
    .prev_offset   (prev_offset),
    .load_raw      (load_raw),
    .load_recent   (load_recent),
    .rpt_valid     (rpt_valid),
    .rpt_port      (rpt_port),
    .rpt_onu       (rpt_onu),
    .rpt_stamp     (rpt_stamp),
    .rpt_flags     (rpt_flags),
    .rpt_acq       (rpt_acq),
    .rpt_margin    (rpt_margin)
  );

  // status toward the west end
  top_pipe #(
    .W     (1 + TIME_W),
    .DEPTH (2)
  ) u_status_pipe (
    .clk (clk_core),
    .rst ({slice_rst[0], slice_rst[2]}),
    .d   ({ptm_ready, pon_time}),
    .q   ({ahb_ptm_ready, ahb_pon_time})
  );

  // host read beats
  top_read_gather u_read_gather (
    .clk        (clk_core),
    .rst        (ahb_rst),
    .beat       (read_beat_chain[0]),
    .first      (read_first_chain[0]),
    .valid      (read_valid_chain[0]),
    .data       (read_data_chain[0]),
    .read_done  (ahb_read_done),
    .read_valid (ahb_read_valid),
    .read_ctx   (ahb_read_ctx)
  );

  // registers at the west end
  top_ahb_regs u_ahb_regs (
    .clk_fabric      (clk_fabric),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .clk_core        (clk_core),
    .core_rst        (ahb_rst),
    .core_hold       (ahb_hold),
    .cfg_send        (ahb_cfg_send),
    .cfg_data        (ahb_cfg_data),
    .host_cmd        (ahb_host_cmd),
    .host_port       (ahb_host_port),
    .host_onu        (ahb_host_onu),
    .host_inval      (ahb_host_inval),
    .host_read       (ahb_host_read),
    .host_read_done  (ahb_read_done),
    .host_read_ctx   (ahb_read_ctx),
    .host_read_valid (ahb_read_valid),
    .rx_active       (active_chain[0]),
    .ptm_ready       (ahb_ptm_ready),
    .pon_time        (ahb_pon_time),
    .count_burst     (count_burst),
    .count_state     (count_state),
    .count_nodelim   (count_nodelim),
    .count_discard   (count_discard)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_count
    assign count_burst[p] = count_chain[0][KINDS*p];
    assign count_state[p] = count_chain[0][KINDS*p+1];
    assign count_nodelim[p] = count_chain[0][KINDS*p+2];
    assign count_discard[p] = count_chain[0][KINDS*p+3];
  end

  // slices, west to east
  for (genvar p = 0; p < PORTS; p++) begin : g_slice
    localparam int EAST_PORTS = PORTS - 1 - p;
    localparam int HALF_PITCHES = (2 * p + 1 > PORTS) ? 2 * p + 1 - PORTS : PORTS - 2 * p - 1;

    logic                   west_cfg_send;
    logic [CFG_W-1:0]       west_cfg_data;
    logic                   west_host_cmd;
    logic [2:0]             west_host_port;
    logic [ONU_W-1:0]       west_host_onu;
    logic                   west_host_inval;
    logic                   west_host_read;
    logic                   east_read_beat;
    logic                   east_read_first;
    logic                   east_read_valid;
    logic [31:0]            east_read_data;
    logic [KINDS*(EAST_PORTS > 0 ? EAST_PORTS : 1)-1:0] east_count;
    logic [(EAST_PORTS > 0 ? EAST_PORTS : 1)-1:0]       east_active;
    logic                   host_inval;
    logic                   host_read;
    logic [ONU_W-1:0]       host_onu;
    logic                   seed_read;
    logic                   deliver;
    logic [CTX_W-1:0]       read_ctx;
    logic                   read_ctx_valid;
    logic                   read_inval;
    logic                   read_busy;
    logic                   host_issue;
    logic                   host_beat;
    logic                   host_first;
    logic                   host_valid;
    logic [31:0]            host_data;
    logic                   report_pop;
    logic                   list_valid;
    logic [ONU_W-1:0]       list_onu;
    logic                   list_discard;
    logic                   wb_write_state;
    logic                   wb_write_stats;
    logic [ONU_W-1:0]       wb_onu;
    logic [CTX_W-1:0]       wb_ctx;
    logic [KINDS-1:0]       count_pulse;
    logic                   lane_valid;
    logic [REPORT_W-1:0]    lane_report;
    logic                   credit_return;

    top_rst_pipe #(
      .DEPTH (RST_DEPTH)
    ) u_rst_pipe (
      .clk    (clk_core),
      .rst_in (core_rst),
      .rst    (slice_rst[p]),
      .hold   (slice_hold[p])
    );

    // neighbours
    if (p == 0) begin : g_west_end
      assign west_cfg_send = ahb_cfg_send;
      assign west_cfg_data = ahb_cfg_data;
      assign west_host_cmd = ahb_host_cmd;
      assign west_host_port = ahb_host_port;
      assign west_host_onu = ahb_host_onu;
      assign west_host_inval = ahb_host_inval;
      assign west_host_read = ahb_host_read;
    end else begin : g_west
      assign west_cfg_send = cfg_send_chain[p-1];
      assign west_cfg_data = cfg_data_chain[p-1];
      assign west_host_cmd = host_cmd_chain[p-1];
      assign west_host_port = host_port_chain[p-1];
      assign west_host_onu = host_onu_chain[p-1];
      assign west_host_inval = host_inval_chain[p-1];
      assign west_host_read = host_read_chain[p-1];
    end

    if (EAST_PORTS == 0) begin : g_east_end
      assign east_read_beat = 1'b0;
      assign east_read_first = 1'b0;
      assign east_read_valid = 1'b0;
      assign east_read_data = '0;
      assign east_count = '0;
      assign east_active = '0;
    end else begin : g_east
      assign east_read_beat = read_beat_chain[p+1];
      assign east_read_first = read_first_chain[p+1];
      assign east_read_valid = read_valid_chain[p+1];
      assign east_read_data = read_data_chain[p+1];
      assign east_count = count_chain[p+1][KINDS*EAST_PORTS-1:0];
      assign east_active = active_chain[p+1][EAST_PORTS-1:0];
    end

    top_slice_stage #(
      .PORT (p)
    ) u_stage (
      .clk              (clk_core),
      .rst              (slice_rst[p]),
      .scan_en          (scan_en),
      .cfg_send_in      (west_cfg_send),
      .cfg_data_in      (west_cfg_data),
      .cfg_send_out     (cfg_send_chain[p]),
      .cfg_data_out     (cfg_data_chain[p]),
      .cfg_valid        (cfg_valid[p]),
      .cfg_ready        (cfg_ready[p]),
      .cfg_data         (cfg_data[p]),
      .host_cmd_in      (west_host_cmd),
      .host_port_in     (west_host_port),
      .host_onu_in      (west_host_onu),
      .host_inval_in    (west_host_inval),
      .host_read_in     (west_host_read),
      .host_cmd_out     (host_cmd_chain[p]),
      .host_port_out    (host_port_chain[p]),
      .host_onu_out     (host_onu_chain[p]),
      .host_inval_out   (host_inval_chain[p]),
      .host_read_out    (host_read_chain[p]),
      .host_inval       (host_inval),
      .host_read        (host_read),
      .host_onu         (host_onu),
      .read_beat_in     (east_read_beat),
      .read_first_in    (east_read_first),
      .read_valid_in    (east_read_valid),
      .read_data_in     (east_read_data),
      .local_beat       (host_beat),
      .local_first      (host_first),
      .local_valid      (host_valid),
      .local_data       (host_data),
      .read_beat_out    (read_beat_chain[p]),
      .read_first_out   (read_first_chain[p]),
      .read_valid_out   (read_valid_chain[p]),
      .read_data_out    (read_data_chain[p]),
      .count_in         (east_count),
      .count_local      (count_pulse),
      .count_out        (count_chain[p][KINDS*(EAST_PORTS+1)-1:0]),
      .active_in        (east_active),
      .rx_active        (rx_active[p]),
      .active_out       (active_chain[p][EAST_PORTS:0])
    );

    top_grant_seq u_grant_seq (
      .clk            (clk_core),
      .rst            (slice_rst[p]),
      .ready_hold     (slice_hold[p]),
      .scan_en        (scan_en),
      .rx_active      (rx_active[p]),
      .offset         (slice_offset[p]),
      .gnt_valid      (gnt_valid[p]),
      .gnt_ready      (gnt_ready[p]),
      .gnt_onu        (gnt_onu[ONU_W*p +: ONU_W]),
      .gnt_start      (gnt_start[TIME_W*p +: TIME_W]),
      .gnt_len        (gnt_len[LEN_W*p +: LEN_W]),
      .seed_read      (seed_read),
      .deliver        (deliver),
      .read_ctx       (read_ctx),
      .read_ctx_valid (read_ctx_valid),
      .read_inval     (read_inval),
      .read_busy      (read_busy),
      .host_issue     (host_issue),
      .host_inval     (host_inval),
      .host_onu       (host_onu),
      .wb_write_stats (wb_write_stats),
      .wb_onu         (wb_onu),
      .report_pop     (report_pop),
      .list_valid     (list_valid),
      .list_onu       (list_onu),
      .list_discard   (list_discard),
      .seed_valid     (seed_valid[p]),
      .seed_ready     (seed_ready[p]),
      .seed_onu       (seed_onu[p]),
      .seed_start     (seed_start[p]),
      .seed_len       (seed_len[p]),
      .seed_ctx_valid (seed_ctx_valid[p]),
      .seed_inval     (seed_inval[p]),
      .seed_ctx       (seed_ctx[p])
    );

    top_ctx_mem u_ctx_mem (
      .clk            (clk_core),
      .rst            (slice_rst[p]),
      .scan_en        (scan_en),
      .seed_read      (seed_read),
      .seed_onu       (seed_onu[p]),
      .deliver        (deliver),
      .seed_offer     (seed_valid[p]),
      .host_inval     (host_inval),
      .host_read      (host_read),
      .host_onu       (host_onu),
      .wb_accept      (report_pop),
      .wb_write_state (wb_write_state),
      .wb_write_stats (wb_write_stats),
      .wb_onu         (wb_onu),
      .wb_ctx         (wb_ctx),
      .read_ctx       (read_ctx),
      .read_busy      (read_busy),
      .host_issue     (host_issue),
      .host_beat      (host_beat),
      .host_first     (host_first),
      .host_valid     (host_valid),
      .host_data      (host_data),
      .seed_ctx_valid (read_ctx_valid),
      .seed_inval     (read_inval)
    );

    top_writeback #(
      .REPORT_W (REPORT_W)
    ) u_writeback (
      .clk             (clk_core),
      .rst             (slice_rst[p]),
      .rx_active       (rx_active[p]),
      .rpt_valid       (port_rpt_valid[p]),
      .rpt_ready       (port_rpt_ready[p]),
      .rpt_onu         (port_rpt_onu[p]),
      .rpt_stamp       (port_rpt_stamp[p]),
      .rpt_flags       (port_rpt_flags[p]),
      .rpt_state_valid (port_rpt_state_valid[p]),
      .rpt_ctx         (port_rpt_ctx[p]),
      .report_pop      (report_pop),
      .list_valid      (list_valid),
      .list_onu        (list_onu),
      .list_discard    (list_discard),
      .host_inval      (host_inval),
      .host_onu        (host_onu),
      .wb_write_state  (wb_write_state),
      .wb_write_stats  (wb_write_stats),
      .wb_onu          (wb_onu),
      .wb_ctx          (wb_ctx),
      .count_pulse     (count_pulse),
      .lane_valid      (lane_valid),
      .lane_report     (lane_report),
      .credit_return   (credit_return)
    );

    top_out_pipe u_out_pipe (
      .clk            (clk_core),
      .rst            (slice_rst[p]),
      .port_pay_valid (port_pay_valid[p]),
      .port_pay_data  (port_pay_data[p]),
      .port_pay_tag   (port_pay_tag[p]),
      .pay_valid      (pay_valid[p]),
      .pay_data       (pay_data[LANES*p +: LANES]),
      .pay_tag        (pay_tag[TAG_W*p +: TAG_W])
    );

    // the outer two slices each side are over 200 um from the centre
    if (HALF_PITCHES > 3) begin : g_far
      logic [REPORT_W-1:0] lane_report_q;

      top_pipe #(
        .W     (1),
        .DEPTH (1)
      ) u_lane_pipe (
        .clk (clk_core),
        .rst (slice_rst[p]),
        .d   (lane_valid),
        .q   (centre_lane_valid[p])
      );

      // the centre's queue takes a report only with its valid bit, so the report stage loads only with one, behind a
      // clock gate
      always_ff @(posedge clk_core) begin
        if (slice_rst[p]) begin
          lane_report_q <= '0;
        end else if (lane_valid) begin
          lane_report_q <= lane_report;
        end
      end

      assign centre_lane_report[p] = lane_report_q;

      top_pipe #(
        .W     (1),
        .DEPTH (1)
      ) u_credit_pipe (
        .clk (clk_core),
        .rst (slice_rst[p]),
        .d   (centre_credit[p]),
        .q   (credit_return)
      );
    end else begin : g_near
      assign centre_lane_valid[p] = lane_valid;
      assign centre_lane_report[p] = lane_report;
      assign credit_return = centre_credit[p];
    end
  end

  // partitions
  bmrx_port u_port0 (
    .rx_clk          (rx_clk0),
    .rx_rst_n        (rx_rst0_n),
    .rx_data         (rx_data0),
    .clk_core        (clk_core),
    .core_rst_n      (port_rst_n[0]),
    .rx_active       (rx_active[0]),
    .seed_valid      (seed_valid[0]),
    .seed_ready      (seed_ready[0]),
    .seed_onu        (seed_onu[0]),
    .seed_start      (seed_start[0]),
    .seed_len        (seed_len[0]),
    .seed_ctx_valid  (seed_ctx_valid[0]),
    .seed_inval      (seed_inval[0]),
    .seed_ctx        (seed_ctx[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_ready       (cfg_ready[0]),
    .cfg_data        (cfg_data[0]),
    .rpt_valid       (port_rpt_valid[0]),
    .rpt_ready       (port_rpt_ready[0]),
    .rpt_onu         (port_rpt_onu[0]),
    .rpt_stamp       (port_rpt_stamp[0]),
    .rpt_flags       (port_rpt_flags[0]),
    .rpt_state_valid (port_rpt_state_valid[0]),
    .rpt_ctx         (port_rpt_ctx[0]),
    .pay_valid       (port_pay_valid[0]),
    .pay_data        (port_pay_data[0]),
    .pay_tag         (port_pay_tag[0]),
    .ptm_gray        (ptm_gray[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  bmrx_port u_port1 (
    .rx_clk          (rx_clk1),
    .rx_rst_n        (rx_rst1_n),
    .rx_data         (rx_data1),
    .clk_core        (clk_core),
    .core_rst_n      (port_rst_n[1]),
    .rx_active       (rx_active[1]),
    .seed_valid      (seed_valid[1]),
    .seed_ready      (seed_ready[1]),
    .seed_onu        (seed_onu[1]),
    .seed_start      (seed_start[1]),
    .seed_len        (seed_len[1]),
    .seed_ctx_valid  (seed_ctx_valid[1]),
    .seed_inval      (seed_inval[1]),
    .seed_ctx        (seed_ctx[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_ready       (cfg_ready[1]),
    .cfg_data        (cfg_data[1]),
    .rpt_valid       (port_rpt_valid[1]),
    .rpt_ready       (port_rpt_ready[1]),
    .rpt_onu         (port_rpt_onu[1]),
    .rpt_stamp       (port_rpt_stamp[1]),
    .rpt_flags       (port_rpt_flags[1]),
    .rpt_state_valid (port_rpt_state_valid[1]),
    .rpt_ctx         (port_rpt_ctx[1]),
    .pay_valid       (port_pay_valid[1]),
    .pay_data        (port_pay_data[1]),
    .pay_tag         (port_pay_tag[1]),
    .ptm_gray        (ptm_gray[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  bmrx_port u_port2 (
    .rx_clk          (rx_clk2),
    .rx_rst_n        (rx_rst2_n),
    .rx_data         (rx_data2),
    .clk_core        (clk_core),
    .core_rst_n      (port_rst_n[2]),
    .rx_active       (rx_active[2]),
    .seed_valid      (seed_valid[2]),
    .seed_ready      (seed_ready[2]),
    .seed_onu        (seed_onu[2]),
    .seed_start      (seed_start[2]),
    .seed_len        (seed_len[2]),
    .seed_ctx_valid  (seed_ctx_valid[2]),
    .seed_inval      (seed_inval[2]),
    .seed_ctx        (seed_ctx[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_ready       (cfg_ready[2]),
    .cfg_data        (cfg_data[2]),
    .rpt_valid       (port_rpt_valid[2]),
    .rpt_ready       (port_rpt_ready[2]),
    .rpt_onu         (port_rpt_onu[2]),
    .rpt_stamp       (port_rpt_stamp[2]),
    .rpt_flags       (port_rpt_flags[2]),
    .rpt_state_valid (port_rpt_state_valid[2]),
    .rpt_ctx         (port_rpt_ctx[2]),
    .pay_valid       (port_pay_valid[2]),
    .pay_data        (port_pay_data[2]),
    .pay_tag         (port_pay_tag[2]),
    .ptm_gray        (ptm_gray[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  bmrx_port u_port3 (
    .rx_clk          (rx_clk3),
    .rx_rst_n        (rx_rst3_n),
    .rx_data         (rx_data3),
    .clk_core        (clk_core),
    .core_rst_n      (port_rst_n[3]),
    .rx_active       (rx_active[3]),
    .seed_valid      (seed_valid[3]),
    .seed_ready      (seed_ready[3]),
    .seed_onu        (seed_onu[3]),
    .seed_start      (seed_start[3]),
    .seed_len        (seed_len[3]),
    .seed_ctx_valid  (seed_ctx_valid[3]),
    .seed_inval      (seed_inval[3]),
    .seed_ctx        (seed_ctx[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_ready       (cfg_ready[3]),
    .cfg_data        (cfg_data[3]),
    .rpt_valid       (port_rpt_valid[3]),
    .rpt_ready       (port_rpt_ready[3]),
    .rpt_onu         (port_rpt_onu[3]),
    .rpt_stamp       (port_rpt_stamp[3]),
    .rpt_flags       (port_rpt_flags[3]),
    .rpt_state_valid (port_rpt_state_valid[3]),
    .rpt_ctx         (port_rpt_ctx[3]),
    .pay_valid       (port_pay_valid[3]),
    .pay_data        (port_pay_data[3]),
    .pay_tag         (port_pay_tag[3]),
    .ptm_gray        (ptm_gray[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  bmrx_port u_port4 (
    .rx_clk          (rx_clk4),
    .rx_rst_n        (rx_rst4_n),
    .rx_data         (rx_data4),
    .clk_core        (clk_core),
    .core_rst_n      (port_rst_n[4]),
    .rx_active       (rx_active[4]),
    .seed_valid      (seed_valid[4]),
    .seed_ready      (seed_ready[4]),
    .seed_onu        (seed_onu[4]),
    .seed_start      (seed_start[4]),
    .seed_len        (seed_len[4]),
    .seed_ctx_valid  (seed_ctx_valid[4]),
    .seed_inval      (seed_inval[4]),
    .seed_ctx        (seed_ctx[4]),
    .cfg_valid       (cfg_valid[4]),
    .cfg_ready       (cfg_ready[4]),
    .cfg_data        (cfg_data[4]),
    .rpt_valid       (port_rpt_valid[4]),
    .rpt_ready       (port_rpt_ready[4]),
    .rpt_onu         (port_rpt_onu[4]),
    .rpt_stamp       (port_rpt_stamp[4]),
    .rpt_flags       (port_rpt_flags[4]),
    .rpt_state_valid (port_rpt_state_valid[4]),
    .rpt_ctx         (port_rpt_ctx[4]),
    .pay_valid       (port_pay_valid[4]),
    .pay_data        (port_pay_data[4]),
    .pay_tag         (port_pay_tag[4]),
    .ptm_gray        (ptm_gray[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  bmrx_port u_port5 (
    .rx_clk          (rx_clk5),
    .rx_rst_n        (rx_rst5_n),
    .rx_data         (rx_data5),
    .clk_core        (clk_core),
    .core_rst_n      (port_rst_n[5]),
    .rx_active       (rx_active[5]),
    .seed_valid      (seed_valid[5]),
    .seed_ready      (seed_ready[5]),
    .seed_onu        (seed_onu[5]),
    .seed_start      (seed_start[5]),
    .seed_len        (seed_len[5]),
    .seed_ctx_valid  (seed_ctx_valid[5]),
    .seed_inval      (seed_inval[5]),
    .seed_ctx        (seed_ctx[5]),
    .cfg_valid       (cfg_valid[5]),
    .cfg_ready       (cfg_ready[5]),
    .cfg_data        (cfg_data[5]),
    .rpt_valid       (port_rpt_valid[5]),
    .rpt_ready       (port_rpt_ready[5]),
    .rpt_onu         (port_rpt_onu[5]),
    .rpt_stamp       (port_rpt_stamp[5]),
    .rpt_flags       (port_rpt_flags[5]),
    .rpt_state_valid (port_rpt_state_valid[5]),
    .rpt_ctx         (port_rpt_ctx[5]),
    .pay_valid       (port_pay_valid[5]),
    .pay_data        (port_pay_data[5]),
    .pay_tag         (port_pay_tag[5]),
    .ptm_gray        (ptm_gray[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10])
  );

  bmrx_port u_port6 (
    .rx_clk          (rx_clk6),
    .rx_rst_n        (rx_rst6_n),
    .rx_data         (rx_data6),
    .clk_core        (clk_core),
    .core_rst_n      (port_rst_n[6]),
    .rx_active       (rx_active[6]),
    .seed_valid      (seed_valid[6]),
    .seed_ready      (seed_ready[6]),
    .seed_onu        (seed_onu[6]),
    .seed_start      (seed_start[6]),
    .seed_len        (seed_len[6]),
    .seed_ctx_valid  (seed_ctx_valid[6]),
    .seed_inval      (seed_inval[6]),
    .seed_ctx        (seed_ctx[6]),
    .cfg_valid       (cfg_valid[6]),
    .cfg_ready       (cfg_ready[6]),
    .cfg_data        (cfg_data[6]),
    .rpt_valid       (port_rpt_valid[6]),
    .rpt_ready       (port_rpt_ready[6]),
    .rpt_onu         (port_rpt_onu[6]),
    .rpt_stamp       (port_rpt_stamp[6]),
    .rpt_flags       (port_rpt_flags[6]),
    .rpt_state_valid (port_rpt_state_valid[6]),
    .rpt_ctx         (port_rpt_ctx[6]),
    .pay_valid       (port_pay_valid[6]),
    .pay_data        (port_pay_data[6]),
    .pay_tag         (port_pay_tag[6]),
    .ptm_gray        (ptm_gray[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12])
  );

  bmrx_port u_port7 (
    .rx_clk          (rx_clk7),
    .rx_rst_n        (rx_rst7_n),
    .rx_data         (rx_data7),
    .clk_core        (clk_core),
    .core_rst_n      (port_rst_n[7]),
    .rx_active       (rx_active[7]),
    .seed_valid      (seed_valid[7]),
    .seed_ready      (seed_ready[7]),
    .seed_onu        (seed_onu[7]),
    .seed_start      (seed_start[7]),
    .seed_len        (seed_len[7]),
    .seed_ctx_valid  (seed_ctx_valid[7]),
    .seed_inval      (seed_inval[7]),
    .seed_ctx        (seed_ctx[7]),
    .cfg_valid       (cfg_valid[7]),
    .cfg_ready       (cfg_ready[7]),
    .cfg_data        (cfg_data[7]),
    .rpt_valid       (port_rpt_valid[7]),
    .rpt_ready       (port_rpt_ready[7]),
    .rpt_onu         (port_rpt_onu[7]),
    .rpt_stamp       (port_rpt_stamp[7]),
    .rpt_flags       (port_rpt_flags[7]),
    .rpt_state_valid (port_rpt_state_valid[7]),
    .rpt_ctx         (port_rpt_ctx[7]),
    .pay_valid       (port_pay_valid[7]),
    .pay_data        (port_pay_data[7]),
    .pay_tag         (port_pay_tag[7]),
    .ptm_gray        (ptm_gray[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14])
  );

  // the top's own chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:PORTS*PORT_CHAINS] = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[TOP_CHAINS-1:PORTS*PORT_CHAINS];

endmodule
