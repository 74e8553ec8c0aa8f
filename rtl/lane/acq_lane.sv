// Lane partition. The sequencer's phase hands the capture read port, the
// rotator and the score map to one unit at a time. Units that are not
// started hold their request lines low, so requests are merged with an OR
// and only addresses and data are selected by phase. scan_out is tied low
// and scan_in left open, since the flow stitches the chains.
module acq_lane #(
  parameter int DATAPATHS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        time_sync,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [15:0] sym_data,
  input  logic [6:0]  sym_tag,
  input  logic        sym_start,
  output logic        ctx_req_valid,
  input  logic        ctx_req_ready,
  output logic [6:0]  ctx_req_tag,
  input  logic        ctx_rsp_valid,
  input  logic [31:0] ctx_rsp_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic        rpt_last,
  output logic [31:0] rpt_data,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ready,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  assign scan_out = '0;

  // ingress and capture write
  logic [1:0]  cap_wr_req;
  logic [8:0]  cap_wr_addr;
  logic [31:0] cap_wr_data;
  logic [31:0] cap_wr_mask;
  logic [1:0]  filling;
  logic        window_full;
  logic        full_buffer;
  logic [47:0] window_stamp;
  logic        dropped;
  logic        capture_enable;
  logic [1:0]  buffer_held;
  logic        process_buffer;

  lane_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .time_sync     (time_sync),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .sym_tag       (sym_tag),
    .sym_start     (sym_start),
    .enable        (capture_enable),
    .buffer_held   (buffer_held),
    .select_buffer (process_buffer),
    .cap_wr_req    (cap_wr_req),
    .cap_wr_addr   (cap_wr_addr),
    .cap_wr_data   (cap_wr_data),
    .cap_wr_mask   (cap_wr_mask),
    .filling       (filling),
    .window_full   (window_full),
    .full_buffer   (full_buffer),
    .select_tag    (ctx_req_tag),
    .select_stamp  (window_stamp),
    .dropped       (dropped)
  );

  // sequencer
  logic        est_enable;
  logic        map_hold;
  logic [15:0] lock_threshold;
  logic [15:0] threshold;
  logic        corr_start;
  logic        corr_done;
  logic        peak_start;
  logic        peak_done;
  logic        peak_lock;
  logic        est_start;
  logic        est_done;
  logic        report_start;
  logic        report_done;
  logic        estimated;
  logic        phase_sweep;
  logic        phase_peak;
  logic        phase_est;
  logic        granted;
  logic [4:0]  status;
  logic        refused;
  logic        reported;

  lane_ctx u_ctx (
    .clk               (clk),
    .rst_n             (rst_n),
    .filling           (filling),
    .window_full       (window_full),
    .full_buffer       (full_buffer),
    .buffer_held       (buffer_held),
    .process_buffer    (process_buffer),
    .ctx_req_valid     (ctx_req_valid),
    .ctx_req_ready     (ctx_req_ready),
    .ctx_rsp_valid     (ctx_rsp_valid),
    .ctx_rsp_grant     (ctx_rsp_data[31]),
    .ctx_rsp_threshold (ctx_rsp_data[7:0]),
    .est_enable        (est_enable),
    .map_hold          (map_hold),
    .lock_threshold    (lock_threshold),
    .threshold         (threshold),
    .corr_start        (corr_start),
    .corr_done         (corr_done),
    .peak_start        (peak_start),
    .peak_done         (peak_done),
    .peak_lock         (peak_lock),
    .est_start         (est_start),
    .est_done          (est_done),
    .report_start      (report_start),
    .report_done       (report_done),
    .estimated         (estimated),
    .phase_sweep       (phase_sweep),
    .phase_peak        (phase_peak),
    .phase_est         (phase_est),
    .granted           (granted),
    .status            (status),
    .refused           (refused),
    .reported          (reported)
  );

  // shared resource nets
  logic        corr_cap_rd_req;
  logic [8:0]  corr_cap_rd_addr;
  logic        est_cap_rd_req;
  logic [8:0]  est_cap_rd_addr;
  logic        cap_rd_req;
  logic [8:0]  cap_rd_addr;
  logic [31:0] cap_rd_data;
  logic [31:0] cap0_rdata;
  logic [31:0] cap1_rdata;

  logic               corr_rot_load;
  logic [15:0]        corr_rot_start_phase;
  logic [15:0]        corr_rot_increment;
  logic               corr_rot_in_valid;
  logic signed [12:0] corr_rot_in_i;
  logic signed [12:0] corr_rot_in_q;
  logic               est_rot_load;
  logic [15:0]        est_rot_start_phase;
  logic [15:0]        est_rot_increment;
  logic               est_rot_in_valid;
  logic signed [12:0] est_rot_in_i;
  logic signed [12:0] est_rot_in_q;
  logic               rot_out_valid;
  logic signed [12:0] rot_out_i;
  logic signed [12:0] rot_out_q;

  logic        corr_score_wr;
  logic [8:0]  corr_score_addr;
  logic [31:0] corr_score_wdata;
  logic        peak_score_req;
  logic [8:0]  peak_score_addr;
  logic        est_score_req;
  logic        est_score_write;
  logic [8:0]  est_score_addr;
  logic [31:0] est_score_wdata;
  logic        regs_score_req;
  logic [8:0]  regs_score_addr;
  logic        score_req;
  logic        score_write;
  logic [8:0]  score_addr;
  logic [31:0] score_wdata;
  logic [31:0] score_rdata;

  // capture read port
  assign cap_rd_req = corr_cap_rd_req | est_cap_rd_req;
  assign cap_rd_addr = phase_est ? est_cap_rd_addr : corr_cap_rd_addr;
  assign cap_rd_data = process_buffer ? cap1_rdata : cap0_rdata;

  // capture buffers
  sram_512x32 u_cap0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (cap_wr_req[0] | (cap_rd_req & ~process_buffer)),
    .write      (cap_wr_req[0]),
    .address    (cap_wr_req[0] ? cap_wr_addr : cap_rd_addr),
    .write_data (cap_wr_data),
    .write_mask (cap_wr_mask),
    .read_data  (cap0_rdata)
  );

  sram_512x32 u_cap1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (cap_wr_req[1] | (cap_rd_req & process_buffer)),
    .write      (cap_wr_req[1]),
    .address    (cap_wr_req[1] ? cap_wr_addr : cap_rd_addr),
    .write_data (cap_wr_data),
    .write_mask (cap_wr_mask),
    .read_data  (cap1_rdata)
  );

  // rotator
  lane_rotator u_rotator (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (corr_rot_load | est_rot_load),
    .start_phase (phase_est ? est_rot_start_phase : corr_rot_start_phase),
    .increment   (phase_est ? est_rot_increment : corr_rot_increment),
    .in_valid    (corr_rot_in_valid | est_rot_in_valid),
    .in_i        (phase_est ? est_rot_in_i : corr_rot_in_i),
    .in_q        (phase_est ? est_rot_in_q : corr_rot_in_q),
    .out_valid   (rot_out_valid),
    .out_i       (rot_out_i),
    .out_q       (rot_out_q)
  );

  // score map
  assign score_req = corr_score_wr | peak_score_req | est_score_req | regs_score_req;
  assign score_write = phase_sweep | (phase_est & est_score_write);
  assign score_wdata = phase_est ? est_score_wdata : corr_score_wdata;

  always_comb begin
    if (phase_sweep)
      score_addr = corr_score_addr;
    else if (phase_peak)
      score_addr = peak_score_addr;
    else if (phase_est)
      score_addr = est_score_addr;
    else
      score_addr = regs_score_addr;
  end

  sram_512x32 u_score (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (score_req),
    .write      (score_write),
    .address    (score_addr),
    .write_data (score_wdata),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (score_rdata)
  );

  // correlator
  logic [15:0] sweep_cycles;

  lane_corr #(
    .DATAPATHS (DATAPATHS)
  ) u_corr (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .start           (corr_start),
    .done            (corr_done),
    .sweep_cycles    (sweep_cycles),
    .cap_rd_req      (corr_cap_rd_req),
    .cap_rd_addr     (corr_cap_rd_addr),
    .cap_rd_data     (cap_rd_data),
    .rot_load        (corr_rot_load),
    .rot_start_phase (corr_rot_start_phase),
    .rot_increment   (corr_rot_increment),
    .rot_in_valid    (corr_rot_in_valid),
    .rot_in_i        (corr_rot_in_i),
    .rot_in_q        (corr_rot_in_q),
    .rot_out_valid   (rot_out_valid),
    .rot_out_i       (rot_out_i),
    .rot_out_q       (rot_out_q),
    .score_wr        (corr_score_wr),
    .score_wr_addr   (corr_score_addr),
    .score_wr_data   (corr_score_wdata)
  );

  // peak picker
  logic [31:0]        best_score;
  logic [31:0]        second_score;
  logic [5:0]         best_offset;
  logic [2:0]         best_hyp;
  logic signed [15:0] coarse_freq;

  lane_peak u_peak (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (corr_start),
    .score_wr      (corr_score_wr),
    .score_wr_addr (corr_score_addr),
    .score_wr_data (corr_score_wdata),
    .start         (peak_start),
    .threshold     (threshold),
    .score_req     (peak_score_req),
    .score_addr    (peak_score_addr),
    .score_rdata   (score_rdata),
    .done          (peak_done),
    .lock          (peak_lock),
    .best_score    (best_score),
    .second_score  (second_score),
    .best_offset   (best_offset),
    .best_hyp      (best_hyp),
    .coarse_freq   (coarse_freq)
  );

  // estimator
  logic [6:0]         modcod;
  logic signed [15:0] freq;
  logic [15:0]        phase;
  logic signed [15:0] mer;

  lane_est u_est (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .start           (est_start),
    .offset          (best_offset),
    .coarse_freq     (coarse_freq),
    .done            (est_done),
    .modcod          (modcod),
    .freq            (freq),
    .phase           (phase),
    .mer             (mer),
    .cap_rd_req      (est_cap_rd_req),
    .cap_rd_addr     (est_cap_rd_addr),
    .cap_rd_data     (cap_rd_data),
    .rot_load        (est_rot_load),
    .rot_start_phase (est_rot_start_phase),
    .rot_increment   (est_rot_increment),
    .rot_in_valid    (est_rot_in_valid),
    .rot_in_i        (est_rot_in_i),
    .rot_in_q        (est_rot_in_q),
    .rot_out_valid   (rot_out_valid),
    .rot_out_i       (rot_out_i),
    .rot_out_q       (rot_out_q),
    .score_req       (est_score_req),
    .score_write     (est_score_write),
    .score_addr      (est_score_addr),
    .score_wdata     (est_score_wdata),
    .score_rdata     (score_rdata)
  );

  // report
  lane_report u_report (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (report_start),
    .done         (report_done),
    .tag          (ctx_req_tag),
    .stamp        (window_stamp),
    .lock         (peak_lock),
    .estimated    (estimated),
    .best_offset  (best_offset),
    .best_hyp     (best_hyp),
    .best_score   (best_score),
    .second_score (second_score),
    .modcod       (modcod),
    .freq         (freq),
    .phase        (phase),
    .mer          (mer),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_last     (rpt_last),
    .rpt_data     (rpt_data)
  );

  // registers
  lane_regs #(
    .DATAPATHS (DATAPATHS)
  ) u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready),
    .cfg_rdata      (cfg_rdata),
    .capture_enable (capture_enable),
    .est_enable     (est_enable),
    .map_hold       (map_hold),
    .lock_threshold (lock_threshold),
    .status         (status),
    .dropped        (dropped),
    .refused        (refused),
    .reported       (reported),
    .lock           (peak_lock),
    .sweep_cycles   (sweep_cycles),
    .map_free       (~granted),
    .score_req      (regs_score_req),
    .score_addr     (regs_score_addr),
    .score_rdata    (score_rdata)
  );

endmodule
