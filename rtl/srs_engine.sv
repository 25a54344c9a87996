// Radix-2 decimation-in-frequency IFFT of 1,024 points, in place in the eight banks
//
// A start runs ten passes of 1024/LANES read cycles, one pass every 1024/LANES + 8 cycles. The
// pass and cycle counters drive the read addresses, and a copy of them follows every point down
// the pipeline, so that the crossbar selects, twiddles and write addresses are recomputed where
// they are needed instead of being carried. The peak flags of each pass's outputs set the next
// pass's shift, and the shifts add up to the transform's block exponent.
module srs_engine #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // control
  input  logic                 start,
  input  logic                 half,
  input  logic [10:0]          seq_length,
  input  logic [1:0]           first_shift,
  output logic                 busy,
  output logic                 done,
  output logic [4:0]           exponent,
  output logic [15:0]          transform_cycles,

  // bank array
  output logic                 bank_half,
  output logic [7:0]           bank_read_enable,
  output logic [7:0]           bank_read_zero,
  output logic [7:0][6:0]      bank_read_address,
  input  logic [7:0][31:0]     bank_read_data,
  output logic [7:0]           bank_write_enable,
  output logic [7:0][6:0]      bank_write_address,
  output logic [7:0][31:0]     bank_write_data
);

  localparam int READ_CYCLES = 1024 / LANES;
  localparam int CYCLE_BITS = $clog2(READ_CYCLES);
  localparam int BUTTERFLIES = LANES / 2;
  localparam int LANE_BITS = $clog2(BUTTERFLIES);

  logic                          accepted;
  logic                          running;
  logic [3:0]                    pass_index;
  logic [CYCLE_BITS:0]           pass_cycle;
  logic                          read_valid;
  logic [10:0]                   length;
  logic [1:0]                    shift;
  logic [1:0]                    peak;
  logic [1:0]                    next_shift;
  logic [1:0]                    first_pass_shift;
  logic [11:0]                   cycle_count;
  logic                          pass_finished;
  logic                          transform_finished;

  logic                          datapath_enable;
  logic                          datapath_clk;
  logic [8:0]                    stage_valid;
  logic [6:0][3:0]               stage_pass;
  logic [6:0][CYCLE_BITS-1:0]    stage_cycle;
  logic [8:7]                    stage_pass_end;
  logic [8:7]                    stage_last_pass;

  logic [7:0][LANES-1:0]         read_bank_hit;
  logic [LANES-1:0]              read_point_zero;

  logic [9:0]                    select_low_mask;
  logic [9:0]                    select_span;
  logic [BUTTERFLIES-1:0][8:0]   select_twiddle_angle;
  logic [LANES-1:0][7:0]         select_point_hit;
  logic [LANES-1:0][7:0]         read_select;

  logic [7:0][LANES-1:0]         write_bank_hit;
  logic [7:0]                    write_bank_enable;
  logic [7:0][6:0]               write_bank_address;
  logic [7:0][LANES-1:0]         write_select;

  logic [LANES-1:0][31:0]        crossbar_points;
  logic [LANES-1:0][31:0]        results;
  logic [BUTTERFLIES-1:0][1:0]   lane_peak;
  logic [1:0]                    result_peak;

  assign accepted = start & ~busy;
  assign read_valid = running & ~pass_cycle[CYCLE_BITS];

  // Pass and cycle counters
  always_ff @(posedge clk)
    if (!rst_n) begin
      running <= 1'b0;
      pass_index <= '0;
      pass_cycle <= '0;
    end else if (accepted) begin
      running <= 1'b1;
      pass_index <= '0;
      pass_cycle <= '0;
    end else if (running) begin
      if (pass_index == 4'd9 && pass_cycle == (CYCLE_BITS + 1)'(READ_CYCLES - 1))
        running <= 1'b0;
      if (pass_cycle == (CYCLE_BITS + 1)'(READ_CYCLES + 7)) begin
        pass_cycle <= '0;
        pass_index <= pass_index + 4'd1;
      end else begin
        pass_cycle <= pass_cycle + 1'b1;
      end
    end

  // Transform parameters
  always_ff @(posedge clk)
    if (!rst_n) begin
      bank_half <= 1'b0;
      length <= '0;
    end else if (accepted) begin
      bank_half <= half;
      length <= seq_length;
    end

  // Block exponent. A pass's shift is set the cycle after the last output of the pass before
  // has been flagged, and four cycles before the butterflies first copy it, so one register
  // serves every pass.
  assign next_shift = peak[1] ? 2'd2 : {1'b0, peak[0]};

  // A first shift of 3 is outside the specification, and we take it as 2.
  assign first_pass_shift = first_shift[1] ? 2'd2 : first_shift;
  assign pass_finished = stage_valid[8] & stage_pass_end[8];
  assign transform_finished = pass_finished & stage_last_pass[8];

  always_comb begin
    result_peak = '0;
    for (int l = 0; l < BUTTERFLIES; l++)
      result_peak = result_peak | lane_peak[l];
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      shift <= '0;
      exponent <= '0;
      peak <= '0;
    end else if (accepted) begin
      shift <= first_pass_shift;
      exponent <= {3'd0, first_pass_shift};
      peak <= '0;
    end else if (pass_finished) begin
      peak <= '0;
      if (!transform_finished) begin
        shift <= next_shift;
        exponent <= exponent + {3'd0, next_shift};
      end
    end else if (stage_valid[7]) begin
      peak <= peak | result_peak;
    end

  // Busy, done and the cycle count. Busy covers the edges from the one that loads the first
  // read address beside the banks to the one that writes the last point, so we count its cycles.
  always_ff @(posedge clk)
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      cycle_count <= '0;
      transform_cycles <= '0;
    end else begin
      done <= transform_finished;
      if (accepted)
        busy <= 1'b1;
      else if (transform_finished)
        busy <= 1'b0;
      if (accepted)
        cycle_count <= '0;
      else if (busy)
        cycle_count <= cycle_count + 12'd1;
      if (transform_finished)
        transform_cycles <= 16'(cycle_count) + 16'd1;
    end

  // Datapath clock
  assign datapath_enable = busy | ~rst_n;

  srs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // Pass and cycle of the point in each pipeline cycle
  always_ff @(posedge datapath_clk)
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[7:0], read_valid};

  always_ff @(posedge datapath_clk) begin
    stage_pass <= {stage_pass[5:0], pass_index};
    stage_cycle <= {stage_cycle[5:0], pass_cycle[CYCLE_BITS-1:0]};
    stage_pass_end[7] <= stage_cycle[6] == CYCLE_BITS'(READ_CYCLES - 1);
    stage_pass_end[8] <= stage_pass_end[7];
    stage_last_pass[7] <= stage_pass[6] == 4'd9;
    stage_last_pass[8] <= stage_last_pass[7];
  end

  // Cycle -1: read addresses, registered beside the banks
  srs_engine_address #(
    .LANES (LANES)
  ) u_read_address (
    .pass_index   (pass_index),
    .read_cycle   (pass_cycle[CYCLE_BITS-1:0]),
    .read_valid   (read_valid),
    .bank_hit     (read_bank_hit),
    .bank_enable  (bank_read_enable),
    .bank_address (bank_read_address)
  );

  // Zero fill of the bins at or above L, in pass 0 only. Pass 0 pairs bins q and q + 512, so
  // we compare those instead of the placed indices.
  for (genvar l = 0; l < BUTTERFLIES; l++) begin : gen_zero
    logic [8:0] butterfly;

    assign butterfly = {pass_cycle[CYCLE_BITS-1:0], LANE_BITS'(l)};
    assign read_point_zero[2*l] = pass_index == 4'd0 && {2'b00, butterfly} >= length;
    assign read_point_zero[2*l+1] = pass_index == 4'd0 && {2'b01, butterfly} >= length;
  end

  for (genvar b = 0; b < 8; b++) begin : gen_zero_bank
    assign bank_read_zero[b] = |(read_bank_hit[b] & read_point_zero);
  end

  // Cycle 1: read crossbar selects and twiddle angles, which the butterflies register. The
  // crossbar needs only the bank of each point, so we place the points here instead of in a
  // third srs_engine_address, whose per-bank addresses would go unused.
  assign select_low_mask = 10'h1ff >> stage_pass[1];
  assign select_span = 10'h200 >> stage_pass[1];

  for (genvar l = 0; l < BUTTERFLIES; l++) begin : gen_select
    logic [8:0]      butterfly;
    logic [1:0][9:0] index;

    assign butterfly = {stage_cycle[1], LANE_BITS'(l)};
    assign index[0] = ({butterfly, 1'b0} & ~(select_low_mask | select_span)) | ({1'b0, butterfly} & select_low_mask);
    assign index[1] = index[0] | select_span;
    assign select_twiddle_angle[l] = butterfly << stage_pass[1];

    for (genvar p = 0; p < 2; p++) begin : gen_point
      logic [2:0] bank;

      assign bank = {^index[p][9:2], index[p][1:0]};

      for (genvar b = 0; b < 8; b++) begin : gen_bank
        assign select_point_hit[2*l+p][b] = stage_valid[1] && bank == 3'(b);
      end
    end
  end

  always_ff @(posedge datapath_clk)
    read_select <= select_point_hit;

  // Cycle 2: read crossbar
  srs_read_crossbar #(
    .LANES (LANES)
  ) u_read_crossbar (
    .bank_data  (bank_read_data),
    .select     (read_select),
    .point_data (crossbar_points)
  );

  // Cycles 1 to 6: butterflies
  for (genvar l = 0; l < BUTTERFLIES; l++) begin : gen_butterfly
    srs_butterfly u_butterfly (
      .clk           (clk),
      .test_enable   (test_enable),
      .enable        (datapath_enable),
      .shift         (shift),
      .twiddle_angle (select_twiddle_angle[l]),
      .point_a       (crossbar_points[2*l]),
      .point_b       (crossbar_points[2*l+1]),
      .result_a      (results[2*l]),
      .result_b      (results[2*l+1]),
      .peak          (lane_peak[l])
    );
  end

  // Cycle 6: write addresses and write crossbar selects
  srs_engine_address #(
    .LANES (LANES)
  ) u_write_address (
    .pass_index   (stage_pass[6]),
    .read_cycle   (stage_cycle[6]),
    .read_valid   (stage_valid[6]),
    .bank_hit     (write_bank_hit),
    .bank_enable  (write_bank_enable),
    .bank_address (write_bank_address)
  );

  always_ff @(posedge datapath_clk)
    if (!rst_n)
      bank_write_enable <= '0;
    else
      bank_write_enable <= write_bank_enable;

  always_ff @(posedge datapath_clk) begin
    bank_write_address <= write_bank_address;
    write_select <= write_bank_hit;
  end

  // Cycle 7: write crossbar, registered beside the banks
  srs_write_crossbar #(
    .LANES (LANES)
  ) u_write_crossbar (
    .point_data (results),
    .select     (write_select),
    .bank_data  (bank_write_data)
  );

endmodule
