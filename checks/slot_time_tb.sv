// Slot time and pass overhead of kootenay_srs at its ports, on one case of checks/slot_time_cases.py
`timescale 1ns / 1ps

module slot_time_tb;

  localparam real PERIOD_NS = 0.904;
  localparam int PASSES = 64;
  localparam int MAX_CONFIG = 1024;
  localparam int MAX_ELEMENTS = 131072;
  localparam int MAX_REPORTS = 256;
  localparam int RING_TIMEOUT = 400;
  localparam longint SLOT_LIMIT = 1_000_000;
  localparam longint DRAIN_LIMIT = 50_000;
  localparam int QUIET_CYCLES = 5_000;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_ORDER_ERRORS = 16'h0005;
  localparam logic [15:0] ADDRESS_SLOTS = 16'h0006;
  localparam logic [15:0] ADDRESS_REPORTS = 16'h0007;
  localparam logic [15:0] ADDRESS_TRANSFORM_CYCLES = 16'h0008;
  localparam logic [31:0] ID_VALUE = 32'h4B53_5253;

  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_ACK = 2'd2;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Ports
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [31:0] s_axis_tdata = '0;
  logic [6:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [15:0] scan_out;

  kootenay_srs dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (1'b1),
    .rpt_data      (rpt_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  task automatic fail(input string reason);
    $display("SLOT_TIME FAIL %s (at %0t)", reason, $realtime);
    $fatal(1, "slot time bench failed");
  endtask

  // Case files
  string folder;
  logic [31:0] case_counts [0:3];
  logic [47:0] config_words [0:MAX_CONFIG-1];
  logic [47:0] element_words [0:MAX_ELEMENTS-1];
  logic [63:0] report_words [0:MAX_REPORTS-1];
  int config_count;
  int element_count;
  int report_count;
  int pass_elements;

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  task automatic load_case();
    if (!$value$plusargs("case=%s", folder))
      fail("no +case=FOLDER");
    foreach (case_counts[i])
      case_counts[i] = 'x;
    require_file({folder, "/counts.hex"});
    require_file({folder, "/config.hex"});
    require_file({folder, "/elements.hex"});
    require_file({folder, "/reports.hex"});
    $readmemh({folder, "/counts.hex"}, case_counts);
    if ($isunknown(case_counts[0]) || $isunknown(case_counts[1]) || $isunknown(case_counts[2]))
      fail("counts.hex is incomplete");
    config_count = int'(case_counts[0]);
    element_count = int'(case_counts[1]);
    report_count = int'(case_counts[2]);
    if (config_count < 1 || config_count > MAX_CONFIG || element_count >= MAX_ELEMENTS ||
        report_count > MAX_REPORTS)
      fail("case is larger than the bench arrays");
    if (element_count == 0 || element_count % (2 * PASSES) != 0)
      fail($sformatf("%0d elements are not %0d passes", element_count, PASSES));
    pass_elements = element_count / PASSES;
    foreach (element_words[i])
      element_words[i] = 'x;
    $readmemh({folder, "/config.hex"}, config_words, 0, config_count - 1);
    $readmemh({folder, "/elements.hex"}, element_words, 0, element_count);
    if (report_count > 0)
      $readmemh({folder, "/reports.hex"}, report_words, 0, report_count - 1);
    if (element_words[element_count] !== 48'h0100_0000_0000)
      fail("elements.hex does not end where counts.hex says");
    for (int i = 0; i < element_count; i++)
      if ($isunknown(element_words[i]) || element_words[i][47:40] != 8'd0)
        fail($sformatf("element %0d is not an element", i));
    for (int i = 0; i < config_count; i++)
      if ($isunknown(config_words[i]))
        fail($sformatf("configuration write %0d is unreadable", i));
    for (int i = 0; i < report_count; i++)
      if ($isunknown(report_words[i]))
        fail($sformatf("report %0d is unreadable", i));
    $display("INFO case %s: %0d writes, %0d elements, %0d reports", folder, config_count,
             element_count, report_count);
  endtask

  // Transfers and reports
  longint cycle = 0;
  int accepted = 0;
  longint pass_first [PASSES];
  longint pass_last [PASSES];
  int reports = 0;
  longint last_report_cycle = -1;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n && s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (accepted % pass_elements == 0)
        pass_first[accepted / pass_elements] <= cycle;
      if (accepted % pass_elements == pass_elements - 1)
        pass_last[accepted / pass_elements] <= cycle;
      accepted <= accepted + 1;
    end
    if (core_rst_n && rpt_valid === 1'b1) begin
      if (reports >= report_count)
        fail($sformatf("report %016h beyond the case's %0d", rpt_data, report_count));
      if (rpt_data !== report_words[reports])
        fail($sformatf("report %0d: expected %016h, got %016h", reports, report_words[reports],
                       rpt_data));
      reports <= reports + 1;
      last_report_cycle <= cycle;
    end else if (core_rst_n && rpt_valid !== 1'b0 && cycle > 1000)
      fail("rpt_valid is unknown");
  end

  // Ring host
  task automatic ring_access(input logic [1:0] command, input logic [15:0] address,
                             input logic [31:0] data, output logic [1:0] response,
                             output logic [31:0] read_data);
    logic [7:0] bytes [7];
    logic [7:0] answer [7];
    int length;
    int waited;
    bytes = '{{command, 6'd0}, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8],
              data[7:0]};
    @(posedge ring_clk);
    #1.0;
    for (int k = 0; k < (command == COMMAND_WRITE ? 7 : 3); k++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[k];
      @(posedge ring_clk);
      #1.0;
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (ring_out_valid !== 1'b1) begin
      if (waited == RING_TIMEOUT)
        fail($sformatf("no response to the access of 0x%04h", address));
      waited++;
      @(posedge ring_clk);
      #1.0;
    end
    length = 0;
    while (ring_out_valid === 1'b1) begin
      if (length < 7)
        answer[length] = ring_out_data;
      length++;
      @(posedge ring_clk);
      #1.0;
    end
    if (length != 7 || answer[0][5:0] != 6'd0 || answer[0][7] !== 1'b1 ||
        {answer[1], answer[2]} != address)
      fail($sformatf("malformed response of %0d bytes to the access of 0x%04h", length, address));
    response = answer[0][7:6];
    read_data = {answer[3], answer[4], answer[5], answer[6]};
    if (command == COMMAND_WRITE && read_data != data)
      fail($sformatf("write of %08h to 0x%04h echoed as %08h", data, address, read_data));
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    logic [31:0] read_data;
    ring_access(COMMAND_WRITE, address, data, response, read_data);
    if (response != COMMAND_ACK)
      fail($sformatf("write of %08h to 0x%04h answered with NACK", data, address));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    ring_access(COMMAND_READ, address, '0, response, data);
    if (response != COMMAND_ACK)
      fail($sformatf("read of 0x%04h answered with NACK", address));
  endtask

  task automatic ring_check(input logic [15:0] address, input logic [31:0] expected,
                            input string name);
    logic [31:0] data;
    ring_read(address, data);
    if (data[15:0] !== expected[15:0])
      fail($sformatf("%s reads %0d, expected %0d", name, data[15:0], expected[15:0]));
  endtask

  // Resets and UE RAM clear
  task automatic power_on();
    logic [1:0] response;
    logic [31:0] data;
    int attempt;
    repeat (6) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    #0.3;
    core_rst_n = 1'b1;
    attempt = 0;
    forever begin
      ring_access(COMMAND_READ, ADDRESS_ID, '0, response, data);
      if (response == COMMAND_ACK && data == ID_VALUE)
        break;
      attempt++;
      if (response == COMMAND_ACK || attempt > 40)
        fail($sformatf("ID reads %08h after reset", data));
    end
    attempt = 0;
    forever begin
      ring_read(ADDRESS_STATUS, data);
      if (!data[2])
        break;
      attempt++;
      if (attempt > 40)
        fail("UE RAM clear does not end");
    end
  endtask

  // Configuration, CONTROL last
  task automatic configure();
    logic [47:0] control;
    control = {ADDRESS_CONTROL, 32'd0};
    for (int i = 0; i < config_count; i++)
      if (config_words[i][47:32] == ADDRESS_CONTROL)
        control = config_words[i];
      else
        ring_write(config_words[i][47:32], config_words[i][31:0]);
    if (control[0] !== 1'b1)
      fail("the case does not enable the block");
    ring_write(ADDRESS_CONTROL, control[31:0]);
  endtask

  // Element stream at full rate
  bit driver_done = 1'b0;

  task automatic drive_elements();
    @(posedge core_clk);
    #(PERIOD_NS / 4.0);
    for (int i = 0; i < element_count; i++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tlast = element_words[i][39];
      s_axis_tuser = element_words[i][38:32];
      s_axis_tdata = element_words[i][31:0];
      do
        @(posedge core_clk);
      while (s_axis_tready !== 1'b1);
      #(PERIOD_NS / 4.0);
    end
    s_axis_tvalid = 1'b0;
    driver_done = 1'b1;
  endtask

  // Watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog");
  end

  initial begin
    longint start;
    longint done;
    longint gap;
    longint gap_min;
    longint gap_max;
    logic [31:0] transform_cycles;
    logic [31:0] slots;
    $timeformat(-9, 3, " ns", 0);
    load_case();
    power_on();
    configure();
    start = cycle;
    fork
      drive_elements();
    join_none

    while (!driver_done) begin
      @(posedge core_clk);
      if (cycle - start > SLOT_LIMIT)
        fail($sformatf("stream stalled after %0d of %0d elements", accepted, element_count));
    end
    // Slot end and reports
    done = cycle;
    forever begin
      ring_read(ADDRESS_SLOTS, slots);
      if (slots[15:0] != 16'd0 && reports == report_count)
        break;
      if (cycle - done > DRAIN_LIMIT)
        fail($sformatf("SLOTS %0d and %0d of %0d reports after the last element", slots[15:0],
                       reports, report_count));
    end
    repeat (QUIET_CYCLES) @(posedge core_clk);

    ring_check(ADDRESS_ORDER_ERRORS, 32'd0, "ORDER_ERRORS");
    ring_check(ADDRESS_SLOTS, 32'd1, "SLOTS");
    ring_check(ADDRESS_REPORTS, 32'(report_count), "REPORTS");
    ring_read(ADDRESS_TRANSFORM_CYCLES, transform_cycles);

    gap_min = -1;
    gap_max = -1;
    for (int p = 0; p + 1 < PASSES; p++) begin
      gap = pass_first[p + 1] - pass_last[p];
      if (gap_min < 0 || gap < gap_min)
        gap_min = gap;
      if (gap > gap_max)
        gap_max = gap;
    end
    $display("FIGURE transform_cycles %0d", transform_cycles[15:0]);
    $display("FIGURE pass_gap %0d %0d", gap_min, gap_max);
    // Edges between transfers
    if (report_count > 0)
      $display("FIGURE slot_cycles %0d", last_report_cycle - pass_first[0]);
    $display("INFO %0d elements, %0d reports, %0d cycles", accepted, reports, cycle);
    $display("SLOT_TIME PASS");
    $finish;
  end

endmodule
