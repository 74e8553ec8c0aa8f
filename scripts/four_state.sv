// Four-state benches for scripts/four_state.py, one module per level
`timescale 1ns / 1ps

// Outputs checked on the lane, at every falling clock edge once reset has
// acted:
//   always        sym_ready, ctx_req_valid, rpt_valid, cfg_ready, scan_out
//   with a valid  ctx_req_tag (ctx_req_valid), rpt_last and rpt_data
//                 (rpt_valid), cfg_rdata (cfg_ready)
module four_state_acq_lane;

  localparam real PERIOD = 8.0;
  localparam int LIMIT_CYCLES = 20000;
  localparam int ANSWER_CYCLES = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        time_sync = 1'b0;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic [15:0] sym_data = '0;
  logic [6:0]  sym_tag = '0;
  logic        sym_start = 1'b0;
  logic        ctx_req_valid;
  logic        ctx_req_ready = 1'b0;
  logic [6:0]  ctx_req_tag;
  logic        ctx_rsp_valid = 1'b0;
  logic [31:0] ctx_rsp_data = '0;
  logic        rpt_valid;
  logic        rpt_ready = 1'b1;
  logic        rpt_last;
  logic [31:0] rpt_data;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ready;
  logic [31:0] cfg_rdata;
  logic [3:0]  scan_out;

  acq_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .time_sync     (time_sync),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .sym_tag       (sym_tag),
    .sym_start     (sym_start),
    .ctx_req_valid (ctx_req_valid),
    .ctx_req_ready (ctx_req_ready),
    .ctx_req_tag   (ctx_req_tag),
    .ctx_rsp_valid (ctx_rsp_valid),
    .ctx_rsp_data  (ctx_rsp_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_last      (rpt_last),
    .rpt_data      (rpt_data),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // checks
  localparam int SIGNALS = 9;
  string names [SIGNALS] = '{"sym_ready", "ctx_req_valid", "rpt_valid", "cfg_ready", "scan_out",
                             "ctx_req_tag", "rpt_last", "rpt_data", "cfg_rdata"};
  int unknown [SIGNALS];
  int samples = 0;
  int cycles = 0;
  bit checking = 1'b0;

  task automatic check(input int index, input logic [63:0] value, input bit qualified);
    // Reduction XOR, because $isunknown misreads wide vectors in Icarus
    if (qualified && ^value === 1'bx) begin
      if (unknown[index] == 0) $display("four_state: unknown %s at %0.3f ns, value %h", names[index], $realtime, value);
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      check(0, sym_ready, 1'b1);
      check(1, ctx_req_valid, 1'b1);
      check(2, rpt_valid, 1'b1);
      check(3, cfg_ready, 1'b1);
      check(4, scan_out, 1'b1);
      check(5, ctx_req_tag, ctx_req_valid === 1'b1);
      check(6, rpt_last, rpt_valid === 1'b1);
      check(7, rpt_data, rpt_valid === 1'b1);
      check(8, cfg_rdata, cfg_ready === 1'b1);
    end
  end

  always @(posedge clk) begin
    cycles++;
    if (cycles > LIMIT_CYCLES) begin
      $display("four_state: timeout after %0d cycles", cycles);
      $finish;
    end
  end

  // context answers: refuse the first request, grant the rest
  int requests = 0;

  always @(posedge clk) begin
    ctx_req_ready <= ctx_req_valid & ~ctx_req_ready;
    ctx_rsp_valid <= 1'b0;
    if (ctx_req_valid & ctx_req_ready) begin
      requests++;
      ctx_rsp_valid <= 1'b1;
      ctx_rsp_data <= requests == 1 ? {1'b0, 2'd3, 29'd0} : {1'b1, 23'd0, 8'd0};
    end
  end

  task automatic configure(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    for (int wait_cycles = 0; cfg_ready !== 1'b1; wait_cycles++) begin
      if (wait_cycles == ANSWER_CYCLES) begin
        $display("four_state: no answer to the access at %h", address);
        break;
      end
      @(negedge clk);
    end
    @(posedge clk);
    cfg_valid <= 1'b0;
  endtask

  task automatic send_window(input logic [6:0] tag, input int length);
    for (int position = 0; position < length; position++) begin
      @(posedge clk);
      sym_valid <= 1'b1;
      sym_start <= position == 0;
      sym_tag <= tag;
      sym_data <= 16'($urandom);
    end
    @(posedge clk);
    sym_valid <= 1'b0;
    sym_start <= 1'b0;
  endtask

  // traffic
  initial begin
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (100) @(posedge clk);

    configure(1'b1, 8'h00, 32'h3);
    configure(1'b0, 8'h00, 32'h0);
    configure(1'b0, 8'h01, 32'h0);
    configure(1'b0, 8'h0A, 32'h0);
    repeat (20) @(posedge clk);
    time_sync <= 1'b1;
    @(posedge clk);
    time_sync <= 1'b0;

    send_window(7'd5, 1024);
    repeat (50) @(posedge clk);
    send_window(7'd6, 1024);
    repeat (300) @(posedge clk);
    configure(1'b0, 8'h01, 32'h0);
    configure(1'b0, 8'h04, 32'h0);
    configure(1'b0, 8'h05, 32'h0);
    repeat (1500) @(posedge clk);
    configure(1'b0, 8'h01, 32'h0);

    $display("four_state: done, %0d cycles, %0d samples, %0d requests", cycles, samples, requests);
    for (int index = 0; index < SIGNALS; index++) begin
      $display("four_state: signal %s unknown in %0d samples", names[index], unknown[index]);
    end
    $finish;
  end

endmodule

// Outputs checked on the top, once reset has acted, at the falling edge of
// each port's clock:
//   always        sym0_ready to sym3_ready, log_tvalid, scan_out (clk),
//                 apb_pready, apb_pslverr (pclk)
//   with a valid  log_tdata and log_tlast (log_tvalid), apb_prdata in the
//                 access phase of a read that completes without error
module four_state_dacnis_acq;

  localparam real PERIOD = 8.0;
  localparam real APB_PERIOD = 20.0;
  localparam int LIMIT_CYCLES = 20000;
  localparam int ANSWER_CYCLES = 200;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [3:0]  sym_valid = '0;
  logic [3:0]  sym_ready;
  logic [3:0][15:0] sym_data = '0;
  logic [3:0][6:0]  sym_tag = '0;
  logic [3:0]  sym_start = '0;
  logic        log_tvalid;
  logic        log_tready = 1'b1;
  logic [63:0] log_tdata;
  logic        log_tlast;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [20:0] scan_out;

  dacnis_acq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .sym0_valid  (sym_valid[0]),
    .sym0_ready  (sym_ready[0]),
    .sym0_data   (sym_data[0]),
    .sym0_tag    (sym_tag[0]),
    .sym0_start  (sym_start[0]),
    .sym1_valid  (sym_valid[1]),
    .sym1_ready  (sym_ready[1]),
    .sym1_data   (sym_data[1]),
    .sym1_tag    (sym_tag[1]),
    .sym1_start  (sym_start[1]),
    .sym2_valid  (sym_valid[2]),
    .sym2_ready  (sym_ready[2]),
    .sym2_data   (sym_data[2]),
    .sym2_tag    (sym_tag[2]),
    .sym2_start  (sym_start[2]),
    .sym3_valid  (sym_valid[3]),
    .sym3_ready  (sym_ready[3]),
    .sym3_data   (sym_data[3]),
    .sym3_tag    (sym_tag[3]),
    .sym3_start  (sym_start[3]),
    .log_tvalid  (log_tvalid),
    .log_tready  (log_tready),
    .log_tdata   (log_tdata),
    .log_tlast   (log_tlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (21'd0),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  // checks
  localparam int SIGNALS = 8;
  string names [SIGNALS] = '{"sym_ready", "log_tvalid", "scan_out", "apb_pready", "apb_pslverr",
                             "log_tdata", "log_tlast", "apb_prdata"};
  int unknown [SIGNALS];
  int samples = 0;
  int cycles = 0;
  bit checking = 1'b0;

  task automatic check(input int index, input logic [63:0] value, input bit qualified);
    // Reduction XOR, because $isunknown misreads wide vectors in Icarus
    if (qualified && ^value === 1'bx) begin
      if (unknown[index] == 0) $display("four_state: unknown %s at %0.3f ns, value %h", names[index], $realtime, value);
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      check(0, sym_ready, 1'b1);
      check(1, log_tvalid, 1'b1);
      check(2, scan_out, 1'b1);
      check(5, log_tdata, log_tvalid === 1'b1);
      check(6, log_tlast, log_tvalid === 1'b1);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      check(3, apb_pready, 1'b1);
      check(4, apb_pslverr, 1'b1);
      check(7, apb_prdata, apb_psel & apb_penable & ~apb_pwrite & apb_pready === 1'b1 & apb_pslverr === 1'b0);
    end
  end

  always @(posedge clk) begin
    cycles++;
    if (cycles > LIMIT_CYCLES) begin
      $display("four_state: timeout after %0d cycles", cycles);
      $finish;
    end
  end

  int accesses = 0;
  int errors = 0;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; apb_pready !== 1'b1; wait_cycles++) begin
      if (wait_cycles == ANSWER_CYCLES) begin
        $display("four_state: no answer to the access at %h", address);
        break;
      end
      @(negedge pclk);
    end
    accesses++;
    if (apb_pslverr === 1'b1) errors++;
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // an enabled context, due at once, in u_ctx
  task automatic write_context(input logic [6:0] tag);
    apb(1'b1, 12'h020, {23'd0, tag});
    apb(1'b1, 12'h024, 32'h0);
    apb(1'b1, 12'h028, 32'h8000_0000);
    apb(1'b1, 12'h02C, 32'h2);
  endtask

  task automatic send_windows(input int length);
    for (int position = 0; position < length; position++) begin
      @(posedge clk);
      for (int stream = 0; stream < 4; stream++) begin
        sym_valid[stream] <= 1'b1;
        sym_start[stream] <= position == 0;
        sym_tag[stream] <= 7'(5 + stream);
        sym_data[stream] <= 16'($urandom);
      end
    end
    @(posedge clk);
    sym_valid <= '0;
    sym_start <= '0;
  endtask

  // traffic
  initial begin
    repeat (6) @(posedge pclk);
    checking = 1'b1;
    repeat (4) @(posedge pclk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (100) @(posedge clk);

    apb(1'b0, 12'h000, 32'h0);
    apb(1'b1, 12'h004, 32'h7);
    apb(1'b1, 12'h00C, 32'h0000_1000);
    apb(1'b0, 12'h008, 32'h0);
    apb(1'b0, 12'h014, 32'h0);
    apb(1'b0, 12'h018, 32'h0);
    for (int tag = 5; tag < 9; tag++) write_context(7'(tag));
    apb(1'b1, 12'h020, 32'd5);
    apb(1'b1, 12'h02C, 32'h1);
    apb(1'b0, 12'h030, 32'h0);
    apb(1'b0, 12'h034, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      apb(1'b1, 12'h800 | 12'(lane << 9), 32'h3);
      apb(1'b0, 12'h804 | 12'(lane << 9), 32'h0);
    end

    send_windows(1024);
    repeat (300) @(posedge clk);
    apb(1'b0, 12'h008, 32'h0);
    apb(1'b0, 12'h810, 32'h0);
    repeat (1000) @(posedge clk);
    apb(1'b0, 12'h008, 32'h0);

    $display("four_state: done, %0d cycles, %0d samples, %0d APB accesses, %0d with error", cycles, samples, accesses,
             errors);
    for (int index = 0; index < SIGNALS; index++) begin
      $display("four_state: signal %s unknown in %0d samples", names[index], unknown[index]);
    end
    $finish;
  end

endmodule
