// Lane netlist for scripts/stage_count.py in which the symbol data passes
// one register too many before the capture wrapper, which the check must
// reject. Outputs the count does not use are left open.
module acq_lane(clk, rst_n, time_sync, sym_valid, sym_ready, sym_data, sym_tag, sym_start, ctx_req_valid, ctx_req_ready,
  ctx_req_tag, ctx_rsp_valid, ctx_rsp_data, rpt_valid, rpt_ready, rpt_last, rpt_data, cfg_valid, cfg_write, cfg_addr,
  cfg_wdata, cfg_ready, cfg_rdata, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input time_sync;
  input sym_valid;
  output sym_ready;
  input [15:0] sym_data;
  input [6:0] sym_tag;
  input sym_start;
  output ctx_req_valid;
  input ctx_req_ready;
  output [6:0] ctx_req_tag;
  input ctx_rsp_valid;
  input [31:0] ctx_rsp_data;
  output rpt_valid;
  input rpt_ready;
  output rpt_last;
  output [31:0] rpt_data;
  input cfg_valid;
  input cfg_write;
  input [7:0] cfg_addr;
  input [31:0] cfg_wdata;
  output cfg_ready;
  output [31:0] cfg_rdata;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire low;
  wire valid_q;
  wire start_q;
  wire write;
  wire enable_q;
  wire [15:0] data_q;
  wire [15:0] data_late;
  wire [31:0] pin_data;
  wire [31:0] read0;
  wire [31:0] read1;

  sg13g2_tielo tie (.L_LO(low));

  // input registers
  sg13g2_dfrbpq_1 valid_reg (.CLK(clk), .RESET_B(rst_n), .D(sym_valid), .Q(valid_q));
  sg13g2_dfrbpq_1 start_reg (.CLK(clk), .RESET_B(rst_n), .D(sym_start), .Q(start_q));
  sg13g2_dfrbpq_1 data_reg [15:0] (.CLK(clk), .RESET_B(rst_n), .D(sym_data), .Q(data_q));

  // the extra stage
  sg13g2_dfrbpq_1 late_reg [15:0] (.CLK(clk), .RESET_B(rst_n), .D(data_q), .Q(data_late));

  // wrapper pin registers
  sg13g2_or2_1 write_gate (.A(valid_q), .B(start_q), .X(write));
  sg13g2_dfrbpq_1 enable_reg (.CLK(clk), .RESET_B(rst_n), .D(write), .Q(enable_q));
  sg13g2_dfrbpq_1 pin_reg [31:0] (.CLK(clk), .RESET_B(rst_n), .D({data_late, data_late}), .Q(pin_data));

  RM_IHPSG13_1P_512x32_c2_bm_bist \u_cap0.u_macro  (.A_CLK(clk), .A_MEN(enable_q), .A_WEN(enable_q), .A_REN(low),
    .A_ADDR({9{low}}), .A_DIN(pin_data), .A_DLY(low), .A_DOUT(read0), .A_BM({32{enable_q}}), .A_BIST_CLK(low),
    .A_BIST_EN(low), .A_BIST_MEN(low), .A_BIST_WEN(low), .A_BIST_REN(low), .A_BIST_ADDR({9{low}}),
    .A_BIST_DIN({32{low}}), .A_BIST_BM({32{low}}));
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_cap1.u_macro  (.A_CLK(clk), .A_MEN(enable_q), .A_WEN(enable_q), .A_REN(low),
    .A_ADDR({9{low}}), .A_DIN(pin_data), .A_DLY(low), .A_DOUT(read1), .A_BM({32{enable_q}}), .A_BIST_CLK(low),
    .A_BIST_EN(low), .A_BIST_MEN(low), .A_BIST_WEN(low), .A_BIST_REN(low), .A_BIST_ADDR({9{low}}),
    .A_BIST_DIN({32{low}}), .A_BIST_BM({32{low}}));
endmodule
