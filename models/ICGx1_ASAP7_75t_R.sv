// Simulation model of the ASAP7 integrated clock gate
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Transparent while CLK is low. The non-blocking update keeps the latch
  // value seen at a rising edge the one from before that edge in Verilator
  // and Icarus alike. Lint sees ENA both here and at the flops that drive it.
  /* verilator lint_off SYNCASYNCNET */
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  /* verilator lint_on SYNCASYNCNET */

  assign GCLK = CLK & enable_latched;

endmodule
