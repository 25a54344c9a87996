// Bank read to write latency at the bank macro pins, during the transforms of a case's first pass
`timescale 1ps/1ps
module bank_latency_tb;

  localparam integer PERIOD = 904;
  localparam integer RING_PERIOD = 10000;
  localparam integer MAX_CONFIG = 1024;
  localparam integer MAX_ELEMENTS = 131072;
  localparam integer RING_TIMEOUT = 400;

  reg         core_clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg         core_rst_n = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg         s_axis_tvalid = 1'b0;
  reg  [31:0] s_axis_tdata = 32'd0;
  reg  [6:0]  s_axis_tuser = 7'd0;
  reg         s_axis_tlast = 1'b0;
  reg         ring_in_valid = 1'b0;
  reg  [7:0]  ring_in_data = 8'd0;
  wire        s_axis_tready;
  wire        rpt_valid;
  wire [63:0] rpt_data;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire [15:0] scan_out;

  kootenay_srs dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata), .s_axis_tuser(s_axis_tuser), .s_axis_tlast(s_axis_tlast),
    .rpt_valid(rpt_valid), .rpt_ready(1'b1), .rpt_data(rpt_data),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1370;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Bank macro pins, connected by the include that the script writes for the RTL or the netlist
  wire [7:0] bank_rclk;
  wire [7:0] bank_ren;
  wire [6:0] bank_raddr [0:7];
  wire [7:0] bank_wclk;
  wire [7:0] bank_wen;
  wire [6:0] bank_waddr [0:7];
`include "bank_pins.vh"

  // Every enabled edge of a bank port goes to the event log with its time and word. The log
  // starts after the core reset, because a netlist's flops start in any state.
  integer events;
  reg monitor_on = 1'b0;
  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : gen_monitor
      always @(posedge bank_rclk[bank])
        if (monitor_on && bank_ren[bank] !== 1'b0)
          $fdisplay(events, "R %0d %0t %b %0d", bank, $time, bank_ren[bank], bank_raddr[bank]);
      always @(posedge bank_wclk[bank])
        if (monitor_on && bank_wen[bank] !== 1'b0)
          $fdisplay(events, "W %0d %0t %b %0d", bank, $time, bank_wen[bank], bank_waddr[bank]);
    end
  endgenerate

  // Case files
  reg [47:0] config_words [0:MAX_CONFIG-1];
  reg [47:0] element_words [0:MAX_ELEMENTS-1];
  reg [31:0] case_counts [0:3];
  reg [1023:0] case_folder;
  reg [1023:0] events_path;
  integer config_count;
  integer pass_elements;
  integer i;
  integer failures = 0;
  reg [47:0] control_word;

  // Ring host, one packet and its response
  reg [7:0] response [0:15];
  integer response_length;

  task ring_write(input [15:0] address, input [31:0] data);
    reg [7:0] bytes [0:6];
    integer k;
    integer waited;
    begin
      bytes[0] = 8'h40;
      bytes[1] = address[15:8];
      bytes[2] = address[7:0];
      bytes[3] = data[31:24];
      bytes[4] = data[23:16];
      bytes[5] = data[15:8];
      bytes[6] = data[7:0];
      @(posedge ring_clk);
      #1000;
      for (k = 0; k < 7; k = k + 1) begin
        ring_in_valid = 1'b1;
        ring_in_data = bytes[k];
        @(posedge ring_clk);
        #1000;
      end
      ring_in_valid = 1'b0;
      ring_in_data = 8'd0;

      waited = 0;
      while (ring_out_valid !== 1'b1 && waited < RING_TIMEOUT) begin
        @(posedge ring_clk);
        #1000;
        waited = waited + 1;
      end
      response_length = 0;
      while (ring_out_valid === 1'b1) begin
        if (response_length < 16)
          response[response_length] = ring_out_data;
        response_length = response_length + 1;
        @(posedge ring_clk);
        #1000;
      end
      if (response_length != 7 || response[0] !== 8'h80) begin
        $display("LATENCY FAIL: write of %h to %h answered with %0d bytes, header %h",
                 data, address, response_length, response[0]);
        failures = failures + 1;
      end
    end
  endtask

  task drive_element(input [47:0] word);
    begin
      s_axis_tvalid = 1'b1;
      s_axis_tlast = word[39];
      s_axis_tuser = word[38:32];
      s_axis_tdata = word[31:0];
      @(posedge core_clk);
      while (s_axis_tready !== 1'b1)
        @(posedge core_clk);
      #(PERIOD / 4);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      $display("LATENCY FAIL: no +case");
      $finish;
    end
    if (!$value$plusargs("events=%s", events_path)) begin
      $display("LATENCY FAIL: no +events");
      $finish;
    end
    events = $fopen(events_path, "w");
    if (events == 0) begin
      $display("LATENCY FAIL: cannot write the event log");
      $finish;
    end
    $readmemh({case_folder, "/counts.hex"}, case_counts);
    config_count = case_counts[0];
    $readmemh({case_folder, "/config.hex"}, config_words, 0, config_count - 1);
    $readmemh({case_folder, "/elements.hex"}, element_words, 0, case_counts[1]);

    // Resets, then the UE RAM clear
    #(6 * RING_PERIOD);
    ring_rst_n = 1'b1;
    #(3 * RING_PERIOD);
    core_rst_n = 1'b1;
    #(8 * PERIOD);
    monitor_on = 1'b1;
    #(400 * PERIOD);

    // Configuration, CONTROL last so that no slot starts early
    control_word = 48'd0;
    for (i = 0; i < config_count; i = i + 1)
      if (config_words[i][47:32] == 16'h0001)
        control_word = config_words[i];
      else
        ring_write(config_words[i][47:32], config_words[i][31:0]);
    ring_write(control_word[47:32], control_word[31:0]);
    $display("LATENCY INFO: %0d configuration writes done at %0t", config_count, $time);

    // First pass, both symbols of antenna 0 and comb 0
    pass_elements = 0;
    while (pass_elements < case_counts[1] && element_words[pass_elements][38:32] == 7'd0)
      pass_elements = pass_elements + 1;
    while (pass_elements < case_counts[1] && element_words[pass_elements][38:32] == 7'd8)
      pass_elements = pass_elements + 1;
    @(posedge core_clk);
    #(PERIOD / 4);
    for (i = 0; i < pass_elements; i = i + 1)
      drive_element(element_words[i]);
    s_axis_tvalid = 1'b0;
    $display("LATENCY INFO: %0d elements of the first pass accepted at %0t", pass_elements, $time);

    // Both transforms and the window phase
    #(4000 * PERIOD);
    $fclose(events);
    if (failures != 0)
      $display("LATENCY FAIL: %0d ring writes failed", failures);
    else
      $display("LATENCY DONE at %0t", $time);
    $finish;
  end

endmodule
