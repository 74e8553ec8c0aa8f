// Radix-4 Walsh-Hadamard stage for a stream of complex values. Every input
// is added to or subtracted from the four outputs of its group as it
// arrives, so a group is complete with its fourth input. The halved outputs
// are then held in a four-entry shift register, which the user drains one
// value a cycle while the next group accumulates.
module lane_fwht (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               shift,
  output logic               out_ready,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic [1:0]         position;
  logic               last;
  logic [3:0]         negate;
  logic signed [16:0] term_i;
  logic signed [16:0] term_q;
  // Inputs stay within 15 bits (stage B outputs), so a group sum fits 17.
  logic signed [16:0] acc_i [4];
  logic signed [16:0] acc_q [4];
  logic signed [16:0] base_i [4];
  logic signed [16:0] base_q [4];
  logic signed [16:0] sum_i [4];
  logic signed [16:0] sum_q [4];
  logic signed [15:0] hold_i [4];
  logic signed [15:0] hold_q [4];

  assign last = in_valid & (position == 2'd3);

  // sign of the input in each output
  assign negate[0] = 1'b0;
  assign negate[1] = position[0];
  assign negate[2] = position[1];
  assign negate[3] = position[0] ^ position[1];

  // Accumulate every cycle with the input forced to zero between inputs,
  // which holds a partial group without an enable on the accumulators.
  assign term_i = in_valid ? 17'(in_i) : 17'sd0;
  assign term_q = in_valid ? 17'(in_q) : 17'sd0;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      base_i[a] = (position == 2'd0) ? 17'sd0 : acc_i[a];
      base_q[a] = (position == 2'd0) ? 17'sd0 : acc_q[a];
      sum_i[a] = base_i[a] + (term_i ^ {17{negate[a]}}) + 17'(negate[a]);
      sum_q[a] = base_q[a] + (term_q ^ {17{negate[a]}}) + 17'(negate[a]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 2'd0;
      out_ready <= 1'b0;
    end else begin
      out_ready <= last;
      if (in_valid) begin
        position <= position + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      acc_i[a] <= sum_i[a];
      acc_q[a] <= sum_q[a];
    end
  end

  // halved outputs, drained from entry 0
  always_ff @(posedge clk) begin
    if (last) begin
      for (int a = 0; a < 4; a++) begin
        hold_i[a] <= sum_i[a][16:1];
        hold_q[a] <= sum_q[a][16:1];
      end
    end else if (shift) begin
      for (int a = 0; a < 3; a++) begin
        hold_i[a] <= hold_i[a + 1];
        hold_q[a] <= hold_q[a + 1];
      end
    end
  end

  assign out_i = hold_i[0];
  assign out_q = hold_q[0];

endmodule
