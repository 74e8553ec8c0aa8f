// Review bench of top_apb: the RTL and its gated netlist side by side, with
// resets of either domain in mid-access
`timescale 1ns / 10ps

module top_apb_gates_tb;

  logic        pclk = 1'b0;
  logic        clk = 1'b0;
  logic        presetn;
  logic        rst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic        core_rsp = 1'b0;
  logic [31:0] core_rdata = '0;

  // outputs of both copies, packed in port order
  localparam int OUTPUTS = 32 + 1 + 1 + 1 + 1 + 12 + 32;
  logic [OUTPUTS-1:0] rtl_out;
  logic [OUTPUTS-1:0] gated_out;

  top_apb u_rtl (
    .pclk, .presetn, .clk, .rst_n, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata(rtl_out[31:0]), .apb_pready(rtl_out[32]), .apb_pslverr(rtl_out[33]),
    .core_req(rtl_out[34]), .core_write(rtl_out[35]), .core_addr(rtl_out[47:36]), .core_wdata(rtl_out[79:48]),
    .core_rsp, .core_rdata
  );

  top_apb_gated u_gated (
    .pclk, .presetn, .clk, .rst_n, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata(gated_out[31:0]), .apb_pready(gated_out[32]), .apb_pslverr(gated_out[33]),
    .core_req(gated_out[34]), .core_write(gated_out[35]), .core_addr(gated_out[47:36]), .core_wdata(gated_out[79:48]),
    .core_rsp, .core_rdata
  );

  // 20 ns and 8 ns. The phase between them is fixed for a seed and keeps
  // every rising edge of one clock at least 0.5 ns away from those of the
  // other. The netlist's outputs change 50 ps after an edge, so a closer
  // edge would see a synchronizer of the RTL and of the netlist sample
  // different values, which is no fault of the gates.
  real clk_phase = 0.0;

  always #10 pclk = ~pclk;

  initial begin
    wait (clk_phase > 0.0);
    #(clk_phase);
    forever #4 clk = ~clk;
  end

  int state = 1;
  int errors = 0;
  int compared = 0;
  int accesses = 0;
  int errored = 0;
  int apb_resets = 0;
  int core_resets = 0;
  int first_accesses = 0;
  int pclk_cycles = 0;
  logic checking = 1'b0;
  logic stop = 1'b0;
  int unsigned pick;

  function automatic int unsigned random_below(int unsigned limit);
    int unsigned draw;
    draw = $random(state);
    return draw % limit;
  endfunction

  // Both domains are compared in the middle of their own cycles.
  task automatic compare(input string domain);
    if (!checking) return;
    compared++;
    if (rtl_out !== gated_out) begin
      errors++;
      if (errors <= 10) $display("FAIL %s at %0t: outputs differ, rtl %h, gated netlist %h", domain, $time, rtl_out, gated_out);
    end
  endtask

  always @(negedge pclk) compare("pclk");
  always @(negedge clk) compare("clk");
  always @(posedge pclk) pclk_cycles++;

  // core side: one response a request, after 1 to 6 cycles, forgotten at a core reset
  int wait_cycles = -1;

  always @(posedge clk) begin
    #1;
    core_rsp = 1'b0;
    core_rdata = $random(state);
    if (rst_n !== 1'b1) begin
      wait_cycles = -1;
    end else if (wait_cycles == 0) begin
      core_rsp = 1'b1;
      wait_cycles = -1;
    end else if (wait_cycles > 0) begin
      wait_cycles--;
    end else if (u_rtl.core_req === 1'b1) begin
      wait_cycles = random_below(6);
    end
  end

  // core resets, each released at a clk edge as from its synchronizer
  initial begin
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    while (!stop) begin
      repeat (50 + random_below(600)) @(posedge clk);
      #1 rst_n = 1'b0;
      core_resets++;
      repeat (1 + random_below(6)) @(posedge clk);
      #1 rst_n = 1'b1;
    end
  end

  logic apb_pready;
  logic apb_pslverr;
  assign apb_pready = u_rtl.apb_pready;
  assign apb_pslverr = u_rtl.apb_pslverr;

  task automatic trace(input string label);
    $display("trace pclk %0d %s: presetn %b psel %b penable %b pwrite %b | settle %0d pending %b request %b launch %b held_addr %h | pready %b pslverr %b prdata %h",
             pclk_cycles, label, presetn, apb_psel, apb_penable, apb_pwrite, u_rtl.settle, u_rtl.pending, u_rtl.request,
             u_rtl.launch, u_rtl.held_addr, u_rtl.apb_pready, u_rtl.apb_pslverr, u_rtl.apb_prdata);
  endtask

  // One APB access: setup, then access phases until pready. An APB reset
  // may cut it, and the access is then abandoned.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic show);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    accesses++;
    @(posedge pclk);
    if (show) trace("setup");
    #1 apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (show) trace("access");
      if (apb_pready === 1'b1 || presetn !== 1'b1) break;
    end
    if (apb_pslverr === 1'b1) errored++;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", state)) state = 1;
    case (state % 5)
      0: clk_phase = 0.5;
      1: clk_phase = 3.5;
      2: clk_phase = 4.0;
      3: clk_phase = 4.5;
      default: clk_phase = 7.5;
    endcase
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    repeat (4) @(posedge pclk);
    checking = 1'b1;

    // an access that starts in the cycle that presetn rises, traced
    #1 presetn = 1'b1;
    first_accesses++;
    apb_access(1'b1, 12'h00C, 32'h0123_4567, 1'b1);
    @(posedge pclk);
    #1 apb_access(1'b0, 12'h00C, '0, 1'b1);

    repeat (40000) begin
      pick = random_below(100);
      @(posedge pclk);
      #1;
      if (pick < 3) begin
        // APB reset, in an access or between accesses
        presetn = 1'b0;
        apb_resets++;
        repeat (1 + random_below(4)) @(posedge pclk);
        #1 presetn = 1'b1;
        if (random_below(2) == 0) begin
          first_accesses++;
          apb_access(random_below(2) == 0, 12'(random_below(4096)), $random(state), 1'b0);
        end
      end else if (pick < 10) begin
        fork
          apb_access(random_below(2) == 0, 12'(random_below(4096)), $random(state), 1'b0);
          begin
            repeat (random_below(8)) @(posedge pclk);
            #1 presetn = 1'b0;
            apb_resets++;
          end
        join_any
        disable fork;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (1 + random_below(3)) @(posedge pclk);
        #1 presetn = 1'b1;
      end else if (pick < 70) begin
        apb_access(random_below(2) == 0, 12'(random_below(4096)), $random(state), 1'b0);
      end
    end
    stop = 1'b1;

    $display("top_apb gates bench: clk phase %.1f ns, %0d pclk cycles, %0d comparisons, %0d accesses (%0d with pslverr), %0d APB resets, %0d core resets, %0d accesses in the first cycle after an APB reset, %0d errors",
             clk_phase, pclk_cycles, compared, accesses, errored, apb_resets, core_resets, first_accesses, errors);
    if (errors == 0) $display("top_apb gates bench: PASS");
    else $display("top_apb gates bench: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
