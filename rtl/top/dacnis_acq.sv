// Dacnis-ACQ top level
module dacnis_acq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        sym0_valid,
  output logic        sym0_ready,
  input  logic [15:0] sym0_data,
  input  logic [6:0]  sym0_tag,
  input  logic        sym0_start,
  input  logic        sym1_valid,
  output logic        sym1_ready,
  input  logic [15:0] sym1_data,
  input  logic [6:0]  sym1_tag,
  input  logic        sym1_start,
  input  logic        sym2_valid,
  output logic        sym2_ready,
  input  logic [15:0] sym2_data,
  input  logic [6:0]  sym2_tag,
  input  logic        sym2_start,
  input  logic        sym3_valid,
  output logic        sym3_ready,
  input  logic [15:0] sym3_data,
  input  logic [6:0]  sym3_tag,
  input  logic        sym3_start,
  output logic        log_tvalid,
  input  logic        log_tready,
  output logic [63:0] log_tdata,
  output logic        log_tlast,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0] scan_out
);

  logic         core_rst_n;
  logic         apb_rst_n;

  logic [3:0]   sym_ready;
  logic [3:0]   lane_sym_valid;
  logic [63:0]  lane_sym_data;
  logic [27:0]  lane_sym_tag;
  logic [3:0]   lane_sym_start;
  logic [3:0]   lane_time_sync;
  logic [47:0]  time_base;

  logic [3:0]   ctx_req_valid;
  logic [27:0]  ctx_req_tag;
  logic [3:0]   ctx_req_ready;
  logic [3:0]   ctx_rsp_valid;
  logic [127:0] ctx_rsp_data;

  logic [3:0]   rpt_valid;
  logic [3:0]   rpt_last;
  logic [127:0] rpt_data;
  logic [3:0]   rpt_ready;

  logic [3:0]   cfg_valid;
  logic [3:0]   cfg_write;
  logic [31:0]  cfg_addr;
  logic [127:0] cfg_wdata;
  logic [3:0]   cfg_ready;
  logic [127:0] cfg_rdata;

  logic         rec_valid;
  logic [1:0]   rec_lane;
  logic [191:0] rec_beats;
  logic         sched_done;
  logic         stats_done;
  logic         log_done;

  logic         core_req;
  logic         core_write;
  logic [11:0]  core_addr;
  logic [31:0]  core_wdata;
  logic         core_rsp;
  logic [31:0]  core_rdata;

  logic         sched_enable;
  logic         log_enable;
  logic         stats_enable;
  logic [31:0]  interval;
  logic         drops_clear;
  logic [9:0]   log_fill;
  logic [31:0]  log_drops;
  logic [3:0]   owned_valid;

  logic         ctx_sw_req;
  logic         ctx_sw_write;
  logic [8:0]   ctx_sw_addr;
  logic [63:0]  ctx_sw_wdata;
  logic         ctx_sw_ack;
  logic [63:0]  ctx_sw_rdata;
  logic         stats_sw_req;
  logic         stats_sw_write;
  logic [8:0]   stats_sw_addr;
  logic [63:0]  stats_sw_wdata;
  logic         stats_sw_ack;
  logic [63:0]  stats_sw_rdata;
  logic         log_sw_req;
  logic         log_sw_write;
  logic [8:0]   log_sw_addr;
  logic [63:0]  log_sw_wdata;
  logic         log_sw_ack;
  logic [63:0]  log_sw_rdata;

  // resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_pin_n (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // symbol streams
  top_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sym_valid      ({sym3_valid, sym2_valid, sym1_valid, sym0_valid}),
    .sym_data       ({sym3_data, sym2_data, sym1_data, sym0_data}),
    .sym_tag        ({sym3_tag, sym2_tag, sym1_tag, sym0_tag}),
    .sym_start      ({sym3_start, sym2_start, sym1_start, sym0_start}),
    .sym_ready      (sym_ready),
    .lane_sym_valid (lane_sym_valid),
    .lane_sym_data  (lane_sym_data),
    .lane_sym_tag   (lane_sym_tag),
    .lane_sym_start (lane_sym_start),
    .lane_time_sync (lane_time_sync),
    .time_base      (time_base)
  );

  assign sym0_ready = sym_ready[0];
  assign sym1_ready = sym_ready[1];
  assign sym2_ready = sym_ready[2];
  assign sym3_ready = sym_ready[3];

  // lanes
  // The lanes' own sym_ready equals the top's and is not used. Each lane's
  // four scan chains run from scan_in[4l+3:4l] to scan_out[4l+3:4l]; the
  // top's own chains on bits 20 to 16 are stitched by the flow.
  /* verilator lint_off PINCONNECTEMPTY */
  acq_lane u_lane0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .time_sync     (lane_time_sync[0]),
    .sym_valid     (lane_sym_valid[0]),
    .sym_ready     (),
    .sym_data      (lane_sym_data[15:0]),
    .sym_tag       (lane_sym_tag[6:0]),
    .sym_start     (lane_sym_start[0]),
    .ctx_req_valid (ctx_req_valid[0]),
    .ctx_req_ready (ctx_req_ready[0]),
    .ctx_req_tag   (ctx_req_tag[6:0]),
    .ctx_rsp_valid (ctx_rsp_valid[0]),
    .ctx_rsp_data  (ctx_rsp_data[31:0]),
    .rpt_valid     (rpt_valid[0]),
    .rpt_ready     (rpt_ready[0]),
    .rpt_last      (rpt_last[0]),
    .rpt_data      (rpt_data[31:0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[7:0]),
    .cfg_wdata     (cfg_wdata[31:0]),
    .cfg_ready     (cfg_ready[0]),
    .cfg_rdata     (cfg_rdata[31:0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  acq_lane u_lane1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .time_sync     (lane_time_sync[1]),
    .sym_valid     (lane_sym_valid[1]),
    .sym_ready     (),
    .sym_data      (lane_sym_data[31:16]),
    .sym_tag       (lane_sym_tag[13:7]),
    .sym_start     (lane_sym_start[1]),
    .ctx_req_valid (ctx_req_valid[1]),
    .ctx_req_ready (ctx_req_ready[1]),
    .ctx_req_tag   (ctx_req_tag[13:7]),
    .ctx_rsp_valid (ctx_rsp_valid[1]),
    .ctx_rsp_data  (ctx_rsp_data[63:32]),
    .rpt_valid     (rpt_valid[1]),
    .rpt_ready     (rpt_ready[1]),
    .rpt_last      (rpt_last[1]),
    .rpt_data      (rpt_data[63:32]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[15:8]),
    .cfg_wdata     (cfg_wdata[63:32]),
    .cfg_ready     (cfg_ready[1]),
    .cfg_rdata     (cfg_rdata[63:32]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  acq_lane u_lane2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .time_sync     (lane_time_sync[2]),
    .sym_valid     (lane_sym_valid[2]),
    .sym_ready     (),
    .sym_data      (lane_sym_data[47:32]),
    .sym_tag       (lane_sym_tag[20:14]),
    .sym_start     (lane_sym_start[2]),
    .ctx_req_valid (ctx_req_valid[2]),
    .ctx_req_ready (ctx_req_ready[2]),
    .ctx_req_tag   (ctx_req_tag[20:14]),
    .ctx_rsp_valid (ctx_rsp_valid[2]),
    .ctx_rsp_data  (ctx_rsp_data[95:64]),
    .rpt_valid     (rpt_valid[2]),
    .rpt_ready     (rpt_ready[2]),
    .rpt_last      (rpt_last[2]),
    .rpt_data      (rpt_data[95:64]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[23:16]),
    .cfg_wdata     (cfg_wdata[95:64]),
    .cfg_ready     (cfg_ready[2]),
    .cfg_rdata     (cfg_rdata[95:64]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  acq_lane u_lane3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .time_sync     (lane_time_sync[3]),
    .sym_valid     (lane_sym_valid[3]),
    .sym_ready     (),
    .sym_data      (lane_sym_data[63:48]),
    .sym_tag       (lane_sym_tag[27:21]),
    .sym_start     (lane_sym_start[3]),
    .ctx_req_valid (ctx_req_valid[3]),
    .ctx_req_ready (ctx_req_ready[3]),
    .ctx_req_tag   (ctx_req_tag[27:21]),
    .ctx_rsp_valid (ctx_rsp_valid[3]),
    .ctx_rsp_data  (ctx_rsp_data[127:96]),
    .rpt_valid     (rpt_valid[3]),
    .rpt_ready     (rpt_ready[3]),
    .rpt_last      (rpt_last[3]),
    .rpt_data      (rpt_data[127:96]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[31:24]),
    .cfg_wdata     (cfg_wdata[127:96]),
    .cfg_ready     (cfg_ready[3]),
    .cfg_rdata     (cfg_rdata[127:96]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign scan_out[20:16] = '0;

  // report path
  top_rpt u_report (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rpt_valid  (rpt_valid),
    .rpt_last   (rpt_last),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready),
    .rec_valid  (rec_valid),
    .rec_lane   (rec_lane),
    .rec_beats  (rec_beats),
    .sched_done (sched_done),
    .stats_done (stats_done),
    .log_done   (log_done)
  );

  top_sched u_scheduler (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ctx_req_valid (ctx_req_valid),
    .ctx_req_tag   (ctx_req_tag),
    .ctx_req_ready (ctx_req_ready),
    .ctx_rsp_valid (ctx_rsp_valid),
    .ctx_rsp_data  (ctx_rsp_data),
    .rec_valid     (rec_valid),
    .rec_lane      (rec_lane),
    .rec_beats     (rec_beats),
    .sched_done    (sched_done),
    .time_base     (time_base),
    .enable        (sched_enable),
    .interval      (interval),
    .sw_req        (ctx_sw_req),
    .sw_write      (ctx_sw_write),
    .sw_addr       (ctx_sw_addr),
    .sw_wdata      (ctx_sw_wdata),
    .sw_ack        (ctx_sw_ack),
    .sw_rdata      (ctx_sw_rdata),
    .owned_valid   (owned_valid)
  );

  top_stats u_statistics (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rec_valid  (rec_valid),
    .rec_lane   (rec_lane),
    .rec_beats  (rec_beats),
    .stats_done (stats_done),
    .enable     (stats_enable),
    .sw_req     (stats_sw_req),
    .sw_write   (stats_sw_write),
    .sw_addr    (stats_sw_addr),
    .sw_wdata   (stats_sw_wdata),
    .sw_ack     (stats_sw_ack),
    .sw_rdata   (stats_sw_rdata)
  );

  top_log u_logger (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rec_valid   (rec_valid),
    .rec_lane    (rec_lane),
    .rec_beats   (rec_beats),
    .log_done    (log_done),
    .enable      (log_enable),
    .log_tvalid  (log_tvalid),
    .log_tready  (log_tready),
    .log_tdata   (log_tdata),
    .log_tlast   (log_tlast),
    .fill        (log_fill),
    .drops       (log_drops),
    .drops_clear (drops_clear),
    .sw_req      (log_sw_req),
    .sw_write    (log_sw_write),
    .sw_addr     (log_sw_addr),
    .sw_wdata    (log_sw_wdata),
    .sw_ack      (log_sw_ack),
    .sw_rdata    (log_sw_rdata)
  );

  // APB and registers
  top_apb u_apb (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_req    (core_req),
    .core_write  (core_write),
    .core_addr   (core_addr),
    .core_wdata  (core_wdata),
    .core_rsp    (core_rsp),
    .core_rdata  (core_rdata)
  );

  top_regs u_registers (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_rsp       (core_rsp),
    .core_rdata     (core_rdata),
    .sched_enable   (sched_enable),
    .log_enable     (log_enable),
    .stats_enable   (stats_enable),
    .interval       (interval),
    .drops_clear    (drops_clear),
    .log_fill       (log_fill),
    .log_drops      (log_drops),
    .owned_valid    (owned_valid),
    .time_base      (time_base),
    .ctx_sw_req     (ctx_sw_req),
    .ctx_sw_write   (ctx_sw_write),
    .ctx_sw_addr    (ctx_sw_addr),
    .ctx_sw_wdata   (ctx_sw_wdata),
    .ctx_sw_ack     (ctx_sw_ack),
    .ctx_sw_rdata   (ctx_sw_rdata),
    .stats_sw_req   (stats_sw_req),
    .stats_sw_write (stats_sw_write),
    .stats_sw_addr  (stats_sw_addr),
    .stats_sw_wdata (stats_sw_wdata),
    .stats_sw_ack   (stats_sw_ack),
    .stats_sw_rdata (stats_sw_rdata),
    .log_sw_req     (log_sw_req),
    .log_sw_write   (log_sw_write),
    .log_sw_addr    (log_sw_addr),
    .log_sw_wdata   (log_sw_wdata),
    .log_sw_ack     (log_sw_ack),
    .log_sw_rdata   (log_sw_rdata),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready),
    .cfg_rdata      (cfg_rdata)
  );

endmodule
