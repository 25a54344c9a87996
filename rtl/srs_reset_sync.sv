// Reset synchronizer, bypassed in test mode
module srs_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_sync_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= reset_n;
    stage2_n <= stage1_n;
  end

  // The scan flops have no asynchronous reset, so in test mode the pin
  // drives the synchronous resets directly for capture control.
  assign reset_sync_n = test_mode ? reset_n : stage2_n;

endmodule
