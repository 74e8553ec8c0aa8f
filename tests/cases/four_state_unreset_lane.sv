// Lane stand-in for scripts/four_state.py that the check must reject:
// ctx_req_valid comes from a register without reset and cfg_ready is left
// undriven. The other outputs are held at known values.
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

  logic requested;

  always_ff @(posedge clk) begin
    if (ctx_req_ready) requested <= 1'b0;
  end

  assign ctx_req_valid = requested;
  assign sym_ready = rst_n;
  assign ctx_req_tag = '0;
  assign rpt_valid = 1'b0;
  assign rpt_last = 1'b0;
  assign rpt_data = '0;
  assign cfg_rdata = '0;
  assign scan_out = '0;

endmodule
