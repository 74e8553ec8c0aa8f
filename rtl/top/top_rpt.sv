// Report arbiter for the four lane report buses. When idle it picks the
// first lane with rpt_valid, counting from the lane after the one it served
// last, and takes that lane's whole six-beat record into the holding
// register. The record is then offered to the scheduler, the statistics and
// the log, and the next one is taken once all three have pulsed done.
module top_rpt (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   rpt_valid,
  input  logic [3:0]   rpt_last,
  input  logic [127:0] rpt_data,
  output logic [3:0]   rpt_ready,
  output logic         rec_valid,
  output logic [1:0]   rec_lane,
  output logic [191:0] rec_beats,
  input  logic         sched_done,
  input  logic         stats_done,
  input  logic         log_done
);

  logic [1:0]  candidate;
  logic [1:0]  choice;
  logic        taken;
  logic        last_taken;
  logic [2:0]  beat;
  logic [31:0] lane_data;
  logic        sched_seen;
  logic        stats_seen;
  logic        log_seen;
  logic        all_done;

  // round-robin choice
  always_comb begin
    choice = rec_lane;
    candidate = rec_lane;
    for (int step = 3; step >= 0; step--) begin
      candidate = rec_lane + 2'(step + 1);
      if (rpt_valid[candidate])
        choice = candidate;
    end
  end

  assign taken = |(rpt_valid & rpt_ready);
  assign last_taken = |(rpt_valid & rpt_ready & rpt_last);
  assign lane_data = rpt_data[32*rec_lane +: 32];

  // Lane select and beat handshake. rec_lane doubles as the pointer for the
  // round robin, and it resets to 3 so that lane 0 is served first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_ready <= '0;
      rec_lane <= 2'd3;
      rec_valid <= 1'b0;
      beat <= '0;
    end else if (rec_valid) begin
      if (all_done)
        rec_valid <= 1'b0;
    end else if (rpt_ready == '0) begin
      if (|rpt_valid) begin
        rpt_ready <= 4'b0001 << choice;
        rec_lane <= choice;
        beat <= '0;
      end
    end else if (taken) begin
      beat <= beat + 3'd1;
      if (last_taken) begin
        rpt_ready <= '0;
        rec_valid <= 1'b1;
      end
    end
  end

  // consumer completion
  assign all_done = (sched_seen | sched_done) & (stats_seen | stats_done) & (log_seen | log_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_seen <= 1'b0;
      stats_seen <= 1'b0;
      log_seen <= 1'b0;
    end else if (!rec_valid) begin
      sched_seen <= 1'b0;
      stats_seen <= 1'b0;
      log_seen <= 1'b0;
    end else begin
      sched_seen <= sched_seen | sched_done;
      stats_seen <= stats_seen | stats_done;
      log_seen <= log_seen | log_done;
    end
  end

  // holding register
  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      if (taken && beat == 3'(index))
        rec_beats[32*index +: 32] <= lane_data;
    end
  end

endmodule
