// Registered rpt_data of lane_report against the combinational select it replaced
`timescale 1ns / 1ps

// lane_report as it was before rpt_data was registered
module lane_report_reference (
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

  assign report_modcod = estimated ? modcod : '0;
  assign report_freq = estimated ? freq : '0;
  assign report_phase = estimated ? phase : '0;
  assign report_mer = estimated ? mer : '0;
  assign stamp_low = stamp[31:0];
  assign stamp_high = stamp[47:32];

  always_comb begin
    case (beat)
      3'd0:    rpt_data = {tag, lock, report_modcod, best_offset, best_hyp, estimated, 7'd0};
      3'd1:    rpt_data = stamp_low;
      3'd2:    rpt_data = {report_mer, stamp_high};
      3'd3:    rpt_data = {report_freq, report_phase};
      3'd4:    rpt_data = best_score;
      default: rpt_data = second_score;
    endcase
  end

endmodule

module lane_report_tb;

  localparam int FIELD_BITS = 185;
  localparam int HELD_RECORDS = 20000;
  localparam int CHANGING_RECORDS = 5000;
  localparam int RESTART_RECORDS = 1000;
  localparam int RESET_ODDS = 150;
  localparam int CYCLE_LIMIT = 4000000;

  // Phases: fields held from start to done as in the lane, fields that
  // change while a record is in flight, and a start during a record
  localparam int HELD = 0;
  localparam int CHANGING = 1;
  localparam int RESTART = 2;

  localparam int GAP = 0;
  localparam int RECORD = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic rpt_ready = 1'b0;
  logic [FIELD_BITS-1:0] fields = '0;
  logic [FIELD_BITS-1:0] snapshot = '0;

  always #4 clk = ~clk;

  // old module, new module, and the old select fed with the fields as they
  // stood at each load of the new register
  logic        old_valid, old_last, old_done;
  logic [31:0] old_data;
  logic        new_valid, new_last, new_done;
  logic [31:0] new_data;
  logic        predict_valid, predict_last, predict_done;
  logic [31:0] predict_data;

  lane_report_reference u_old (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .done         (old_done),
    .tag          (fields[184:178]),
    .stamp        (fields[177:130]),
    .lock         (fields[129]),
    .estimated    (fields[128]),
    .best_offset  (fields[127:122]),
    .best_hyp     (fields[121:119]),
    .best_score   (fields[118:87]),
    .second_score (fields[86:55]),
    .modcod       (fields[54:48]),
    .freq         (fields[47:32]),
    .phase        (fields[31:16]),
    .mer          (fields[15:0]),
    .rpt_valid    (old_valid),
    .rpt_ready    (rpt_ready),
    .rpt_last     (old_last),
    .rpt_data     (old_data)
  );

  lane_report dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .done         (new_done),
    .tag          (fields[184:178]),
    .stamp        (fields[177:130]),
    .lock         (fields[129]),
    .estimated    (fields[128]),
    .best_offset  (fields[127:122]),
    .best_hyp     (fields[121:119]),
    .best_score   (fields[118:87]),
    .second_score (fields[86:55]),
    .modcod       (fields[54:48]),
    .freq         (fields[47:32]),
    .phase        (fields[31:16]),
    .mer          (fields[15:0]),
    .rpt_valid    (new_valid),
    .rpt_ready    (rpt_ready),
    .rpt_last     (new_last),
    .rpt_data     (new_data)
  );

  lane_report_reference u_predict (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .done         (predict_done),
    .tag          (snapshot[184:178]),
    .stamp        (snapshot[177:130]),
    .lock         (snapshot[129]),
    .estimated    (snapshot[128]),
    .best_offset  (snapshot[127:122]),
    .best_hyp     (snapshot[121:119]),
    .best_score   (snapshot[118:87]),
    .second_score (snapshot[86:55]),
    .modcod       (snapshot[54:48]),
    .freq         (snapshot[47:32]),
    .phase        (snapshot[31:16]),
    .mer          (snapshot[15:0]),
    .rpt_valid    (predict_valid),
    .rpt_ready    (rpt_ready),
    .rpt_last     (predict_last),
    .rpt_data     (predict_data)
  );

`ifdef REVIEW_LOAD_AT_START
  // Bad case: the register loads at the start only, so every beat of a
  // record carries the first beat's word.
  logic [31:0] start_only_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_only_data <= '0;
    else if (start)
      start_only_data <= dut.next_data;
  end

  initial force dut.rpt_data = start_only_data;
