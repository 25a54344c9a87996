// Self-checking top-level testbench of kootenay_srs
`timescale 1ns / 1ps

module kootenay_srs_tb;

  // Figures from the specification
  localparam logic [31:0] ID_VALUE = 32'h4B53_5253;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0028;
  localparam logic [31:0] SEQ_LEN_RESET = 32'd816;
  localparam int SLOT_CYCLE_LIMIT = 553000;
  localparam int TRANSFORM_CYCLE_LIMIT = 1370;
  localparam int UE_CLEAR_CYCLES = 256;
  localparam int FIFO_DEPTH = 8;
  localparam int USERS = 48;

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_SEQ_LEN = 16'h0002;
  localparam logic [15:0] ADDRESS_COMMIT = 16'h0003;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_ORDER_ERRORS = 16'h0005;
  localparam logic [15:0] ADDRESS_SLOTS = 16'h0006;
  localparam logic [15:0] ADDRESS_REPORTS = 16'h0007;
  localparam logic [15:0] ADDRESS_TRANSFORM_CYCLES = 16'h0008;
  localparam logic [15:0] ADDRESS_STAGING = 16'h0100;
  localparam logic [15:0] ADDRESS_COMMITTED = 16'h0200;
  localparam logic [15:0] ADDRESS_SEQUENCE = 16'h4000;
  localparam logic [15:0] ADDRESS_UE = 16'h8000;
  localparam logic [15:0] ADDRESS_DROPS = 16'hFFFF;

  // STATUS bits
  localparam int STATUS_COMMIT_PENDING = 0;
  localparam int STATUS_SEQUENCE_WRITABLE = 1;
  localparam int STATUS_CLEAR_RUNNING = 2;
  localparam int STATUS_SLOT_RUNNING = 3;
  localparam int STATUS_ESTIMATOR_BUSY = 4;

  // Ring commands
  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_ACK = 2'd2;
  localparam logic [1:0] COMMAND_NACK = 2'd3;

  // Bench limits
  localparam int RING_TIMEOUT = 400;
  localparam int REGISTER_TIMEOUT = 60;
  localparam int QUIET_TIMEOUT = 60;
  localparam int RESET_GRACE_EDGES = 3;
  localparam int MAX_CONFIG = 1024;
  localparam int MAX_ELEMENTS = 131072;
  localparam int MAX_REPORTS = 256;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  real period_ns = 0.904;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.904;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts at an odd offset so that its edges drift across the core clock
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
  logic rpt_ready = 1'b1;
  logic [63:0] rpt_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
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
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  string test_name = "";
  bit keep_going = 1'b0;
  int error_count = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, at %0t)", reason, test_name, $realtime);
    $fatal(1, "bench failed");
  endtask

  // A mismatch in a report or a register may be counted instead of stopping, for diagnosis
  task automatic mismatch(input string reason);
    error_count++;
    if (!keep_going)
      fail(reason);
    $display("MISMATCH %s (at %0t)", reason, $realtime);
  endtask

  // Case files
  logic [47:0] config_words [0:MAX_CONFIG-1];
  logic [47:0] element_words [0:MAX_ELEMENTS-1];
  logic [63:0] report_words [0:MAX_REPORTS-1];
  logic [31:0] case_counts [0:3];
  logic [143:0] ue_expected [0:255];
  int config_count;
  int ue_expected_count;
  int element_count;
  int report_count;
  string case_name;
  int expected_order_errors;
  int expected_slots;
  int expected_reports;
  int expected_transform_cycles;
  int expected_sequence_length;
  int timing_gain_shift;

  // UE words compared at the end of a run: users of combs below ue_check_combs against the case
  int ue_check_combs = 4;
  bit ue_check_clear = 1'b0;

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    string line;
    string key;
    int value;
    int handle;
    int found;
    case_name = name;
    folder = {"tests/cases/", name};
    require_file({folder, "/counts.hex"});
    require_file({folder, "/config.hex"});
    require_file({folder, "/elements.hex"});
    require_file({folder, "/reports.hex"});
    require_file({folder, "/expect.txt"});
    require_file({folder, "/ue_words.hex"});
    $readmemh({folder, "/counts.hex"}, case_counts);
    config_count = int'(case_counts[0]);
    element_count = int'(case_counts[1]);
    report_count = int'(case_counts[2]);
    ue_expected_count = int'(case_counts[3]);
    if (config_count > MAX_CONFIG || element_count > MAX_ELEMENTS || report_count > MAX_REPORTS ||
        ue_expected_count > 256)
      fail($sformatf("case %s is larger than the bench arrays", name));
    if (ue_expected_count > 0)
      $readmemh({folder, "/ue_words.hex"}, ue_expected, 0, ue_expected_count - 1);
    $readmemh({folder, "/config.hex"}, config_words, 0, config_count - 1);
    $readmemh({folder, "/elements.hex"}, element_words, 0, element_count);
    if (report_count > 0)
      $readmemh({folder, "/reports.hex"}, report_words, 0, report_count - 1);
    if (element_words[element_count][40] !== 1'b1)
      fail($sformatf("elements of case %s do not end where counts.hex says", name));

    // Expected counters of this case
    found = 0;
    handle = $fopen({folder, "/expect.txt"}, "r");
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "%s %d", key, value) == 2) begin
        if (key == "ORDER_ERRORS") begin expected_order_errors = value; found |= 1; end
        if (key == "SLOTS") begin expected_slots = value; found |= 2; end
        if (key == "REPORTS") begin expected_reports = value; found |= 4; end
        if (key == "TRANSFORM_CYCLES") begin expected_transform_cycles = value; found |= 8; end
        if (key == "L") begin expected_sequence_length = value; found |= 16; end
      end
    end
    $fclose(handle);
    if (found != 31)
      fail($sformatf("expect.txt of case %s lacks a counter", name));

    // Timing loop gain, needed to check the loop state against the reports
    timing_gain_shift = int'(CONTROL_RESET[3:2]);
    for (int i = 0; i < config_count; i++)
      if (config_words[i][47:32] == ADDRESS_CONTROL)
        timing_gain_shift = int'(config_words[i][3:2]);
    $display("INFO case %s: %0d writes, %0d elements, %0d reports", name, config_count,
             element_count, report_count);
  endtask

  // Core clock monitors
  longint cycle = 0;
  int core_reset_edges = 0;
  int core_release_edges = 1 << 30;
  realtime core_assert_time = -1.0;
  realtime core_release_time = -1.0;
  bit quiet_checks = 1'b1;

  always @(negedge core_rst_n) core_assert_time = $realtime;
  always @(posedge core_rst_n) core_release_time = $realtime;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_release_edges <= 0;
    end else begin
      core_reset_edges <= 0;
      if (core_release_edges < (1 << 30))
        core_release_edges <= core_release_edges + 1;
    end
  end

  // No transfer on either stream while the core is in reset and until the UE RAM clear can end
  wire core_quiet = (!core_rst_n && core_reset_edges >= RESET_GRACE_EDGES) ||
                    (core_rst_n && core_release_edges < UE_CLEAR_CYCLES);

  always @(posedge core_clk) begin
    if (quiet_checks && core_quiet && s_axis_tready === 1'b1)
      fail("s_axis_tready high during core reset or the UE RAM clear");
    if (quiet_checks && core_quiet && rpt_valid === 1'b1)
      fail("rpt_valid high during core reset or the UE RAM clear");
  end

  // Element stream driver
  int element_gap_percent = 0;
  int elements_accepted = 0;
  int elements_driven = 0;
  int driver_position = 0;
  bit driver_done = 1'b0;
  longint first_accept_cycle = -1;

  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      elements_accepted <= elements_accepted + 1;
      if (first_accept_cycle < 0)
        first_accept_cycle <= cycle;
    end
  end

  // Inputs change a quarter period after the edge, because Verilator applies a resumed
  // process's nonblocking writes before the clocked blocks of the same edge
  task automatic align_core();
    @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  task automatic drive_element(input logic [39:0] word);
    while (element_gap_percent > 0 && $urandom_range(99) < element_gap_percent) begin
      s_axis_tvalid = 1'b0;
      align_core();
    end
    s_axis_tvalid = 1'b1;
    s_axis_tlast = word[39];
    s_axis_tuser = word[38:32];
    s_axis_tdata = word[31:0];
    do
      @(posedge core_clk);
    while (s_axis_tready !== 1'b1);
    #(period_ns / 4.0);
    elements_driven++;
  endtask

  task automatic drive_elements(input int first, input int last);
    align_core();
    for (int i = first; i < last; i++) begin
      drive_element(element_words[i][39:0]);
      driver_position = i + 1;
    end
    s_axis_tvalid = 1'b0;
  endtask

  // Report stream sink
  int report_next = 0;
  int reports_expected = 0;
  bit sink_enabled = 1'b0;
  longint last_report_cycle = -1;
  logic report_waiting = 1'b0;
  logic [63:0] report_waiting_data;

  // Reports of UE numbers from skip_ue_first on (skip_ue_count of them) come from users added
  // to the case; their values are not defined by the case and only their comb is checked
  int skip_ue_first = 0;
  int skip_ue_count = 0;
  int reports_skipped = 0;

  always @(posedge core_clk) begin
    if (sink_enabled && rpt_valid === 1'b1 && rpt_ready &&
        int'(rpt_data[7:0]) >= skip_ue_first && int'(rpt_data[7:0]) < skip_ue_first + skip_ue_count) begin
      if (rpt_data[9:8] !== 2'd0)
        mismatch($sformatf("report %016h of an added user carries the wrong comb", rpt_data));
      reports_skipped <= reports_skipped + 1;
    end else if (sink_enabled && rpt_valid === 1'b1 && rpt_ready) begin
      if (report_next >= reports_expected)
        mismatch($sformatf("unexpected report %016h after %0d reports", rpt_data, report_next));
      else if (rpt_data !== report_words[report_next])
        mismatch($sformatf("report %0d: expected %016h, got %016h", report_next,
                           report_words[report_next], rpt_data));
      report_next <= report_next + 1;
      last_report_cycle <= cycle;
    end

    // Valid is held with its data until the transfer, except across a core reset
    if (sink_enabled && core_rst_n && core_reset_edges == 0 && report_waiting &&
        (rpt_valid !== 1'b1 || rpt_data !== report_waiting_data))
      fail($sformatf("report %016h withdrawn or changed before it was taken", report_waiting_data));
    report_waiting <= core_rst_n && rpt_valid === 1'b1 && !rpt_ready;
    report_waiting_data <= rpt_data;
  end

  // Report word while no report is offered
  // The interface leaves rpt_data open while rpt_valid is low, so these checks pin the FIFO's
  // behaviour. Entry 0 loads only on a push or a shift, and a core reset loads the estimator's
  // reset UE and comb into it.
  bit idle_report_sampled = 1'b0;
  bit report_since_reset = 1'b0;
  logic [63:0] idle_report;

  always @(posedge core_clk) begin
    if (!core_rst_n || core_release_edges < RESET_GRACE_EDGES) begin
      idle_report_sampled <= 1'b0;
      report_since_reset <= 1'b0;
    end else if (rpt_valid === 1'b1) begin
      idle_report_sampled <= 1'b0;
      report_since_reset <= 1'b1;
    end else begin
      if (!report_since_reset && rpt_data[9:0] !== 10'd0)
        fail($sformatf("rpt_data %016h after core reset, before any report, has UE or comb set",
                       rpt_data));
      if (idle_report_sampled && rpt_data !== idle_report)
        fail($sformatf("rpt_data changed from %016h to %016h with rpt_valid low", idle_report,
                       rpt_data));
      idle_report_sampled <= 1'b1;
      idle_report <= rpt_data;
    end
  end

  // Report back-pressure: 0 ready, 1 random cycles low, 2 long random stalls
  int ready_mode = 0;
  bit ready_hold = 1'b0;
  int ready_stall = 0;
  int ready_run = 0;

  always @(posedge core_clk) begin
    if (ready_stall > 0)
      ready_stall <= ready_stall - 1;
    else if (ready_run > 0)
      ready_run <= ready_run - 1;
    else if (ready_mode == 2) begin
      ready_run <= $urandom_range(3000, 200);
      ready_stall <= $urandom_range(6000, 1000);
    end
    if (ready_hold)
      rpt_ready <= 1'b0;
    else if (ready_mode == 1)
      rpt_ready <= $urandom_range(99) >= 40;
    else if (ready_mode == 2)
      rpt_ready <= ready_stall == 0;
    else
      rpt_ready <= 1'b1;
  end

  // Ring receiver: collects each burst of ring_out_valid as one packet
  logic [127:0] received_bytes [$];
  int received_lengths [$];
  realtime received_times [$];
  logic [127:0] collect_bytes = '0;
  int collect_length = 0;
  int ring_reset_edges = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_reset_edges <= ring_reset_edges + 1;
    else
      ring_reset_edges <= 0;
    if (!ring_rst_n && ring_reset_edges >= RESET_GRACE_EDGES && ring_out_valid === 1'b1)
      fail("ring_out_valid high during ring reset");
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      collect_length = 0;
      collect_bytes = '0;
    end else if (ring_out_valid === 1'b1) begin
      if (collect_length < 16)
        collect_bytes[8*collect_length +: 8] = ring_out_data;
      collect_length++;
    end else if (collect_length != 0) begin
      received_bytes.push_back(collect_bytes);
      received_lengths.push_back(collect_length);
      received_times.push_back($realtime);
      collect_length = 0;
      collect_bytes = '0;
    end
  end

  // Ring host
  bit ring_busy = 1'b0;
  realtime burst_start_time;
  realtime burst_end_time;

  task automatic ring_acquire();
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_release();
    ring_busy = 1'b0;
  endtask

  function automatic logic [63:0] packet_bytes(input logic [1:0] command, input logic [5:0] hops,
                                               input logic [15:0] address, input logic [31:0] data);
    return {8'h00, data[7:0], data[15:8], data[23:16], data[31:24], address[7:0], address[15:8],
            command, hops};
  endfunction

  // Drives one burst starting now, away from an edge; the first byte is sampled at the next
  // ring edge, and the task returns 1 ns after the idle edge that follows the burst
  task automatic ring_burst_now(input logic [63:0] bytes, input int length);
    burst_start_time = $realtime;
    for (int i = 0; i < length; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[8*i +: 8];
      @(posedge ring_clk);
      #1.0;
    end
    burst_end_time = $realtime;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(posedge ring_clk);
    #1.0;
  endtask

  task automatic ring_burst(input logic [63:0] bytes, input int length);
    @(posedge ring_clk);
    #1.0;
    ring_burst_now(bytes, length);
  endtask

  task automatic ring_wait_packet(input int timeout_cycles, output bit got,
                                  output logic [127:0] bytes, output int length);
    int waited = 0;
    while (received_lengths.size() == 0 && waited < timeout_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    got = received_lengths.size() != 0;
    bytes = '0;
    length = 0;
    if (got) begin
      bytes = received_bytes.pop_front();
      length = received_lengths.pop_front();
      void'(received_times.pop_front());
    end
  endtask

  task automatic ring_expect_silence(input int cycles, input string what);
    bit got;
    logic [127:0] bytes;
    int length;
    ring_wait_packet(cycles, got, bytes, length);
    if (got)
      fail($sformatf("%s: unexpected ring packet of %0d bytes %h", what, length, bytes));
  endtask

  function automatic string access_name(input logic [1:0] command, input logic [15:0] address);
    string kind;
    kind = "read";
    if (command == COMMAND_WRITE)
      kind = "write";
    return $sformatf("%s of 0x%04h", kind, address);
  endfunction

  function automatic string response_name(input logic [1:0] response);
    string name;
    name = "NACK";
    if (response == COMMAND_ACK)
      name = "ACK";
    return name;
  endfunction

  // Checks the response packet of a request to this node
  task automatic check_response(input logic [1:0] command, input logic [15:0] address,
                                input logic [31:0] data, input logic [127:0] bytes,
                                input int length, output logic [1:0] response,
                                output logic [31:0] read_data);
    response = bytes[7:6];
    read_data = {bytes[31:24], bytes[39:32], bytes[47:40], bytes[55:48]};
    if (length != 7)
      fail($sformatf("%s: response of %0d bytes %h", access_name(command, address), length, bytes));
    if (response != COMMAND_ACK && response != COMMAND_NACK)
      fail($sformatf("%s: response header %02h is neither ACK nor NACK", access_name(command, address),
                     bytes[7:0]));
    if (bytes[5:0] != 6'd0)
      fail($sformatf("%s: response hop count %0d", access_name(command, address), bytes[5:0]));
    if ({bytes[15:8], bytes[23:16]} != address)
      fail($sformatf("%s: response carries address 0x%04h", access_name(command, address),
                     {bytes[15:8], bytes[23:16]}));
    if (command == COMMAND_WRITE && read_data != data)
      fail($sformatf("%s: response echoes %08h instead of the written %08h",
                     access_name(command, address), read_data, data));
  endtask

  task automatic ring_access(input logic [1:0] command, input logic [15:0] address,
                             input logic [31:0] data, input int timeout_cycles,
                             output logic [1:0] response, output logic [31:0] read_data);
    bit got;
    logic [127:0] bytes;
    int length;
    // A register answers within about 30 ring cycles, a RAM access within about 200
    if (timeout_cycles == RING_TIMEOUT && (address < ADDRESS_SEQUENCE || address == ADDRESS_DROPS))
      timeout_cycles = REGISTER_TIMEOUT;
    ring_acquire();
    if (received_lengths.size() != 0)
      fail($sformatf("unexpected ring packet %h before %s", received_bytes[0],
                     access_name(command, address)));
    ring_burst(packet_bytes(command, 6'd0, address, data), command == COMMAND_WRITE ? 7 : 3);
    ring_wait_packet(timeout_cycles, got, bytes, length);
    if (!got)
      fail($sformatf("%s: no response within %0d ring cycles", access_name(command, address),
                     timeout_cycles));
    check_response(command, address, data, bytes, length, response, read_data);
    ring_release();
  endtask

  task automatic ring_write_expect(input logic [15:0] address, input logic [31:0] data,
                                   input logic [1:0] expected);
    logic [1:0] response;
    logic [31:0] read_data;
    ring_access(COMMAND_WRITE, address, data, RING_TIMEOUT, response, read_data);
    if (response != expected)
      mismatch($sformatf("write of %08h to 0x%04h: expected %s, got %s", data, address,
                         response_name(expected), response_name(response)));
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    ring_write_expect(address, data, COMMAND_ACK);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    ring_access(COMMAND_READ, address, '0, RING_TIMEOUT, response, data);
    if (response != COMMAND_ACK)
      mismatch($sformatf("read of 0x%04h answered with NACK", address));
  endtask

  task automatic ring_check(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) !== (expected & mask))
      mismatch($sformatf("read of 0x%04h: expected %08h, got %08h (mask %08h)", address, expected,
                         data, mask));
  endtask

  task automatic wait_ring_cycles(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Waits until the core answers after a reset and its UE RAM clear has finished
  task automatic wait_core_ready();
    logic [1:0] response;
    logic [31:0] data;
    int attempt;
    attempt = 0;
    forever begin
      ring_access(COMMAND_READ, ADDRESS_ID, '0, RING_TIMEOUT, response, data);
      if (response == COMMAND_ACK) begin
        if (data != ID_VALUE)
          mismatch($sformatf("ID reads %08h", data));
        break;
      end
      attempt++;
      if (attempt > 40)
        fail("the core answers NACK long after its reset");
    end
    attempt = 0;
    forever begin
      ring_read(ADDRESS_STATUS, data);
      if (!data[STATUS_CLEAR_RUNNING])
        break;
      attempt++;
      if (attempt > 40)
        fail("UE RAM clear does not finish");
    end
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring_cycles(6);
    #1.0;
    ring_rst_n = 1'b1;
    wait_ring_cycles(3);
    #0.3;
    core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  // Configuration writes of the case; CONTROL goes last so that no slot starts on a partial setup
  task automatic configure(input bit commit = 1'b1);
    logic [31:0] control;
    bit has_control;
    has_control = 1'b0;
    for (int i = 0; i < config_count; i++) begin
      if (config_words[i][47:32] == ADDRESS_CONTROL) begin
        control = config_words[i][31:0];
        has_control = 1'b1;
      end else if (commit || config_words[i][47:32] != ADDRESS_COMMIT)
        ring_write(config_words[i][47:32], config_words[i][31:0]);
    end
    if (has_control)
      ring_write(ADDRESS_CONTROL, control);
  endtask

  function automatic logic [31:0] config_value(input logic [15:0] address);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < config_count; i++)
      if (config_words[i][47:32] == address)
        value = config_words[i][31:0];
    return value;
  endfunction

  // Register values that a core reset leaves
  task automatic check_reset_registers();
    ring_check(ADDRESS_ID, ID_VALUE);
    ring_check(ADDRESS_CONTROL, CONTROL_RESET);
    ring_check(ADDRESS_SEQ_LEN, SEQ_LEN_RESET, 32'h0000_07FF);
    ring_check(ADDRESS_STATUS, 32'h0000_0002, 32'h0000_001F);
    ring_check(ADDRESS_ORDER_ERRORS, 32'd0, 32'h0000_FFFF);
    ring_check(ADDRESS_SLOTS, 32'd0, 32'h0000_FFFF);
    ring_check(ADDRESS_REPORTS, 32'd0, 32'h0000_FFFF);
    for (int u = 0; u < USERS; u += 7) begin
      ring_check(ADDRESS_STAGING + 16'(u), 32'd0);
      ring_check(ADDRESS_COMMITTED + 16'(u), 32'd0);
    end
  endtask

  // Both user tables, every entry. A read packet carries no data, so the node still holds the
  // previous response's value when the read arrives. A read that also wrote would leave that
  // value behind, and the second pass of reads and the committed copy would show it.
  function automatic logic [31:0] table_pattern(input int u);
    return {1'b1, 4'd0, 7'(127 - 2 * u), 10'(21 * u + 5), 2'(u), 8'(5 * u + 3)};
  endfunction

  task automatic check_user_tables();
    for (int u = 0; u < USERS; u++)
      ring_write(ADDRESS_STAGING + 16'(u), table_pattern(u));
    for (int pass = 0; pass < 2; pass++)
      for (int u = 0; u < USERS; u++)
        ring_check(ADDRESS_STAGING + 16'(u), table_pattern(u));
    ring_write(ADDRESS_COMMIT, 32'd1);
    ring_check(ADDRESS_STATUS, 32'd0, 32'd1);
    for (int u = 0; u < USERS; u++)
      ring_check(ADDRESS_COMMITTED + 16'(u), table_pattern(u));
  endtask

  // The stream may stop after the passes of the first combs, with the reports of those combs
  task automatic start_stream(input int gap_percent, input int mode, input int combs = 4);
    int element_limit;
    element_gap_percent = gap_percent;
    ready_mode = mode;
    report_next = 0;
    reports_expected = report_count;
    element_limit = element_count;
    if (combs < 4) begin
      element_limit = 16 * combs * 2 * expected_sequence_length;
      reports_expected = 0;
      while (reports_expected < report_count && report_words[reports_expected][9:8] < 2'(combs))
        reports_expected++;
    end
    sink_enabled = 1'b1;
    driver_done = 1'b0;
    fork
      begin
        drive_elements(0, element_limit);
        driver_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_stream_done(input int limit_cycles);
    longint start;
    start = cycle;
    while (!driver_done || report_next < reports_expected) begin
      @(posedge core_clk);
      if (cycle - start > longint'(limit_cycles))
        fail($sformatf("stream stalled: %0d of %0d elements, %0d of %0d reports", driver_position,
                       element_count, report_next, reports_expected));
    end
    wait_core_cycles(2);
    if (elements_accepted != elements_driven)
      fail($sformatf("driver saw %0d transfers, monitor %0d", elements_driven, elements_accepted));
  endtask

  // Waits until the estimator is idle and the slot state has settled
  task automatic wait_estimator_idle();
    logic [31:0] status;
    int attempt;
    attempt = 0;
    forever begin
      ring_read(ADDRESS_STATUS, status);
      if (!status[STATUS_ESTIMATOR_BUSY])
        break;
      attempt++;
      if (attempt > 200)
        fail("estimator stays busy");
    end
    wait_ring_cycles(20);
  endtask

  task automatic check_case_counters(input int order_errors, input int slots, input int reports);
    ring_check(ADDRESS_ORDER_ERRORS, order_errors, 32'h0000_FFFF);
    ring_check(ADDRESS_SLOTS, slots, 32'h0000_FFFF);
    ring_check(ADDRESS_REPORTS, reports, 32'h0000_FFFF);
  endtask

  task automatic check_transform_cycles(output logic [31:0] value);
    ring_read(ADDRESS_TRANSFORM_CYCLES, value);
    value = value & 32'h0000_FFFF;
    if (value > TRANSFORM_CYCLE_LIMIT)
      mismatch($sformatf("TRANSFORM_CYCLES %0d exceeds the bound of %0d", value,
                         TRANSFORM_CYCLE_LIMIT));
    if (value != expected_transform_cycles)
      mismatch($sformatf("TRANSFORM_CYCLES: expected %0d, got %0d", expected_transform_cycles,
                         value));
  endtask

  // Loop state and sums fields of a reported UE word, from the report and the loop equations
  function automatic int rhe(input int x, input int n);
    int q;
    int r;
    q = x >>> n;
    r = x - (q <<< n);
    if (r > (1 <<< (n - 1)) || (r == (1 <<< (n - 1)) && q[0]))
      q = q + 1;
    return q;
  endfunction

  task automatic check_ue_word_against_report(input logic [63:0] report);
    logic [31:0] part0;
    logic [31:0] part2;
    logic [31:0] part3;
    logic [15:0] residual;
    int slope;
    int v;
    int c;
    int r;
    logic [15:0] ue_address;
    slope = int'($signed(report[47:32]));
    v = slope >>> timing_gain_shift;
    c = rhe(v, 13);
    if (c < -31)
      c = -31;
    if (c > 32)
      c = 32;
    if (c + 31 != int'(report[15:10]))
      fail($sformatf("report %016h: TA disagrees with its slope angle", report));
    r = v - c * 8192;
    if (r > 32767)
      r = 32767;
    if (r < -32768)
      r = -32768;
    residual = 16'(r);
    ue_address = ADDRESS_UE + {6'd0, report[7:0], 2'd0};
    ring_read(ue_address, part0);
    ring_read(ue_address + 16'd2, part2);
    ring_read(ue_address + 16'd3, part3);
    if (part3 !== {report[31:16], residual})
      mismatch($sformatf("UE %0d loop state: expected %08h, got %08h", report[7:0],
                         {report[31:16], residual}, part3));
    if (part2[31:26] !== report[53:48])
      mismatch($sformatf("UE %0d exponent: expected %0d, got %0d", report[7:0], report[53:48],
                         part2[31:26]));
    if (part0[17:8] !== report[63:54])
      mismatch($sformatf("UE %0d power mantissa: expected %0d, got %0d", report[7:0],
                         report[63:54], part0[17:8]));
  endtask

  // Final UE words of the case's users, every bit. Users of combs from `combs` on were never
  // served and read zero, as does every user when `clear` is set.
  task automatic check_ue_words(input int combs, input bit clear);
    logic [127:0] expected;
    logic [31:0] part;
    logic [7:0] ue;
    for (int i = 0; i < ue_expected_count; i++) begin
      ue = ue_expected[i][135:128];
      expected = ue_expected[i][127:0];
      if (clear || int'(ue_expected[i][143:136]) >= combs)
        expected = '0;
      for (int j = 0; j < 4; j++) begin
        ring_read(ADDRESS_UE + {6'd0, ue, 2'(j)}, part);
        if (part !== expected[32*j +: 32])
          mismatch($sformatf("UE %0d part %0d: expected %08h, got %08h", ue, j,
                             expected[32*j +: 32], part));
      end
    end
    $display("INFO %0d UE words checked", ue_expected_count);
  endtask

  // Every UE word reads zero after the clear; one part of each word is read
  task automatic check_ue_clear();
    logic [31:0] part;
    for (int u = 0; u < 256; u++) begin
      ring_read(ADDRESS_UE + 16'(4 * u + u % 4), part);
      if (part !== 32'd0)
        mismatch($sformatf("UE %0d part %0d reads %08h after the clear", u, u % 4, part));
    end
  endtask

  // Loop state written to users of the comb in progress reads back exactly, because the access
  // waits for any open read-modify-write and the window unit keeps the loop state
  int loop_state_writes = 0;

  task automatic write_loop_state_during_windows(input int first_ue, input int last_position);
    logic [31:0] pattern;
    logic [31:0] part;
    logic [15:0] address;
    int k;
    k = 0;
    while (driver_position < last_position) begin
      address = ADDRESS_UE + 16'(4 * (first_ue + k % 3) + 3);
      pattern = {16'h5A00 + 16'(k), 16'hA5FF - 16'(k)};
      ring_write(address, pattern);
      ring_read(address, part);
      if (part !== pattern)
        mismatch($sformatf("UE %0d loop state reads %08h right after the write of %08h",
                           first_ue + k % 3, part, pattern));
      k++;
      wait_ring_cycles($urandom_range(7));
    end
    loop_state_writes = k;
  endtask

  // Ring reset while a RAM access waits in the core, for the UE RAM clear after a core reset
  // (delay ring cycles after it) or for an ingest phase (delay < 0). The next request, a read
  // of ID or a write of staging entry 47, must be answered and performed as itself, and nothing
  // else may follow.
  int ring_reset_trials = 0;

  task automatic ring_reset_during_ram_wait(input int delay, input bit write_next);
    bit got;
    logic [127:0] bytes;
    int length;
    logic [1:0] response;
    logic [31:0] data;
    logic [15:0] address;
    logic [1:0] command;
    logic [15:0] next_address;
    logic [31:0] next_data;
    ring_reset_trials++;
    address = ADDRESS_SEQUENCE + 16'h0015;
    command = write_next ? COMMAND_WRITE : COMMAND_READ;
    next_address = write_next ? ADDRESS_STAGING + 16'd47 : ADDRESS_ID;
    next_data = write_next ? 32'h0000_2F00 + 32'(ring_reset_trials) : 32'd0;
    if (delay < 0)
      wait_ingest();
    ring_acquire();
    @(posedge ring_clk);
    #1.0;
    if (delay >= 0) begin
      core_reset_pulse(18.0);
      wait_ring_cycles(delay);
      #1.0;
      address = ADDRESS_UE + 16'h0015;
    end
    ring_burst_now(packet_bytes(COMMAND_READ, 6'd0, address, '0), 3);
    ring_rst_n = 1'b0;
    wait_ring_cycles(2);
    #1.0;
    ring_rst_n = 1'b1;
    wait_ring_cycles(3);
    #1.0;
    received_bytes.delete();
    received_lengths.delete();
    received_times.delete();
    ring_burst_now(packet_bytes(command, 6'd0, next_address, next_data), write_next ? 7 : 3);
    ring_wait_packet(RING_TIMEOUT, got, bytes, length);
    if (!got)
      fail($sformatf("no response to the %s that followed a ring reset during a waiting RAM access",
                     access_name(command, next_address)));
    check_response(command, next_address, next_data, bytes, length, response, data);
    $display("INFO ring reset during a wait of the read of 0x%04h: %s answered %s %08h", address,
             access_name(command, next_address), response_name(response), data);
    if (!write_next && response == COMMAND_ACK && data !== ID_VALUE)
      mismatch($sformatf("read of ID after a ring reset during a waiting read of 0x%04h gives %08h",
                         address, data));
    ring_expect_silence(QUIET_TIMEOUT, "after a ring reset during a waiting RAM access");
    ring_release();
    if (delay >= 0)
      wait_core_ready();
    if (write_next && response == COMMAND_ACK)
      ring_check(next_address, next_data);
  endtask

  // Reads that run beside other traffic; a NACK is taken only around a core reset
  bit background_enabled = 1'b0;
  bit background_running = 1'b0;
  int background_acks = 0;
  int background_nacks = 0;

  task automatic ring_background();
    logic [1:0] response;
    logic [31:0] data;
    realtime start;
    realtime finish;
    bit reset_seen;
    background_running = 1'b1;
    while (background_enabled) begin
      ring_access(COMMAND_READ, ADDRESS_ID, '0, RING_TIMEOUT, response, data);
      start = burst_start_time;
      finish = burst_end_time;
      reset_seen = !core_rst_n || (core_assert_time >= 0.0 && core_assert_time <= $realtime &&
                                   core_release_time >= start - 300.0);
      if (response == COMMAND_ACK) begin
        background_acks++;
        if (data != ID_VALUE)
          mismatch($sformatf("background read of ID gives %08h", data));
        if (!core_rst_n && core_assert_time + 50.0 <= finish)
          mismatch("ACK to a request sent while the core was in reset");
      end else begin
        background_nacks++;
        if (!reset_seen)
          mismatch("NACK to a read of ID away from any core reset");
      end
      wait_ring_cycles($urandom_range(6));
    end
    background_running = 1'b0;
  endtask

  task automatic stop_background();
    background_enabled = 1'b0;
    while (background_running)
      @(posedge ring_clk);
  endtask

  // A packet for another node leaves within 3 ring cycles of its last byte
  task automatic check_forward(input logic [63:0] sent, input int length,
                               input logic [63:0] expected);
    bit got;
    logic [127:0] bytes;
    int received_length;
    int waited;
    ring_burst(sent, length);
    waited = 0;
    while (received_lengths.size() == 0 && waited < 3 + length + 2) begin
      @(posedge ring_clk);
      waited++;
    end
    ring_wait_packet(0, got, bytes, received_length);
    if (!got)
      mismatch($sformatf("packet %h not forwarded within 3 ring cycles", sent));
    else if (received_length != length ||
             (bytes[63:0] & ((64'd1 << (8 * length)) - 1)) != (expected & ((64'd1 << (8 * length)) - 1)))
      mismatch($sformatf("forwarded %h as %0d bytes %h", sent, received_length, bytes));
  endtask

  // Malformed bursts, each dropped and counted
  task automatic send_malformed(input int which);
    logic [63:0] write_bytes;
    write_bytes = packet_bytes(COMMAND_WRITE, 6'd0, ADDRESS_CONTROL, 32'h0000_003D);
    write_bytes[63:56] = 8'h5A;
    ring_acquire();
    case (which % 4)
      0: ring_burst(packet_bytes(COMMAND_READ, 6'd0, ADDRESS_ID, '0), 5);
      1: ring_burst(packet_bytes(COMMAND_WRITE, 6'd0, ADDRESS_CONTROL, 32'h0000_003D), 3);
      2: ring_burst(packet_bytes(COMMAND_READ, 6'd0, ADDRESS_ID, 32'h1234_5678), 7);
      default: ring_burst(write_bytes, 8);
    endcase
    ring_expect_silence(QUIET_TIMEOUT, $sformatf("malformed burst %0d", which % 4));
    ring_release();
  endtask

  // Core reset pulse at the current time
  task automatic core_reset_pulse(input realtime duration);
    core_rst_n = 1'b0;
    #(duration);
    core_rst_n = 1'b1;
  endtask

  // Tests

  task automatic test_workload();
    logic [31:0] transform_cycles;
    longint slot_cycles;
    load_case("workload");
    power_on();
    configure();
    start_stream(0, 0);
    wait_stream_done(2_000_000);
    slot_cycles = last_report_cycle - first_accept_cycle + 1;
    $display("FIGURE slot_cycles %0d", slot_cycles);
    check_transform_cycles(transform_cycles);
    $display("FIGURE transform_cycles %0d", transform_cycles);
    if (slot_cycles > longint'(SLOT_CYCLE_LIMIT))
      mismatch($sformatf("slot took %0d cycles, above the %0d of the specification", slot_cycles,
                         SLOT_CYCLE_LIMIT));
    wait_estimator_idle();
    check_case_counters(expected_order_errors, expected_slots, expected_reports);
    if (expected_slots != 1 || expected_order_errors != 0)
      fail("workload case is not one clean slot");
    ring_check(ADDRESS_STATUS, 32'h0000_0002, 32'h0000_001F);
  endtask

  // Fills the report FIFO while the estimator of a comb runs and checks that it stops at eight
  int fifo_full_seen = 0;
  bit slot_start_held = 1'b0;
  bit slot_start_taken = 1'b0;

  always @(posedge core_clk)
    if (slot_start_held && s_axis_tvalid && s_axis_tready === 1'b1)
      mismatch("next slot's first element accepted while the estimator served the previous slot");

  task automatic hold_reports_through_estimator(input int comb);
    logic [31:0] pushed;
    logic [31:0] status;
    logic [31:0] ue_part;
    logic [31:0] old_entry;
    int taken;
    int last_pass_end;
    last_pass_end = (16 * comb + 16) * 2 * expected_sequence_length;
    while (driver_position < last_pass_end)
      @(posedge core_clk);
    ready_hold = 1'b1;
    wait_core_cycles(2);
    taken = report_next;
    wait_core_cycles(12000);
    ring_read(ADDRESS_REPORTS, pushed);
    if (int'(pushed[15:0]) - taken > FIFO_DEPTH)
      mismatch($sformatf("%0d reports pushed with %0d taken, beyond the FIFO of %0d",
                         pushed[15:0], taken, FIFO_DEPTH));
    if (int'(pushed[15:0]) - taken == FIFO_DEPTH) begin
      fifo_full_seen++;
      ring_read(ADDRESS_STATUS, status);
      if (!status[STATUS_ESTIMATOR_BUSY])
        mismatch("estimator not busy while the FIFO is full with users left");
    end

    // A commit requested now, and a slot boundary reached through an order error, must wait
    // for the estimator: the next slot's first element stays out and the held reports still
    // come from the old table
    old_entry = config_value(ADDRESS_STAGING);
    ring_write(ADDRESS_STAGING, {old_entry[31:8], 8'hFA});
    ring_write(ADDRESS_COMMIT, 32'd1);
    while (!driver_done)
      @(posedge core_clk);
    element_gap_percent = 0;
    align_core();
    drive_element({1'b1, 7'h7F, 32'h0001_FFFF});
    s_axis_tvalid = 1'b0;
    ring_check(ADDRESS_ORDER_ERRORS, 32'd1, 32'h0000_FFFF);
    slot_start_held = 1'b1;
    fork
      begin
        align_core();
        drive_element({1'b0, 7'h00, 32'h0002_0001});
        s_axis_tvalid = 1'b0;
        slot_start_taken = 1'b1;
      end
    join_none
    wait_core_cycles(2000);
    ring_check(ADDRESS_STATUS, 32'h0000_0011, 32'h0000_0011);
    ring_check(ADDRESS_COMMITTED, old_entry);
    slot_start_held = 1'b0;

    // A UE access while the estimator waits must complete once the reports flow again
    fork
      begin
        logic [1:0] response;
        ring_access(COMMAND_READ, ADDRESS_UE + 16'h03FC, '0, RING_TIMEOUT + 1500, response, ue_part);
        if (response != COMMAND_ACK || ue_part != 32'd0)
          mismatch($sformatf("read of an unused UE word while reports are held: %s %08h",
                             response_name(response), ue_part));
      end
      begin
        wait_ring_cycles(120);
        ready_hold = 1'b0;
      end
    join
  endtask

  task automatic test_backpressure();
    logic [31:0] entry;
    load_case("workload");
    power_on();
    configure();
    start_stream(30, 2, 1);
    for (int k = 0; k < 4; k++)
      ring_reset_during_ram_wait(-1, k % 2 == 1);
    hold_reports_through_estimator(0);
    wait_stream_done(1_000_000);
    if (fifo_full_seen != 1)
      mismatch("report FIFO not seen full while the estimator of comb 0 was held");
    ready_mode = 0;
    wait_estimator_idle();
    while (!slot_start_taken)
      @(posedge core_clk);
    check_case_counters(1, 0, reports_expected);
    entry = config_value(ADDRESS_STAGING);
    ring_check(ADDRESS_COMMITTED, {entry[31:8], 8'hFA});
    ring_check(ADDRESS_STATUS, 32'h0000_0008, 32'h0000_001F);
    ue_check_combs = 1;
  endtask

  task automatic test_core_reset();
    logic [1:0] response;
    logic [31:0] data;
    load_case("short");
    power_on();
    configure();

    // Drops that the core reset must leave alone
    send_malformed(0);
    send_malformed(3);
    ring_check(ADDRESS_DROPS, 32'd2, 32'h0000_FFFF);

    // Reset in mid-symbol with the front end and the ring running
    background_enabled = 1'b1;
    fork
      ring_background();
    join_none
    reports_expected = 0;
    sink_enabled = 1'b1;
    element_gap_percent = 0;
    driver_done = 1'b0;
    fork
      drive_elements(0, element_count);
    join_none
    while (driver_position < 5 * expected_sequence_length + 40)
      @(posedge core_clk);
    #(0.13 + 0.5 * $urandom_range(9) / 10.0);
    core_rst_n = 1'b0;
    #(500.0 + $urandom_range(100));
    stop_background();
    if (background_nacks == 0)
      mismatch("no ring access met the core reset");

    // Access in the first ring cycle after the reset
    @(posedge ring_clk);
    #2.0;
    ring_acquire();
    core_rst_n = 1'b1;
    ring_burst_now(packet_bytes(COMMAND_READ, 6'd0, ADDRESS_CONTROL, '0), 3);
    begin
      bit got;
      logic [127:0] bytes;
      int length;
      ring_wait_packet(RING_TIMEOUT, got, bytes, length);
      if (!got)
        fail("no response to the access in the first ring cycle after core reset");
      check_response(COMMAND_READ, ADDRESS_CONTROL, '0, bytes, length, response, data);
      if (response == COMMAND_ACK && data != CONTROL_RESET)
        mismatch($sformatf("CONTROL read right after core reset gives %08h", data));
    end
    ring_release();
    wait_core_ready();
    ring_check(ADDRESS_DROPS, 32'd2, 32'h0000_FFFF);
    check_reset_registers();
    ring_check(ADDRESS_UE + {6'd0, report_words[0][7:0], 2'd0}, 32'd0);
    ring_check(ADDRESS_SEQUENCE + 16'd1, config_value(ADDRESS_SEQUENCE + 16'd1));

    // Reconfigure; the front end drains the cut slot, then the case runs again
    configure();
    while (driver_position < element_count)
      @(posedge core_clk);
    wait_core_cycles(20);
    start_stream(0, 0);
    wait_stream_done(1_000_000);
    wait_estimator_idle();
    check_case_counters(0, 0, expected_reports);
  endtask

  task automatic test_core_reset_short();
    logic [1:0] response;
    logic [31:0] data;
    load_case("short");
    power_on();

    // State that the reset must clear, and some that it must keep
    check_user_tables();
    ring_write(ADDRESS_CONTROL, 32'h0000_003D);
    ring_write(ADDRESS_SEQ_LEN, 32'd200);
    for (int u = 0; u < 6; u++)
      ring_write(ADDRESS_STAGING + 16'(u), 32'h8000_0000 | 32'(u * 37));
    ring_write(ADDRESS_COMMIT, 32'd1);
    for (int j = 0; j < 4; j++)
      ring_write(ADDRESS_UE + 16'h0134 + 16'(j), 32'hA5A5_0000 + 32'(j));
    for (int j = 0; j < 3; j++)
      ring_write(ADDRESS_SEQUENCE + 16'd20 + 16'(j), 32'h0123_4567 + 32'(j));
    ring_write(ADDRESS_SEQUENCE + 16'd24, 32'h0BAD_0001);
    ring_write(ADDRESS_SEQUENCE + 16'd25, 32'h0BAD_0002);
    ring_write(ADDRESS_STAGING + 16'd7, 32'h8000_0777);
    ring_check(ADDRESS_COMMITTED + 16'd3, 32'h8000_0000 | 32'(3 * 37));
    send_malformed(1);
    wait_ring_cycles(30);

    // Short reset while idle, then an access in the first ring cycle after it
    @(posedge ring_clk);
    #(1.03 + $urandom_range(40) / 10.0);
    ring_acquire();
    core_reset_pulse(18.0);
    ring_burst_now(packet_bytes(COMMAND_WRITE, 6'd0, ADDRESS_STAGING + 16'd9, 32'h8000_0999), 7);
    begin
      bit got;
      logic [127:0] bytes;
      int length;
      ring_wait_packet(RING_TIMEOUT, got, bytes, length);
      if (!got)
        fail("no response to the write in the first ring cycle after a short core reset");
      check_response(COMMAND_WRITE, ADDRESS_STAGING + 16'd9, 32'h8000_0999, bytes, length,
                     response, data);
    end
    ring_release();
    wait_core_ready();
    ring_check(ADDRESS_STAGING + 16'd9, response == COMMAND_ACK ? 32'h8000_0999 : 32'd0);
    ring_check(ADDRESS_STAGING + 16'd7, 32'd0);
    for (int u = 0; u < USERS; u++)
      if (u != 9)
        ring_check(ADDRESS_STAGING + 16'(u), 32'd0);
    for (int u = 0; u < USERS; u++)
      ring_check(ADDRESS_COMMITTED + 16'(u), 32'd0);
    check_reset_registers();
    for (int j = 0; j < 4; j++)
      ring_check(ADDRESS_UE + 16'h0134 + 16'(j), 32'd0);
    for (int j = 0; j < 3; j++)
      ring_check(ADDRESS_SEQUENCE + 16'd20 + 16'(j), 32'h0123_4567 + 32'(j));
    ring_check(ADDRESS_DROPS, 32'd1, 32'h0000_FFFF);

    // Held parts of a RAM word do not survive the reset
    ring_write(ADDRESS_SEQUENCE + 16'd26, 32'h0000_0C0C);
    ring_check(ADDRESS_SEQUENCE + 16'd24, 32'd0);
    ring_check(ADDRESS_SEQUENCE + 16'd25, 32'd0);
    ring_check(ADDRESS_SEQUENCE + 16'd26, 32'h0000_0C0C);

    // Short reset during a pending write: NACK, and nothing of the write survives
    ring_write(ADDRESS_STAGING + 16'd11, 32'h8000_0BBB);
    ring_acquire();
    @(posedge ring_clk);
    #1.0;
    fork
      begin
        #(64.0);
        core_reset_pulse(18.0);
      end
    join_none
    ring_burst_now(packet_bytes(COMMAND_WRITE, 6'd0, ADDRESS_CONTROL, 32'h0000_003D), 7);
    begin
      bit got;
      logic [127:0] bytes;
      int length;
      ring_wait_packet(RING_TIMEOUT, got, bytes, length);
      if (!got)
        fail("no response to the write met by a short core reset");
      check_response(COMMAND_WRITE, ADDRESS_CONTROL, 32'h0000_003D, bytes, length, response, data);
      if (response != COMMAND_NACK)
        mismatch("write met by a short core reset answered with ACK");
    end
    ring_expect_silence(QUIET_TIMEOUT, "after the pending write");
    ring_release();
    wait_core_ready();
    check_reset_registers();
    ring_check(ADDRESS_STAGING + 16'd11, 32'd0);
    ring_check(ADDRESS_DROPS, 32'd1, 32'h0000_FFFF);

    // Reset just after the node has raised its request: either answer, but no write afterwards
    ring_acquire();
    ring_burst(packet_bytes(COMMAND_WRITE, 6'd0, ADDRESS_CONTROL, 32'h0000_003D), 7);
    #(1.0);
    core_reset_pulse(18.0);
    begin
      bit got;
      logic [127:0] bytes;
      int length;
      ring_wait_packet(RING_TIMEOUT, got, bytes, length);
      if (!got)
        fail("no response to the write met by a short core reset after its request");
      check_response(COMMAND_WRITE, ADDRESS_CONTROL, 32'h0000_003D, bytes, length, response, data);
    end
    ring_expect_silence(QUIET_TIMEOUT, "after the second pending write");
    ring_release();
    wait_core_ready();
    check_reset_registers();
    ring_check(ADDRESS_DROPS, 32'd1, 32'h0000_FFFF);

    // Short reset in the first symbol of a slot: the cut symbol ends in an order error
    configure();
    reports_expected = 0;
    sink_enabled = 1'b1;
    driver_done = 1'b0;
    fork
      begin
        drive_elements(0, element_count);
        driver_done = 1'b1;
      end
    join_none
    while (elements_accepted < expected_sequence_length / 2)
      @(posedge core_clk);
    #(0.2);
    core_reset_pulse(18.0);
    wait_core_ready();
    configure();
    while (!driver_done)
      @(posedge core_clk);
    wait_core_cycles(2000);
    check_case_counters(1, 0, 0);
    ring_check(ADDRESS_STATUS, 32'h0000_0002, 32'h0000_001F);

    for (int trial = 0; trial < 10; trial++)
      ring_reset_during_ram_wait(2 * (trial / 2), trial % 2 == 1);
    ring_check(ADDRESS_DROPS, 32'd0, 32'h0000_FFFF);
    ue_check_clear = 1'b1;
  endtask

  task automatic test_ring_reset();
    logic [31:0] data;
    load_case("short");
    power_on();
    configure();
    ring_write(ADDRESS_STAGING + 16'd40, 32'h8000_4040);
    start_stream(10, 1);
    while (driver_position < 3 * expected_sequence_length + 17)
      @(posedge core_clk);

    // Reset in the middle of a packet; its tail must not be taken for a packet
    ring_acquire();
    @(posedge ring_clk);
    #1.0;
    begin
      logic [63:0] bytes;
      bytes = packet_bytes(COMMAND_WRITE, 6'd0, ADDRESS_STAGING + 16'd40, 32'h8000_0B0B);
      for (int i = 0; i < 7; i++) begin
        ring_in_valid = 1'b1;
        ring_in_data = bytes[8*i +: 8];
        if (i == 1)
          #(2.5) ring_rst_n = 1'b0;
        if (i == 2)
          #(3.0) ring_rst_n = 1'b1;
        @(posedge ring_clk);
        #1.0;
      end
      ring_in_valid = 1'b0;
    end
    ring_expect_silence(QUIET_TIMEOUT, "tail of a packet cut by ring reset");
    ring_release();
    ring_check(ADDRESS_STAGING + 16'd40, 32'h8000_4040);

    // A packet starting in the first ring cycle after reset is ignored
    ring_acquire();
    @(posedge ring_clk);
    #(1.5);
    ring_rst_n = 1'b0;
    wait_ring_cycles(5);
    #(1.0);
    ring_rst_n = 1'b1;
    ring_burst_now(packet_bytes(COMMAND_WRITE, 6'd0, ADDRESS_STAGING + 16'd40, 32'h8000_0C0C), 7);
    ring_expect_silence(QUIET_TIMEOUT, "packet starting in the first ring cycle after reset");
    ring_release();
    ring_check(ADDRESS_STAGING + 16'd40, 32'h8000_4040);

    // Reset while an access of the node is pending in the core: no response
    ring_acquire();
    ring_burst(packet_bytes(COMMAND_WRITE, 6'd0, ADDRESS_STAGING + 16'd41, 32'h8000_4141), 7);
    #(0.5);
    ring_rst_n = 1'b0;
    wait_ring_cycles(4);
    #(1.0);
    ring_rst_n = 1'b1;
    ring_expect_silence(QUIET_TIMEOUT, "access pending at ring reset");
    ring_release();
    ring_read(ADDRESS_STAGING + 16'd41, data);
    if (data != 32'd0 && data != 32'h8000_4141)
      mismatch($sformatf("staging entry written at ring reset reads %08h", data));
    ring_check(ADDRESS_DROPS, 32'd0, 32'h0000_FFFF);

    // Handshake still in step, core on its committed table
    ring_check(ADDRESS_ID, ID_VALUE);
    ring_check(ADDRESS_CONTROL, config_value(ADDRESS_CONTROL));
    ring_check(ADDRESS_SEQ_LEN, config_value(ADDRESS_SEQ_LEN), 32'h0000_07FF);
    for (int u = 0; u < 6; u++) begin
      ring_check(ADDRESS_STAGING + 16'(u), config_value(ADDRESS_STAGING + 16'(u)));
      ring_check(ADDRESS_COMMITTED + 16'(u), config_value(ADDRESS_STAGING + 16'(u)));
    end

    wait_stream_done(1_000_000);
    wait_estimator_idle();
    check_case_counters(0, 0, expected_reports);
  endtask

  // Waits for the start of an ingest phase
  task automatic wait_ingest();
    while (s_axis_tready === 1'b1)
      @(posedge core_clk);
    while (s_axis_tready !== 1'b1)
      @(posedge core_clk);
  endtask

  task automatic test_ring_meetings();
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] status;
    bit got;
    logic [127:0] bytes;
    int length;
    int ue_written [$];
    int ue_word;
    load_case("short");
    power_on();
    configure(1'b0);
    for (int u = 0; u < 3; u++)
      ring_write(ADDRESS_STAGING + 16'(45 + u), 32'h87F0_00E6 + 32'(u) + 32'(300 * u) * 32'd1024);
    ring_write(ADDRESS_COMMIT, 32'd1);
    skip_ue_first = 230;
    skip_ue_count = 3;

    // Length errors and forwarding
    ring_check(ADDRESS_DROPS, 32'd0, 32'h0000_FFFF);
    for (int which = 0; which < 4; which++)
      send_malformed(which);
    ring_check(ADDRESS_DROPS, 32'd4, 32'h0000_FFFF);
    ring_acquire();
    check_forward(packet_bytes(COMMAND_READ, 6'd2, ADDRESS_SEQ_LEN, '0), 3,
                  packet_bytes(COMMAND_READ, 6'd1, ADDRESS_SEQ_LEN, '0));
    check_forward(packet_bytes(COMMAND_WRITE, 6'd1, ADDRESS_CONTROL, 32'h0000_0001), 7,
                  packet_bytes(COMMAND_WRITE, 6'd0, ADDRESS_CONTROL, 32'h0000_0001));
    check_forward(packet_bytes(COMMAND_ACK, 6'd5, 16'h1234, 32'hCAFE_F00D), 7,
                  packet_bytes(COMMAND_ACK, 6'd5, 16'h1234, 32'hCAFE_F00D));
    check_forward(packet_bytes(COMMAND_NACK, 6'd0, ADDRESS_CONTROL, 32'h0000_0002), 7,
                  packet_bytes(COMMAND_NACK, 6'd0, ADDRESS_CONTROL, 32'h0000_0002));
    check_forward(packet_bytes(COMMAND_WRITE, 6'd63, ADDRESS_STAGING, 32'h8000_0000), 7,
                  packet_bytes(COMMAND_WRITE, 6'd62, ADDRESS_STAGING, 32'h8000_0000));

    // A second request while one is pending is dropped and counted
    ring_burst(packet_bytes(COMMAND_READ, 6'd0, ADDRESS_SEQ_LEN, '0), 3);
    ring_burst_now(packet_bytes(COMMAND_READ, 6'd0, ADDRESS_ID, '0), 3);
    ring_wait_packet(RING_TIMEOUT, got, bytes, length);
    if (!got)
      fail("no response to the first of two requests");
    check_response(COMMAND_READ, ADDRESS_SEQ_LEN, '0, bytes, length, response, data);
    if (response != COMMAND_ACK || data[10:0] != 11'(config_value(ADDRESS_SEQ_LEN)))
      mismatch($sformatf("first of two requests: got %08h", data));
    ring_expect_silence(QUIET_TIMEOUT, "second request while one was pending");
    ring_release();
    ring_check(ADDRESS_CONTROL, config_value(ADDRESS_CONTROL));
    ring_check(ADDRESS_DROPS, 32'd5, 32'h0000_FFFF);

    // Sequence RAM reads while the ingest uses the port, and loop state written to the added
    // users through the window phases of the first fifteen passes
    start_stream(0, 0);
    fork
      write_loop_state_during_windows(230, 15 * 2 * expected_sequence_length);
    join_none
    for (int k = 0; k < 3; k++) begin
      wait_ingest();
      for (int j = 0; j < 3; j++)
        ring_check(ADDRESS_SEQUENCE + 16'(4 * (7 * k + 2) + j),
                   config_value(ADDRESS_SEQUENCE + 16'(4 * (7 * k + 2) + j)));
    end

    // Sequence RAM and SEQ_LEN writes during a slot
    ring_read(ADDRESS_STATUS, status);
    if (status[STATUS_SEQUENCE_WRITABLE] || !status[STATUS_SLOT_RUNNING])
      mismatch($sformatf("STATUS %08h during a slot", status));
    ring_write_expect(ADDRESS_SEQUENCE + 16'd14, 32'h0FFF_0FFF, COMMAND_NACK);
    ring_write_expect(ADDRESS_SEQ_LEN, 32'd200, COMMAND_NACK);
    ring_check(ADDRESS_SEQ_LEN, config_value(ADDRESS_SEQ_LEN), 32'h0000_07FF);
    for (int j = 0; j < 3; j++)
      ring_check(ADDRESS_SEQUENCE + 16'd12 + 16'(j), config_value(ADDRESS_SEQUENCE + 16'd12 + 16'(j)));

    // Commit request in a slot, then a staging write that must be refused
    ring_write(ADDRESS_STAGING + 16'd40, 32'h80F4_0063);
    ring_write(ADDRESS_COMMIT, 32'd1);
    ring_write_expect(ADDRESS_STAGING + 16'd41, 32'h8000_0141, COMMAND_NACK);
    ring_write(ADDRESS_COMMIT, 32'd1);
    ring_check(ADDRESS_STATUS, 32'd1, 32'd1);
    ring_check(ADDRESS_STAGING + 16'd41, 32'd0);
    ring_check(ADDRESS_COMMITTED + 16'd40, 32'd0);

    // UE RAM words that no user owns, written and read while the window unit and the
    // estimator run on the others
    ue_word = 100;
    while (report_next < reports_expected) begin
      for (int j = 0; j < 4; j++)
        ring_write(ADDRESS_UE + 16'(4 * ue_word + j), 32'(ue_word * 65536 + j * 4099 + 1));
      ue_written.push_back(ue_word);
      ring_check(ADDRESS_UE + 16'(4 * (ue_word - 1) + 1),
                 ue_word == 100 ? 32'd0 : 32'((ue_word - 1) * 65536 + 4099 + 1));
      ue_word++;
      if (ue_word > 190)
        fail("reports of the case never arrive");
    end
    wait_stream_done(1_000_000);
    wait_estimator_idle();
    foreach (ue_written[i])
      for (int j = 0; j < 4; j++)
        ring_check(ADDRESS_UE + 16'(4 * ue_written[i] + j), 32'(ue_written[i] * 65536 + j * 4099 + 1));
    for (int r = 0; r < report_count; r++)
      check_ue_word_against_report(report_words[r]);

    // An order error returns the block to the slot boundary, where the commit is carried out
    ring_check(ADDRESS_STATUS, 32'd1, 32'd1);
    element_gap_percent = 0;
    align_core();
    drive_element({1'b0, 7'h7F, 32'h0007_FFFD});
    s_axis_tvalid = 1'b0;
    wait_ring_cycles(20);
    ring_check(ADDRESS_ORDER_ERRORS, 32'd1, 32'h0000_FFFF);
    ring_check(ADDRESS_STATUS, 32'h0000_0002, 32'h0000_001F);
    ring_check(ADDRESS_COMMITTED + 16'd40, 32'h80F4_0063);
    ring_check(ADDRESS_COMMITTED + 16'd41, 32'd0);
    for (int u = 0; u < 6; u++)
      ring_check(ADDRESS_COMMITTED + 16'(u), config_value(ADDRESS_STAGING + 16'(u)));
    ring_write(ADDRESS_STAGING + 16'd41, 32'h8000_0141);
    ring_check(ADDRESS_STAGING + 16'd41, 32'h8000_0141);

    // Reads of a staging entry after a write elsewhere leave the entry as it was
    ring_write(ADDRESS_CONTROL, config_value(ADDRESS_CONTROL));
    for (int k = 0; k < 2; k++)
      ring_check(ADDRESS_STAGING + 16'd41, 32'h8000_0141);

    // Sequence RAM and SEQ_LEN writes at the boundary
    ring_write(ADDRESS_SEQUENCE + 16'd12, 32'h0011_1222);
    ring_write(ADDRESS_SEQUENCE + 16'd13, 32'h0033_3444);
    ring_write(ADDRESS_SEQUENCE + 16'd14, 32'h0055_5666);
    ring_check(ADDRESS_SEQUENCE + 16'd12, 32'h0011_1222);
    ring_check(ADDRESS_SEQUENCE + 16'd13, 32'h0033_3444);
    ring_check(ADDRESS_SEQUENCE + 16'd14, 32'h0055_5666);
    ring_write(ADDRESS_SEQ_LEN, 32'd200);
    ring_check(ADDRESS_SEQ_LEN, 32'd200, 32'h0000_07FF);
    ring_write_expect(ADDRESS_SEQUENCE + 16'd15, 32'd0, COMMAND_NACK);
    ring_write_expect(ADDRESS_SEQ_LEN, 32'd1025, COMMAND_NACK);
    ring_write_expect(ADDRESS_SEQ_LEN, 32'd0, COMMAND_NACK);
    ring_write_expect(ADDRESS_ID, 32'd0, COMMAND_NACK);
    ring_write_expect(ADDRESS_COMMITTED + 16'd1, 32'd0, COMMAND_NACK);
    ring_check(ADDRESS_SEQ_LEN, 32'd200, 32'h0000_07FF);
    check_case_counters(1, 0, expected_reports + 3);
    if (reports_skipped != 3)
      mismatch($sformatf("%0d reports of the added users, expected 3", reports_skipped));
    if (loop_state_writes < 20)
      mismatch($sformatf("only %0d loop state writes during the window phases", loop_state_writes));
    $display("INFO %0d loop state writes during window phases", loop_state_writes);
  endtask

  task automatic test_case(input string name);
    logic [31:0] transform_cycles;
    load_case(name);
    power_on();
    if (name == "exact")
      check_ue_clear();
    configure();
    start_stream(0, name == "order_errors" || name == "exact" ? 1 : 0);
    wait_stream_done(2_000_000);
    wait_estimator_idle();
    check_case_counters(expected_order_errors, expected_slots, expected_reports);
    check_transform_cycles(transform_cycles);
    if (expected_slots == 0 && expected_order_errors == 0)
      for (int r = 0; r < report_count; r++)
        check_ue_word_against_report(report_words[r]);
  endtask

  // Watchdog, in simulated time
  initial begin
    #(1.0);
    if (test_name == "workload" || test_name == "backpressure")
      #(2_500_000.0);
    else
      #(1_000_000.0);
    fail("watchdog");
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME");
    keep_going = $test$plusargs("keep_going");
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "core_reset_short": test_core_reset_short();
      "ring_reset": test_ring_reset();
      "ring_meetings": test_ring_meetings();
      "order_errors", "fullscale", "zeros", "r1_gain", "r2_leak", "exact": test_case(test_name);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_ue_words(ue_check_combs, ue_check_clear);
    if (error_count != 0)
      fail($sformatf("%0d mismatches", error_count));
    $display("INFO %0d cycles, %0d elements accepted, %0d reports", cycle, elements_accepted,
             report_next);
    $display("BENCH PASS");
    $finish;
  end

endmodule
