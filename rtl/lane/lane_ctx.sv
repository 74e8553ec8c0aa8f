// Window sequencer. While no granted window is in process, the lane asks the
// top for the context of the oldest full window's carrier, and a refused
// window is released at once. A granted window is swept, peak-picked,
// estimated when it locked and estimation is enabled, and reported, and its
// buffer is freed when the top has taken the last beat of the record. The
// phase outputs name the unit that owns the capture read port, the rotator
// and the score map.
module lane_ctx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  filling,
  input  logic        window_full,
  input  logic        full_buffer,
  output logic [1:0]  buffer_held,
  output logic        process_buffer,
  output logic        ctx_req_valid,
  input  logic        ctx_req_ready,
  input  logic        ctx_rsp_valid,
  input  logic        ctx_rsp_grant,
  input  logic [7:0]  ctx_rsp_threshold,
  input  logic        est_enable,
  input  logic        map_hold,
  input  logic [15:0] lock_threshold,
  output logic [15:0] threshold,
  output logic        corr_start,
  input  logic        corr_done,
  output logic        peak_start,
  input  logic        peak_done,
  input  logic        peak_lock,
  output logic        est_start,
  input  logic        est_done,
  output logic        report_start,
  input  logic        report_done,
  output logic        estimated,
  output logic        phase_sweep,
  output logic        phase_peak,
  output logic        phase_est,
  output logic        granted,
  output logic [4:0]  status,
  output logic        refused,
  output logic        reported
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    RESPONSE,
    SWEEP,
    PEAK,
    ESTIMATE,
    REPORT
  } state_t;

  state_t     state;
  logic       older;
  logic [15:0] chosen_threshold;
  logic       next_buffer;
  logic       answer;
  logic       grant;
  logic       refusal;
  logic       swept;
  logic       picked;
  logic       go_estimate;
  logic       release_buffer;

  assign next_buffer = &buffer_held ? older : buffer_held[1];
  // The top answers only after it has taken the request, so a response can
  // arrive in RESPONSE alone.
  assign answer = ctx_rsp_valid & (state == RESPONSE);
  assign grant = answer & ctx_rsp_grant;
  assign refusal = answer & ~ctx_rsp_grant;
  assign swept = (state == SWEEP) & corr_done;
  assign picked = (state == PEAK) & peak_done;
  assign go_estimate = picked & peak_lock & est_enable;
  assign reported = (state == REPORT) & report_done;
  assign release_buffer = refusal | reported;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      process_buffer <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (|buffer_held & ~map_hold) begin
            state          <= REQUEST;
            process_buffer <= next_buffer;
          end
        end
        REQUEST: begin
          if (ctx_req_ready)
            state <= RESPONSE;
        end
        RESPONSE: begin
          if (grant)
            state <= SWEEP;
          else if (refusal)
            state <= IDLE;
        end
        SWEEP: begin
          if (corr_done)
            state <= PEAK;
        end
        PEAK: begin
          if (go_estimate)
            state <= ESTIMATE;
          else if (peak_done)
            state <= REPORT;
        end
        ESTIMATE: begin
          if (est_done)
            state <= REPORT;
        end
        REPORT: begin
          if (report_done)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Unit starts. The refusal is counted from a register, to keep the
  // response pin off the counter's carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused      <= 1'b0;
      corr_start   <= 1'b0;
      peak_start   <= 1'b0;
      est_start    <= 1'b0;
      report_start <= 1'b0;
    end else begin
      refused      <= refusal;
      corr_start   <= grant;
      peak_start   <= swept;
      est_start    <= go_estimate;
      report_start <= (picked & ~go_estimate) | ((state == ESTIMATE) & est_done);
    end
  end

  // Threshold and estimate flag. The threshold is taken at the grant, since
  // lane_peak reads it one bit at a time and a register write must not
  // change it under way.
  assign chosen_threshold = (ctx_rsp_threshold != 8'd0) ? {8'd0, ctx_rsp_threshold} : lock_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
      estimated <= 1'b0;
    end else if (grant) begin
      threshold <= chosen_threshold;
      estimated <= 1'b0;
    end else if (go_estimate) begin
      estimated <= 1'b1;
    end
  end

  // Buffer ownership. When a buffer fills while the other one is still held,
  // the other one is the older window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_held <= '0;
      older       <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (window_full & (full_buffer == 1'(b)))
          buffer_held[b] <= 1'b1;
        else if (release_buffer & (process_buffer == 1'(b)))
          buffer_held[b] <= 1'b0;
      end
      if (window_full)
        older <= full_buffer ^ buffer_held[~full_buffer];
    end
  end

  // phases and status
  assign ctx_req_valid = state == REQUEST;
  assign phase_sweep = state == SWEEP;
  assign phase_peak = state == PEAK;
  assign phase_est = state == ESTIMATE;
  assign granted = phase_sweep | phase_peak | phase_est | (state == REPORT);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (filling[b])
        status[2*b +: 2] = 2'd1;
      else if (buffer_held[b] & granted & (process_buffer == 1'(b)))
        status[2*b +: 2] = 2'd3;
      else if (buffer_held[b])
        status[2*b +: 2] = 2'd2;
      else
        status[2*b +: 2] = 2'd0;
    end
    status[4] = granted;
  end

endmodule
