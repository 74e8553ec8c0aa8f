// Six-beat result record of a granted window
module lane_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  input  logic [6:0]  tag,
  input  logic [47:0] stamp,
  input  logic        lock,
  input  logic        estimated,
  input  logic [5:0]  best_offset,
  input  logic [2:0]  best_hyp,
  input  logic [31:0] best_score,
  input  logic [31:0] second_score,
  input  logic [6:0]  modcod,
  input  logic [15:0] freq,
  input  logic [15:0] phase,
  input  logic [15:0] mer,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic        rpt_last,
  output logic [31:0] rpt_data
);

  logic [2:0]  beat;
  logic [6:0]  report_modcod;
  logic [15:0] report_freq;
  logic [15:0] report_phase;
  logic [15:0] report_mer;
  logic [31:0] stamp_low;
  logic [15:0] stamp_high;
  logic [2:0]  next_beat;
  logic [31:0] next_data;

  assign rpt_last = beat == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      beat      <= '0;
      done      <= 1'b0;
    end else begin
      done <= rpt_valid & rpt_ready & rpt_last;
      if (start) begin
        rpt_valid <= 1'b1;
      end else if (rpt_valid & rpt_ready) begin
        rpt_valid <= ~rpt_last;
        beat      <= rpt_last ? 3'd0 : beat + 3'd1;
      end
    end
  end

  // estimates only when estimation ran
  assign report_modcod = estimated ? modcod : '0;
  assign report_freq = estimated ? freq : '0;
  assign report_phase = estimated ? phase : '0;
  assign report_mer = estimated ? mer : '0;
  assign stamp_low = stamp[31:0];
  assign stamp_high = stamp[47:32];

  // beat select, one beat ahead
  assign next_beat = (start | rpt_last) ? 3'd0 : beat + 3'd1;

  always_comb begin
    case (next_beat)
      3'd0:    next_data = {tag, lock, report_modcod, best_offset, best_hyp, estimated, 7'd0};
      3'd1:    next_data = stamp_low;
      3'd2:    next_data = {report_mer, stamp_high};
      3'd3:    next_data = {report_freq, report_phase};
      3'd4:    next_data = best_score;
      default: next_data = second_score;
    endcase
  end

  // The data leave from a register beside the pins, so that the hub gets
  // most of the cycle. It takes each beat a cycle ahead, at the start and at
  // each accepted beat, which is exact because every field of the record
  // stays unchanged from the start until the record is done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rpt_data <= '0;
    else if (start | (rpt_valid & rpt_ready))
      rpt_data <= next_data;
  end

endmodule
