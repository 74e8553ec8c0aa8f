// One correlator: a stage of the reference chain and the coherent sums
module lane_datapath (
  input  logic               clk,
  input  logic signed [8:0]  symbol_i,
  input  logic signed [8:0]  symbol_q,
  input  logic               flip,
  input  logic               negate_in,
  input  logic               boundary_in,
  output logic               negate,
  output logic               boundary,
  output logic signed [12:0] sum_i,
  output logic signed [12:0] sum_q
);

  logic               subtract;
  logic signed [12:0] base_i;
  logic signed [12:0] base_q;

  // reference chain
  always_ff @(posedge clk) begin
    negate   <= negate_in;
    boundary <= boundary_in;
  end

  // coherent sums, complete while boundary is set
  assign subtract = negate ^ flip;
  assign base_i   = boundary ? 13'sd0 : sum_i;
  assign base_q   = boundary ? 13'sd0 : sum_q;

  always_ff @(posedge clk) begin
    sum_i <= base_i + (13'(symbol_i) ^ {13{subtract}}) + 13'(subtract);
    sum_q <= base_q + (13'(symbol_q) ^ {13{subtract}}) + 13'(subtract);
  end

endmodule
