// Reset synchronizer. Assertion and release both pass through the two
// stages, so every register of the domain enters and leaves reset at a
// clock edge and no SRAM access is cut in the middle of a cycle. The clock
// must run while the reset pin is low. In test mode the pin drives the
// domain directly, so that shifting the chains never resets them.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule
