// APB3 slave in pclk with a four-phase request and acknowledge crossing to
// clk. The slave loads the address and write data into its own registers and
// raises the request. The core side pulses core_req, waits for core_rsp,
// holds the read data and raises the acknowledge, and the slave completes the
// access in the cycle after it sees the acknowledge. A new request waits
// until the acknowledge has fallen, and while the core is seen in reset every
// access completes at once with pslverr.
module top_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_rsp,
  input  logic [31:0] core_rdata
);

  logic        request;
  logic        pending;
  logic [1:0]  settle;
  logic        ack_seen;
  logic        core_down_seen;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;
  logic        held_write;
  logic        arrival;
  logic        launch;
  logic        refuse;
  logic        finish;

  logic        request_seen;
  logic        busy;
  logic        done;
  logic        fresh;
  logic        busy_next;
  logic        done_next;
  logic        acknowledge;
  logic        core_down;
  logic [31:0] read_data;

  // pclk side
  sync_bit u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  sync_bit u_core_down_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_down),
    .q     (core_down_seen)
  );

  // An access is taken in its setup phase. In the first cycles after a reset
  // it is also taken in its access phase, because the setup phase of an
  // access that starts as presetn rises falls into the reset synchronizer.
  assign arrival = apb_psel & (!apb_penable | settle != 2'd0) & !request & !pending & !apb_pready;
  assign refuse  = (arrival | pending) & core_down_seen;
  assign launch  = (arrival | pending) & !core_down_seen & !ack_seen & settle == 2'd0;
  assign finish  = request & ack_seen;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request     <= 1'b0;
      pending     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      request     <= launch | (request & !finish);
      pending     <= (arrival | pending) & !launch & !refuse;
      apb_pready  <= refuse | finish;
      apb_pslverr <= refuse | (finish & !fresh);
    end
  end

  // After a reset of this side the core may still be busy with a request
  // that had crossed. We wait three cycles before the first launch, so that
  // its acknowledge has had time to cross and hold us off. Three cycles are
  // enough while four clk periods are shorter than three pclk periods.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_prdata <= '0;
    end else if (finish) begin
      apb_prdata <= read_data;
    end else if (refuse) begin
      apb_prdata <= '0;
    end
  end

  // Held without reset: a request that crossed before a reset of this side
  // is still performed by the core from these registers.
  always_ff @(posedge pclk) begin
    if (launch) begin
      held_addr  <= apb_paddr[11:2];
      held_wdata <= apb_pwdata;
      held_write <= apb_pwrite;
    end
  end

  assign core_addr  = {held_addr, 2'b00};
  assign core_wdata = held_wdata;
  assign core_write = held_write;

  // clk side
  // The request synchronizer and the acknowledge have no core reset. During
  // and after a core reset the acknowledge follows the request, so that a
  // request raised before the reset is answered with an error (fresh low)
  // and never performed, and the acknowledge never drops early.
  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  assign core_req  = request_seen & fresh & !busy & !done;
  assign busy_next = core_req | (busy & !core_rsp);
  assign done_next = request_seen & (done | (busy & core_rsp));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      fresh <= 1'b0;
    end else begin
      busy  <= busy_next;
      done  <= done_next;
      fresh <= fresh | !request_seen;
    end
  end

  // A request dropped by a reset of the pclk side still completes here. The
  // acknowledge stays high for it until core_rsp, so that the pclk side
  // launches nothing new in the meantime.
  always_ff @(posedge clk) begin
    acknowledge <= request_seen ? done_next | !fresh : busy_next;
  end

  always_ff @(posedge clk) begin
    if (core_rsp) begin
      read_data <= core_rdata;
    end
  end

  // Sampled without reset, so that the pclk synchronizer resets to "core up"
  // and an access just after a pclk reset is not refused by mistake.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    core_down <= !rst_n;
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