`endif

  // random numbers
  integer seed = 1;
  integer first_seed = 1;

  function automatic int draw(input int range);
    draw = int'($unsigned($random(seed)) % $unsigned(range));
  endfunction

  function automatic logic [FIELD_BITS-1:0] random_fields();
    logic [191:0] bits;
    bits = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
    random_fields = bits[FIELD_BITS-1:0];
  endfunction

  // one field group of the record, new random bits
  function automatic logic [FIELD_BITS-1:0] change_group(input logic [FIELD_BITS-1:0] old_fields);
    logic [FIELD_BITS-1:0] mask;
    case (draw(12))
      0:  mask = {7{1'b1}} << 178;
      1:  mask = {48{1'b1}} << 130;
      2:  mask = {1'b1} << 129;
      3:  mask = {1'b1} << 128;
      4:  mask = {6{1'b1}} << 122;
      5:  mask = {3{1'b1}} << 119;
      6:  mask = {32{1'b1}} << 87;
      7:  mask = {32{1'b1}} << 55;
      8:  mask = {7{1'b1}} << 48;
      9:  mask = {16{1'b1}} << 32;
      10: mask = {16{1'b1}} << 16;
      default: mask = {16{1'b1}};
    endcase
    change_group = (old_fields & ~mask) | (random_fields() & mask);
  endfunction

  // bench state
  int phase_now = HELD;
  int record_phase = HELD;
  int state = GAP;
  int gap = 0;
  int since_release = 0;
  int reset_left = 3;
  int ready_pattern = 0;
  int burst_left = 0;
  logic burst_level = 1'b1;
  int stall_beat = 0;
  int stall_left = 0;
  int cycles = 0;

  // counts
  int started = 0;
  int completed = 0;
  int phase_completed = 0;
  int resets = 0;
  int cut_records = 0;
  int cut_first_beat = 0;
  int cut_last_beat = 0;
  int start_at_release = 0;
  int start_soon_after_release = 0;
  int start_in_done_cycle = 0;
  int beats_compared = 0;
  int idle_compared = 0;
  logic loaded = 1'b0;
  int stalled_beats[6];
  int long_stall_first = 0;
  int long_stall_last = 0;
  int stall_run = 0;
  int changed_differences = 0;
  int restart_differences = 0;
  int restarts = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    first_seed = seed;
    for (int beat = 0; beat < 6; beat++)
      stalled_beats[beat] = 0;
  end

  // Reset driver. The lane's rst_n leaves the top's synchronizer just after
  // a clock edge, so it changes here with a nonblocking write.
  always @(posedge clk) begin
    cycles++;
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0)
        rst_n <= 1'b1;
    end else if (draw(RESET_ODDS) == 0) begin
      rst_n <= 1'b0;
      reset_left = 1 + draw(3);
      resets++;
      if (old_valid) begin
        cut_records++;
        if (u_old.beat == 3'd0)
          cut_first_beat++;
        if (old_last)
          cut_last_beat++;
      end
    end
    if (cycles > CYCLE_LIMIT)
      $fatal(1, "lane_report review bench: FAIL, %0d cycles without finishing", CYCLE_LIMIT);
  end

  task automatic begin_record();
    start <= 1'b1;
    state = RECORD;
    record_phase = phase_now;
    started++;
    if (since_release == 1)
      start_at_release++;
    else if (since_release <= 3)
      start_soon_after_release++;
    if (old_done)
      start_in_done_cycle++;
    ready_pattern = draw(5);
    stall_beat = draw(6);
    stall_left = (draw(8) == 0) ? 1 + draw(400) : 1 + draw(40);
    burst_left = 0;
  endtask

  // Stimulus, set at the falling edge for the next rising one
  always @(negedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      state = GAP;
      since_release = 0;
      case (draw(4))
        0, 1: gap = 0;
        2: gap = 1 + draw(2);
        default: gap = draw(40);
      endcase
      if (draw(2) == 0)
        fields <= random_fields();
    end else begin
      since_release++;
      case (state)
        GAP: begin
          if (gap == 0) begin
            begin_record();
          end else begin
            start <= 1'b0;
            gap--;
            if (draw(3) == 0)
              fields <= random_fields();
          end
        end
        default: begin
          start <= 1'b0;
          if (old_done) begin
            completed++;
            phase_completed++;
            state = GAP;
            case (draw(4))
              0: gap = 0;
              1: gap = 1 + draw(3);
              default: gap = draw(30);
            endcase
            if (draw(2) == 0)
              fields <= random_fields();
            if (phase_now == HELD && phase_completed == HELD_RECORDS) begin
              phase_now = CHANGING;
              phase_completed = 0;
            end else if (phase_now == CHANGING && phase_completed == CHANGING_RECORDS) begin
              phase_now = RESTART;
              phase_completed = 0;
            end else if (phase_now == RESTART && phase_completed == RESTART_RECORDS) begin
              finish_bench();
            end
            if (gap == 0)
              begin_record();
          end else if (record_phase == CHANGING && draw(3) == 0) begin
            fields <= change_group(fields);
          end else if (record_phase == RESTART && old_valid && draw(10) == 0) begin
            start <= 1'b1;
            restarts++;
          end
        end
      endcase
    end

    // back pressure
    case (ready_pattern)
      0: rpt_ready <= 1'b1;
      1: rpt_ready <= draw(4) != 0;
      2: rpt_ready <= draw(4) == 0;
      3: begin
        if (burst_left == 0) begin
          burst_level = ~burst_level;
          burst_left = 1 + draw(12);
        end
        burst_left--;
        rpt_ready <= burst_level;
      end
      default: begin
        if (old_valid && u_old.beat == 3'(stall_beat) && stall_left > 0) begin
          stall_left--;
          rpt_ready <= 1'b0;
        end else begin
          rpt_ready <= 1'b1;
        end
      end
    endcase
  end

  // fields at each load of the new register
  always @(posedge clk) begin
    if (start | (old_valid & rpt_ready))
      snapshot <= fields;
  end

  // Comparison at the rising edge, where the top samples the bus
  always @(posedge clk) begin
    if (rst_n) begin
      if (new_valid !== old_valid)
        $fatal(1, "lane_report review bench: FAIL, rpt_valid %b against %b at cycle %0d", new_valid, old_valid, cycles);
      if (new_done !== old_done)
        $fatal(1, "lane_report review bench: FAIL, done %b against %b at cycle %0d", new_done, old_done, cycles);
      if (old_valid) begin
        beats_compared++;
        if (new_last !== old_last)
          $fatal(1, "lane_report review bench: FAIL, rpt_last %b against %b at cycle %0d", new_last, old_last, cycles);
        if (new_data !== old_data) begin
          if (record_phase == HELD)
            $fatal(1, "lane_report review bench: FAIL, rpt_data mismatch on beat %0d, 0x%08x against 0x%08x at cycle %0d",
                   u_old.beat, new_data, old_data, cycles);
          else if (record_phase == CHANGING)
            changed_differences++;
          else
            restart_differences++;
        end
        if (record_phase != RESTART && new_data !== predict_data)
          $fatal(1, "lane_report review bench: FAIL, rpt_data 0x%08x is not the word of beat %0d at its load (0x%08x) at cycle %0d",
                 new_data, u_old.beat, predict_data, cycles);
        if (!rpt_ready) begin
          stalled_beats[u_old.beat]++;
          stall_run++;
          if (stall_run == 2 && u_old.beat == 3'd0)
            long_stall_first++;
          if (stall_run == 2 && old_last)
            long_stall_last++;
        end else begin
          stall_run = 0;
        end
      end else begin
        stall_run = 0;
        if (!loaded && new_data !== '0)
          $fatal(1, "lane_report review bench: FAIL, rpt_data 0x%08x after a reset, before any start, at cycle %0d", new_data, cycles);
        if (loaded && record_phase != RESTART && new_data !== predict_data)
          $fatal(1, "lane_report review bench: FAIL, rpt_data 0x%08x between records, not the first beat 0x%08x at cycle %0d",
                 new_data, predict_data, cycles);
        idle_compared++;
      end
      if (start)
        loaded = 1'b1;
    end else begin
      stall_run = 0;
      loaded = 1'b0;
    end
  end

  task automatic need(input int count, input string what);
    if (count == 0)
      $fatal(1, "lane_report review bench: FAIL, no %s", what);
  endtask

  task automatic finish_bench();
    $display("records started %0d, completed %0d, beats compared %0d, idle cycles compared %0d",
             started, completed, beats_compared, idle_compared);
    $display("resets %0d, in a record %0d (first beat %0d, last beat %0d)", resets, cut_records, cut_first_beat, cut_last_beat);
    $display("starts in the first cycle after a reset %0d, in the second or third %0d, in the done cycle %0d",
             start_at_release, start_soon_after_release, start_in_done_cycle);
    $display("stalled cycles by beat %0d %0d %0d %0d %0d %0d, stalls of two or more cycles on the first beat %0d, on the last %0d",
             stalled_beats[0], stalled_beats[1], stalled_beats[2], stalled_beats[3], stalled_beats[4], stalled_beats[5],
             long_stall_first, long_stall_last);
    $display("beats that differ with fields changed in flight %0d, with %0d starts in flight %0d",
             changed_differences, restarts, restart_differences);
    need(cut_first_beat, "reset on a first beat");
    need(cut_last_beat, "reset on a last beat");
    need(start_at_release, "start in the first cycle after a reset");
    need(start_in_done_cycle, "start in the done cycle of the previous record");
    need(long_stall_first, "stall of two or more cycles on a first beat");
    need(long_stall_last, "stall of two or more cycles on a last beat");
    for (int beat = 1; beat < 5; beat++)
      need(stalled_beats[beat], "stall on a middle beat");
    need(changed_differences, "difference from fields changed in flight, so the bench cannot see the change's dependence");
    need(restart_differences, "difference from a start in flight");
    $display("lane_report review bench: PASS (seed %0d)", first_seed);
    $finish;
  endtask

endmodule
