// Four-state check: no control output is unknown after reset
`timescale 1ps/1ps
module fourstate_tb;

  reg         core_clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg         core_rst_n = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         s_axis_tvalid = 1'b0;
  reg  [31:0] s_axis_tdata = 32'd0;
  reg  [6:0]  s_axis_tuser = 7'd0;
  reg         s_axis_tlast = 1'b0;
  reg         rpt_ready = 1'b1;
  reg         ring_in_valid = 1'b0;
  reg  [7:0]  ring_in_data = 8'd0;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire        s_axis_tready;
  wire        rpt_valid;
  wire [63:0] rpt_data;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire [15:0] scan_out;

  integer core_cycles = 0;
  integer unknown_cycles = 0;

  always #452 core_clk = ~core_clk;
  always #5000 ring_clk = ~ring_clk;

  kootenay_srs dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata), .s_axis_tuser(s_axis_tuser), .s_axis_tlast(s_axis_tlast),
    .rpt_valid(rpt_valid), .rpt_ready(rpt_ready), .rpt_data(rpt_data),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Sample after the reset has had time to act in both domains
  always @(negedge core_clk) begin
    core_cycles = core_cycles + 1;
    if (core_cycles > 40) begin
      if (^{s_axis_tready, rpt_valid, scan_out} === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles < 5)
          $display("FOURSTATE unknown core output at cycle %0d: tready=%b rpt_valid=%b scan_out=%b",
                   core_cycles, s_axis_tready, rpt_valid, scan_out);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (core_cycles > 80 && (^ring_out_valid === 1'bx)) begin
      unknown_cycles = unknown_cycles + 1;
      $display("FOURSTATE unknown ring_out_valid at cycle %0d", core_cycles);
    end
  end

  initial begin
    #(30 * 10000);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(3000 * 904);
    if (core_cycles < 3000) begin
      $display("FOURSTATE FAIL: simulation did not advance");
      $finish;
    end
    if (unknown_cycles != 0)
      $display("FOURSTATE FAIL: %0d samples with an unknown control output", unknown_cycles);
    else
      $display("FOURSTATE PASS: control outputs known in %0d core cycles after reset", core_cycles);
    $finish;
  end

endmodule
