/* A gated bank whose test enable is tied low, after scan stitching */

module gated_bank(clk, rst_n, enable, d, q, scan_en, test_mode, scan_in, scan_out);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input enable;
  wire enable;
  input [3:0] d;
  wire [3:0] d;
  output [3:0] q;
  wire [3:0] q;
  input scan_en;
  wire scan_en;
  input test_mode;
  wire test_mode;
  input scan_in;
  wire scan_in;
  output scan_out;
  wire scan_out;
  wire \u_bank.gated_clock_0 ;
  wire \u_bank.head ;
  sg13g2_slgcp_1 \u_bank.clock_gate_0  (
    .CLK(clk),
    .GATE(enable),
    .GCLK(\u_bank.gated_clock_0 ),
    .SCE(1'h0)
  );
  sg13g2_sdfrbpq_1 \u_bank.head$_DFF_PN0_  (
    .CLK(clk),
    .D(enable),
    .Q(\u_bank.head ),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \u_bank.q[0]$_DFFE_PN0P_  (
    .CLK(\u_bank.gated_clock_0 ),
    .D(d[0]),
    .Q(q[0]),
    .RESET_B(rst_n),
    .SCD(\u_bank.head ),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \u_bank.q[1]$_DFFE_PN0P_  (
    .CLK(\u_bank.gated_clock_0 ),
    .D(d[1]),
    .Q(q[1]),
    .RESET_B(rst_n),
    .SCD(q[0]),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \u_bank.q[2]$_DFFE_PN0P_  (
    .CLK(\u_bank.gated_clock_0 ),
    .D(d[2]),
    .Q(q[2]),
    .RESET_B(rst_n),
    .SCD(q[1]),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \u_bank.q[3]$_DFFE_PN0P_  (
    .CLK(\u_bank.gated_clock_0 ),
    .D(d[3]),
    .Q(q[3]),
    .RESET_B(rst_n),
    .SCD(q[2]),
    .SCE(scan_en)
  );
  assign scan_out = q[3];
endmodule
