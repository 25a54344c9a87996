// Scan shift of a netlist with a flush and a pseudo-random pattern on all 16 chains
`timescale 1ps/1ps
module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer PERIOD = 10000;
  localparam integer MAX_CYCLES = 8192;

  reg         core_clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  wire        s_axis_tready;
  wire        rpt_valid;
  wire [63:0] rpt_data;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;

  // Shift mode as the shift constraints hold it, resets released
  kootenay_srs dut (
    .core_clk(core_clk), .core_rst_n(1'b1),
    .s_axis_tvalid(1'b0), .s_axis_tready(s_axis_tready),
    .s_axis_tdata(32'd0), .s_axis_tuser(7'd0), .s_axis_tlast(1'b0),
    .rpt_valid(rpt_valid), .rpt_ready(1'b1), .rpt_data(rpt_data),
    .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .ring_in_valid(1'b0), .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Both clocks get one shift waveform, and the ring chain shifts on ring_clk
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  integer flush_cycles;
  integer pattern_cycles;
  reg [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] flushed;
  integer length [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  reg [CHAINS-1:0] expected;
  integer cycle;
  integer chain;
  integer failed;

  // One Galois LFSR per chain, each from its own seed
  task step_lfsr;
    integer k;
    begin
      for (k = 0; k < CHAINS; k = k + 1)
        lfsr[k] = lfsr[k][0] ? ((lfsr[k] >> 1) ^ 32'h8020_0003) : (lfsr[k] >> 1);
    end
  endtask

  initial begin
    if (!$value$plusargs("flush=%d", flush_cycles))
      flush_cycles = 1024;
    pattern_cycles = flush_cycles + 512;
    if (pattern_cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d flush cycles exceed the bench", flush_cycles);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'h1234_5677 + 32'h0101_9a3d * chain;
      length[chain] = -1;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      compared[chain] = 0;
    end

    // Zero flush, inputs change at the falling edge
    @(negedge core_clk);
    scan_in = 16'd0;
    repeat (flush_cycles) @(negedge core_clk);
    flushed = scan_out;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
        unknown[chain] = unknown[chain] + 1;

    // Pattern, first bit one on every chain so that the first change of an output gives its length
    for (cycle = 0; cycle < pattern_cycles; cycle = cycle + 1) begin
      step_lfsr;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        pattern[cycle][chain] = (cycle == 0) ? 1'b1 : lfsr[chain][0];
      scan_in = pattern[cycle];
      @(negedge core_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
          unknown[chain] = unknown[chain] + 1;
        else if (length[chain] < 0) begin
          if (scan_out[chain] !== flushed[chain])
            length[chain] = cycle + 1;
        end
        if (length[chain] > 0) begin
          expected[chain] = pattern[cycle + 1 - length[chain]][chain] ^ flushed[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected[chain])
            mismatches[chain] = mismatches[chain] + 1;
        end
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 0 || unknown[chain] != 0 || mismatches[chain] != 0 || compared[chain] < 512)
        failed = failed + 1;
      $display("SCAN chain %0d length %0d inverted %0d compared %0d mismatches %0d unknown %0d %s",
               chain, length[chain], flushed[chain], compared[chain], mismatches[chain],
               unknown[chain],
               (length[chain] < 0 || unknown[chain] != 0 || mismatches[chain] != 0 ||
                compared[chain] < 512) ? "FAIL" : "PASS");
    end
    if (failed != 0)
      $display("SCAN FAIL: %0d chains", failed);
    else
      $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
