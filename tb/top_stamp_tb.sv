// Report arbiter and scheduler on their own: the stamp of a waiting record
`timescale 1ns/1ps

module top_stamp_tb;

  localparam real PERIOD_NS = 8.695;
  localparam int CONTEXTS = 128;
  localparam int CANDIDATES = 16;
  localparam int ERROR_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // lane side of the arbiter
  logic [3:0]   rpt_valid = '0;
  logic [3:0]   rpt_last = '0;
  logic [127:0] rpt_data = '0;
  logic [3:0]   rpt_ready;

  // record bus
  logic         rec_valid;
  logic [1:0]   rec_lane;
  logic [191:0] rec_beats;
  logic         sched_done;
  logic         stats_done = 1'b0;
  logic         log_done = 1'b0;

  // scheduler
  logic [3:0]   ctx_req_valid = '0;
  logic [27:0]  ctx_req_tag = '0;
  logic [3:0]   ctx_req_ready;
  logic [3:0]   ctx_rsp_valid;
  logic [127:0] ctx_rsp_data;
  logic [47:0]  time_base = '0;
  logic [31:0]  interval = '0;
  logic         sw_req = 1'b0;
  logic         sw_write = 1'b0;
  logic [8:0]   sw_addr = '0;
  logic [63:0]  sw_wdata = '0;
  logic         sw_ack;
  logic [63:0]  sw_rdata;
  logic [3:0]   owned_valid;

  top_rpt u_rpt (
    .clk        (clk),
    .rst_n      (rst_n),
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

  top_sched u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .enable        (1'b1),
    .interval      (interval),
    .sw_req        (sw_req),
    .sw_write      (sw_write),
    .sw_addr       (sw_addr),
    .sw_wdata      (sw_wdata),
    .sw_ack        (sw_ack),
    .sw_rdata      (sw_rdata),
    .owned_valid   (owned_valid)
  );

  // bench state
  int          seed = 1;
  int          record_target = 20000;
  longint      cycle_limit;
  longint      cycle = 0;
  int          errors = 0;
  bit          running = 1'b0;
  bit          finished = 1'b0;
  logic [31:0] random_state;

  bit          tag_busy [CONTEXTS];
  logic [15:0] context_high [CONTEXTS];
  logic [191:0] sent_record [4];
  bit          sent_valid [4];

  // record waiting in the arbiter
  bit          record_open = 1'b0;
  bit          record_written = 1'b0;
  int          record_tag = 0;
  logic [47:0] record_stamp = '0;
  longint      record_rise = 0;
  int          stats_delay = -1;
  int          log_delay = -1;
  bit          stats_pulsed = 1'b0;
  bit          log_pulsed = 1'b0;
  logic [31:0] candidate [CANDIDATES];
  int          candidate_count = 0;

  // write-backs waiting for their read-back, by tag
  logic [47:0] expect_stamp [CONTEXTS];
  logic [31:0] expect_interval [CONTEXTS][CANDIDATES];
  int          expect_count [CONTEXTS];
  int          readback_queue [$];

  // figures
  int          records = 0;
  int          readbacks = 0;
  int          exact = 0;
  int          changed = 0;
  int          carries = 0;
  int          wraps = 0;
  longint      wait_total = 0;
  longint      wait_longest = 0;
  int          requests = 0;
  int          responses = 0;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(draw() % 32'(limit));
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("stamp bench: seed %0d, %0d records over %0d cycles, %0d read back", seed, records, cycle, readbacks);
    $display("stamp bench: waits %0.1f cycles on average, longest %0d", records > 0 ? real'(wait_total) / records : 0.0,
             wait_longest);
    $display("stamp bench: INTERVAL changed during %0d waits, steady during %0d", changed, exact);
    $display("stamp bench: %0d sums carry into the high half, %0d wrap at 2^48", carries, wraps);
    $display("stamp bench: %0d context requests, %0d responses", requests, responses);
    if (errors == 0 && records >= record_target) begin
      $display("stamp bench: pass");
      $finish;
      return;
    end
    if (errors == 0)
      $display("ERROR only %0d of %0d records", records, record_target);
    $display("stamp bench: FAIL, %0d errors", errors > 0 ? errors : 1);
    $fatal(1, "stamp bench failed");
  endtask

  // The stamp of a waiting record holds from the edge before rec_valid
  // rises until the record is released. The scheduler sums it with
  // INTERVAL in registers ahead of the write, so a stamp that moved would
  // be written with the old value.
  stamp_held: assert property (@(posedge clk) disable iff (!rst_n) rec_valid |-> $stable(rec_beats[79:32]))
    else fail($sformatf("stamp changed while the record waits in top_rpt: %012h", rec_beats[79:32]));

  always @(posedge clk) begin
    cycle <= cycle + 1;
    time_base <= time_base + 48'd1;
    if (cycle > cycle_limit) begin
      $display("ERROR watchdog: %0d cycles", cycle_limit);
      errors++;
      finish_run();
    end
  end

  // Stamps and intervals near the carry out of bit 23 and the wrap at 2^48
  function automatic logic [47:0] pick_stamp();
    logic [47:0] value;
    value = {16'(draw()), draw()};
    case (below(8))
      0, 1: value[23:0] = 24'hFFFFFF - 24'(below(64));
      2: value = 48'hFFFF_FFFF_FFFF - 48'(below(4096));
      3: value = time_base - 48'(below(30000));
      default: ;
    endcase
    return value;
  endfunction

  function automatic logic [31:0] pick_interval();
    case (below(6))
      0: return 32'hFFFF_FFFF - 32'(below(16));
      1: return 32'h00FF_FFFF - 32'(below(256));
      2: return 32'(below(65536));
      default: return draw();
    endcase
  endfunction

  // Report bus of one lane. A record is six beats with rpt_valid held from
  // the first to the last, and the stamp in beats 1 and 2.
  task automatic lane_reports(input int lane);
    logic [31:0] beats [6];
    logic [47:0] stamp;
    int tag;
    int beat;
    forever begin
      repeat (below(40)) @(negedge clk);
      tag = below(CONTEXTS);
      while (tag_busy[tag])
        tag = (tag + 1) % CONTEXTS;
      tag_busy[tag] = 1'b1;
      stamp = pick_stamp();
      beats[0] = {7'(tag), 18'(draw()), 7'd0};
      beats[1] = stamp[31:0];
      beats[2] = {16'(draw()), stamp[47:32]};
      beats[3] = draw();
      beats[4] = draw();
      beats[5] = draw();
      beat = 0;
      rpt_valid[lane] = 1'b1;
      forever begin
        rpt_data[32*lane +: 32] = beats[beat];
        rpt_last[lane] = beat == 5;
        if (rpt_ready[lane])
          beat++;
        if (beat == 6) begin
          sent_record[lane] = {beats[5], beats[4], beats[3], beats[2], beats[1], beats[0]};
          sent_valid[lane] = 1'b1;
        end
        @(negedge clk);
        if (beat == 6)
          break;
      end
      rpt_valid[lane] = 1'b0;
      rpt_last[lane] = 1'b0;
      rpt_data[32*lane +: 32] = draw();
      while (sent_valid[lane])
        @(negedge clk);
    end
  endtask

  // Context requests keep the scheduler busy, so that records wait
  task automatic lane_requests(input int lane);
    longint asked;
    forever begin
      repeat (below(24)) @(negedge clk);
      ctx_req_valid[lane] = 1'b1;
      ctx_req_tag[7*lane +: 7] = 7'(below(CONTEXTS));
      while (!ctx_req_ready[lane])
        @(negedge clk);
      @(negedge clk);
      ctx_req_valid[lane] = 1'b0;
      requests++;
      asked = cycle;
      while (!ctx_rsp_valid[lane]) begin
        if (cycle - asked > 200)
          fail($sformatf("lane %0d: no context response within 200 cycles", lane));
        @(negedge clk);
      end
    end
  endtask

  task automatic software_access(input bit write, input logic [8:0] address, input logic [63:0] data,
                                 output logic [63:0] read_data);
    longint asked;
    sw_req = 1'b1;
    sw_write = write;
    sw_addr = address;
    sw_wdata = data;
    @(negedge clk);
    sw_req = 1'b0;
    asked = cycle;
    while (!sw_ack) begin
      if (cycle - asked > 400) begin
        fail($sformatf("software access to context %0d not acknowledged", address));
        break;
      end
      @(negedge clk);
    end
    read_data = sw_rdata;
    @(negedge clk);
  endtask

  // Read-back of each written due time. The scheduler takes INTERVAL from
  // one cycle of the wait, so any value it held from the cycle before
  // rec_valid rose to sched_done is accepted with the record's own stamp.
  task automatic check_readback(input int tag);
    logic [63:0] word;
    logic [47:0] due;
    bit matched;
    software_access(1'b0, 9'(tag), '0, word);
    readbacks++;
    matched = 1'b0;
    for (int index = 0; index < expect_count[tag]; index++) begin
      due = expect_stamp[tag] + {16'd0, expect_interval[tag][index]};
      if (word[47:0] == due)
        matched = 1'b1;
    end
    if (!matched)
      fail($sformatf("context %0d: due time %012h is not stamp %012h plus an INTERVAL of the wait (first %08h)",
                     tag, word[47:0], expect_stamp[tag], expect_interval[tag][0]));
    if ({word[63], word[61:48]} != {context_high[tag][15], context_high[tag][13:0]})
      fail($sformatf("context %0d: bits 63:48 %04h after a report, written as %04h", tag, word[63:48],
                     context_high[tag]));
    tag_busy[tag] = 1'b0;
  endtask

  task automatic software();
    forever begin
      if (readback_queue.size() > 0)
        check_readback(readback_queue.pop_front());
      else if (records >= record_target) begin
        finish_run();
        break;
      end else
        @(negedge clk);
    end
  endtask

  // Consumers and bookkeeping of the waiting record
  always @(negedge clk) begin
    string missing;
    stats_done = 1'b0;
    log_done = 1'b0;
    if (running) begin
      // A record is released only after all three consumers are done
      if (record_open && !rec_valid) begin
        missing = "";
        if (!record_written)
          missing = {missing, " sched_done"};
        if (!stats_pulsed)
          missing = {missing, " stats_done"};
        if (!log_pulsed)
          missing = {missing, " log_done"};
        if (missing != "")
          fail({"record released without", missing});
        record_open = 1'b0;
        records++;
        wait_total += cycle - record_rise;
        if (cycle - record_rise > wait_longest)
          wait_longest = cycle - record_rise;
      end

      if (rec_valid && !record_open) begin
        record_open = 1'b1;
        record_written = 1'b0;
        record_rise = cycle;
        record_tag = int'(rec_beats[31:25]);
        record_stamp = rec_beats[79:32];
        if (!sent_valid[rec_lane])
          fail($sformatf("record from lane %0d, which sent none", rec_lane));
        else if (rec_beats !== sent_record[rec_lane])
          fail($sformatf("lane %0d record %048h, sent %048h", rec_lane, rec_beats, sent_record[rec_lane]));
        sent_valid[rec_lane] = 1'b0;
        stats_pulsed = 1'b0;
        log_pulsed = 1'b0;
        stats_delay = below(24);
        log_delay = below(4) == 0 ? below(40) : below(6);
        candidate[0] = interval;
        candidate_count = 1;
      end

      if (record_open && !record_written && interval != candidate[candidate_count - 1]) begin
        if (candidate_count == CANDIDATES)
          fail("INTERVAL changed too often during one wait");
        else begin
          candidate[candidate_count] = interval;
          candidate_count++;
        end
      end

      if (record_open) begin
        if (stats_delay == 0) begin
          stats_done = 1'b1;
          stats_pulsed = 1'b1;
        end
        if (log_delay == 0) begin
          log_done = 1'b1;
          log_pulsed = 1'b1;
        end
        stats_delay--;
        log_delay--;
      end

      if (sched_done) begin
        if (!record_open || record_written)
          fail("sched_done without a record waiting");
        else begin
          record_written = 1'b1;
          expect_stamp[record_tag] = record_stamp;
          expect_count[record_tag] = candidate_count;
          for (int index = 0; index < candidate_count; index++)
            expect_interval[record_tag][index] = candidate[index];
          if (candidate_count == 1) begin
            exact++;
            if ({1'b0, record_stamp[23:0]} + {1'b0, candidate[0][23:0]} > 25'h0FF_FFFF)
              carries++;
            if ({1'b0, record_stamp} + {17'd0, candidate[0]} > 49'h0_FFFF_FFFF_FFFF)
              wraps++;
          end else
            changed++;
          readback_queue.push_back(record_tag);
        end
      end

      for (int lane = 0; lane < 4; lane++)
        if (ctx_rsp_valid[lane])
          responses++;

      // INTERVAL moves about once every 24 cycles
      if (below(24) == 0)
        interval = pick_interval();
    end
  end

  // main sequence
  initial begin
    logic [63:0] unused;
    logic [63:0] word;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("records=%d", record_target));
    cycle_limit = 100 * longint'(record_target) + 10000;
    random_state = 32'h9E37_79B9 ^ 32'(seed * 48271);
    time_base = {16'(draw()), draw()};
    interval = pick_interval();
    for (int tag = 0; tag < CONTEXTS; tag++) begin
      tag_busy[tag] = 1'b0;
      expect_count[tag] = 0;
    end
    for (int lane = 0; lane < 4; lane++)
      sent_valid[lane] = 1'b0;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // every context enabled with its due time not valid
    for (int tag = 0; tag < CONTEXTS; tag++) begin
      word = {1'b1, 1'b0, 30'(draw()), draw()};
      context_high[tag] = word[63:48];
      software_access(1'b1, 9'(tag), word, unused);
    end

    running = 1'b1;
    fork
      lane_reports(0);
      lane_reports(1);
      lane_reports(2);
      lane_reports(3);
      lane_requests(0);
      lane_requests(1);
      lane_requests(2);
      lane_requests(3);
      software();
    join_none
  end

endmodule
