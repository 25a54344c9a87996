// Tap pipeline of the window unit: from the bank word of a tap to the five accumulators. Stage k
// is k cycles after the read, with the bank word in stage 3. The exponent alignment moves the
// symbol with the smaller exponent, and power and offset come from six squares: with u = a + b,
// v = a - b and w = b + ja, power is (|u|^2 + |v|^2) / 2, the offset's real part
// (|u|^2 - |v|^2) / 4 and its imaginary part (|w|^2 - power) / 2, all exact.
module srs_window_taps (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               settings_load,
  input  logic [4:0]         exponent_a,
  input  logic [4:0]         exponent_b,

  input  logic               read_valid,
  input  logic               read_first,
  input  logic [7:0]         phasor_base,
  input  logic [63:0]        read_data,

  output logic               busy,
  output logic signed [47:0] power_sum,
  output logic signed [47:0] slope_sum_i,
  output logic signed [47:0] slope_sum_q,
  output logic signed [47:0] offset_sum_i,
  output logic signed [47:0] offset_sum_q
);

  // alignment of the symbol with the smaller exponent
  logic        zero_a;
  logic        zero_b;
  logic [3:0]  shift_a;
  logic [3:0]  shift_b;
  logic [15:0] half_mask_a;
  logic [15:0] half_mask_b;
  logic [15:0] below_mask_a;
  logic [15:0] below_mask_b;

  // pipeline flags
  logic [12:1] stage_valid;
  logic [12:1] stage_first;
  logic        stage_clock [3:10];

  logic [63:0]        tap;
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [16:0] turned_i;
  logic signed [16:0] turned_q;
  // Packed, so that synthesis infers no memory: as a memory it dropped the carry row's constant
  // bit 34 and named the flops above it one bit low, which the netlist-to-RTL proof rejects.
  logic [5:0][67:0]   square;
  logic [7:0]         phasor_index;
  logic signed [13:0] phasor_i;
  logic signed [13:0] phasor_q;
  logic signed [13:0] weight_i;
  logic signed [13:0] weight_q;
  logic [33:0]        sum_norm;
  logic [33:0]        difference_norm;
  logic [33:0]        turned_norm;
  logic [35:0]        norm_sum;
  logic [35:0]        norm_difference;
  logic [33:0]        turned_delayed;
  logic [34:0]        turned_excess;
  logic [32:0]        power;
  logic signed [32:0] offset_i;
  logic signed [32:0] offset_q;
  logic [95:0]        slope_rows_i;
  logic [95:0]        slope_rows_q;
  logic [13:0]        low_product_i;
  logic [13:0]        low_product_q;
  logic signed [47:0] slope_product_i;
  logic signed [47:0] slope_product_q;
  logic signed [47:0] slope_term_i;
  logic signed [47:0] slope_term_q;
  logic               round_i;
  logic               round_q;
  logic signed [47:0] term [5];
  logic               term_valid [5];
  logic               term_first [5];
  logic               term_carry [5];
  logic signed [47:0] sum [5];

  assign busy = |stage_valid;

  // Exponent alignment settings, fixed for the whole window phase. A shift of 16 or more
  // rounds every 16-bit value to zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_a <= 1'b0;
      zero_b <= 1'b0;
      shift_a <= '0;
      shift_b <= '0;
      half_mask_a <= '0;
      half_mask_b <= '0;
      below_mask_a <= '0;
      below_mask_b <= '0;
    end else if (settings_load) begin
      if (exponent_a > exponent_b) begin
        zero_a <= 1'b0;
        shift_a <= '0;
        half_mask_a <= '0;
        below_mask_a <= '0;
        zero_b <= exponent_a - exponent_b > 5'd15;
        shift_b <= 4'(exponent_a - exponent_b);
        half_mask_b <= 16'(17'd1 << (exponent_a - exponent_b)) >> 1;
        below_mask_b <= (16'(17'd1 << (exponent_a - exponent_b)) >> 1) - 16'd1;
      end else begin
        zero_b <= 1'b0;
        shift_b <= '0;
        half_mask_b <= '0;
        below_mask_b <= '0;
        zero_a <= exponent_b - exponent_a > 5'd15;
        shift_a <= 4'(exponent_b - exponent_a);
        half_mask_a <= 16'(17'd1 << (exponent_b - exponent_a)) >> 1;
        below_mask_a <= (16'(17'd1 << (exponent_b - exponent_a)) >> 1) - 16'd1;
      end
    end
  end

  // valid and first-tap flags along the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[11:1], read_valid};
      stage_first <= {stage_first[11:1], read_first};
    end
  end

  for (genvar s = 3; s <= 10; s++) begin : gen_stage_gate
    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[s] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (stage_clock[s])
    );
  end

  // stage 3: bank word
  always_ff @(posedge stage_clock[3])
    tap <= read_data;

  // stage 4: exponent alignment
  always_ff @(posedge stage_clock[4]) begin
    a_i <= zero_a ? '0 : align(tap[15:0], shift_a, half_mask_a, below_mask_a);
    a_q <= zero_a ? '0 : align(tap[31:16], shift_a, half_mask_a, below_mask_a);
    b_i <= zero_b ? '0 : align(tap[47:32], shift_b, half_mask_b, below_mask_b);
    b_q <= zero_b ? '0 : align(tap[63:48], shift_b, half_mask_b, below_mask_b);
  end

  // stage 5: sum, difference and a turned by 90 degrees
  always_ff @(posedge stage_clock[5]) begin
    sum_i <= 17'(a_i) + 17'(b_i);
    sum_q <= 17'(a_q) + 17'(b_q);
    difference_i <= 17'(a_i) - 17'(b_i);
    difference_q <= 17'(a_q) - 17'(b_q);
    turned_i <= 17'(b_i) - 17'(a_q);
    turned_q <= 17'(b_q) + 17'(a_i);
  end

  // stage 6: squares in carry-save form
  always_ff @(posedge stage_clock[6]) begin
    square[0] <= square_of(sum_i);
    square[1] <= square_of(sum_q);
    square[2] <= square_of(difference_i);
    square[3] <= square_of(difference_q);
    square[4] <= square_of(turned_i);
    square[5] <= square_of(turned_q);
  end

  // stage 7: squared norms
  always_ff @(posedge stage_clock[7]) begin
    sum_norm <= add_four(square[0][33:0], square[0][67:34], square[1][33:0], square[1][67:34]);
    difference_norm <= add_four(square[2][33:0], square[2][67:34], square[3][33:0], square[3][67:34]);
    turned_norm <= add_four(square[4][33:0], square[4][67:34], square[5][33:0], square[5][67:34]);
  end

  // delay phasor, index (d - H) mod 256 of the tap in stage 8
  always_ff @(posedge clk) begin
    if (!rst_n)
      phasor_index <= '0;
    else if (stage_valid[7])
      phasor_index <= stage_first[7] ? phasor_base : phasor_index + 8'd1;
  end

  srs_phasor_rom u_phasor (
    .index    (phasor_index),
    .phasor_i (phasor_i),
    .phasor_q (phasor_q)
  );

  // stage 8: power, offset and phasor
  assign norm_sum = 36'(sum_norm) + 36'(difference_norm);
  assign norm_difference = 36'(sum_norm) - 36'(difference_norm);

  always_ff @(posedge stage_clock[8]) begin
    power <= norm_sum[33:1];
    offset_i <= norm_difference[34:2];
    turned_delayed <= turned_norm;
    weight_i <= phasor_i;
    weight_q <= phasor_q;
  end

  // stage 9: imaginary part of the offset, a stage after the power it needs
  assign turned_excess = 35'(turned_delayed) - 35'(power);

  always_ff @(posedge stage_clock[9])
    offset_q <= 33'(signed'(turned_excess[34:1]));

  // stage 9: slope products in carry-save form
  always_ff @(posedge stage_clock[9]) begin
    slope_rows_i <= phasor_product(power, weight_i);
    slope_rows_q <= phasor_product(power, weight_q);
  end

  // stage 10: slope products, and their half-even rounding from the low 14 bits alone
  assign low_product_i = slope_rows_i[61:48] + slope_rows_i[13:0];
  assign low_product_q = slope_rows_q[61:48] + slope_rows_q[13:0];

  always_ff @(posedge stage_clock[10]) begin
    slope_product_i <= slope_rows_i[95:48] + slope_rows_i[47:0];
    slope_product_q <= slope_rows_q[95:48] + slope_rows_q[47:0];
    round_i <= low_product_i[12] && (low_product_i[13] || low_product_i[11:0] != 12'd0);
    round_q <= low_product_q[12] && (low_product_q[13] || low_product_q[11:0] != 12'd0);
  end

  // The slope's half-even rounding enters as the carry of its accumulating add.
  assign slope_term_i = slope_product_i >>> 13;
  assign slope_term_q = slope_product_q >>> 13;

  // accumulator terms: power and real offset in stage 9, imaginary offset in stage 10, slope in
  // stage 11
  assign term[0] = 48'(power);
  assign term[1] = slope_term_i;
  assign term[2] = slope_term_q;
  assign term[3] = 48'(offset_i);
  assign term[4] = 48'(offset_q);
  assign term_valid[0] = stage_valid[9];
  assign term_valid[1] = stage_valid[11];
  assign term_valid[2] = stage_valid[11];
  assign term_valid[3] = stage_valid[9];
  assign term_valid[4] = stage_valid[10];
  assign term_first[0] = stage_first[9];
  assign term_first[1] = stage_first[11];
  assign term_first[2] = stage_first[11];
  assign term_first[3] = stage_first[9];
  assign term_first[4] = stage_first[10];
  assign term_carry[0] = 1'b0;
  assign term_carry[1] = round_i;
  assign term_carry[2] = round_q;
  assign term_carry[3] = 1'b0;
  assign term_carry[4] = 1'b0;

  // Accumulators, restarted by the first tap of a user. Each adds its low 24 bits in the term's
  // stage and its high 24 bits, with the low half's carry, one cycle later, because one 48-bit
  // carry chain did not fit 904 ps.
  for (genvar k = 0; k < 5; k++) begin : gen_sum
    logic        low_clock;
    logic        high_clock;
    logic [24:0] low_next;
    logic [23:0] low;
    logic [23:0] high;
    logic [23:0] high_term;
    logic        high_carry;
    logic        high_first;
    logic        high_valid;

    logic [25:0] low_wide;
    logic [24:0] high_wide;

    // The carry in rides on an extra low bit of both operands, which keeps one two-operand add.
    assign low_wide = {1'b0, term_first[k] ? 24'd0 : low, term_carry[k]} + {1'b0, term[k][23:0], term_carry[k]};
    assign low_next = low_wide[25:1];

    srs_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (term_valid[k] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (low_clock)
    );

    always_ff @(posedge low_clock) begin
      low <= low_next[23:0];
      high_carry <= low_next[24];
      high_term <= term[k][47:24];
      high_first <= term_first[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        high_valid <= 1'b0;
      else
        high_valid <= term_valid[k];
    end

    srs_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_valid || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (high_clock)
    );

    assign high_wide = {high_first ? 24'd0 : high, high_carry} + {high_term, high_carry};

    always_ff @(posedge high_clock)
      high <= high_wide[24:1];

    assign sum[k] = {high, low};
  end

  assign power_sum = sum[0];
  assign slope_sum_i = sum[1];
  assign slope_sum_q = sum[2];
  assign offset_sum_i = sum[3];
  assign offset_sum_q = sum[4];

  // Square of a 17-bit value as {carry row, sum row}, 34 bits each. With sign s and m = |x| - s
  // (x with its bits inverted when negative), x^2 = m^2 + s * (2m + 1), and m^2 comes from its
  // folded partial products.
  function automatic logic [67:0] square_of(input logic signed [16:0] value);
    logic        sign;
    logic [15:0] folded;
    logic [33:0] row [17];
    logic [33:0] first;
    logic [33:0] second;
    logic [33:0] third;
    int          count;
    int          groups;
    sign = value[16];
    folded = value[15:0] ^ {16{sign}};
    for (int i = 0; i < 16; i++) begin
      row[i] = '0;
      if (folded[i])
        row[i] = 34'(folded >> (i + 1)) << (2 * i + 2);
      row[i][2 * i] = folded[i];
    end
    row[16] = sign ? {17'd0, folded, 1'b1} : '0;

    count = 17;
    while (count > 2) begin
      groups = count / 3;
      for (int g = 0; g < 5; g++) begin
        if (g < groups) begin
          first = row[3 * g];
          second = row[3 * g + 1];
          third = row[3 * g + 2];
          row[2 * g] = first ^ second ^ third;
          row[2 * g + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        end
      end
      for (int r = 0; r < 17; r++)
        if (r >= 3 * groups && r < count)
          row[r - groups] = row[r];
      count = count - groups;
    end
    square_of = {row[1], row[0]};
  endfunction

  // Sum of four 34-bit rows through two carry-save adders and one carry-propagate adder
  function automatic logic [33:0] add_four(
    input logic [33:0] first,
    input logic [33:0] second,
    input logic [33:0] third,
    input logic [33:0] fourth
  );
    logic [33:0] sum_row;
    logic [33:0] carry_row;
    logic [33:0] next_sum;
    logic [33:0] next_carry;
    sum_row = first ^ second ^ third;
    carry_row = ((first & second) | (first & third) | (second & third)) << 1;
    next_sum = sum_row ^ carry_row ^ fourth;
    next_carry = ((sum_row & carry_row) | (sum_row & fourth) | (carry_row & fourth)) << 1;
    add_four = next_sum + next_carry;
  endfunction

  // Power times a 14-bit phasor component, radix-4 Booth rows reduced by carry-save adders to
  // two rows, returned as {carry row, sum row}. Each row carries its sign as an inverted top bit,
  // and one constant row takes back the 2^34 that this adds per row.
  function automatic logic [95:0] phasor_product(
    input logic [32:0]        multiplicand,
    input logic signed [13:0] multiplier
  );
    logic [47:0] row [9];
    logic [2:0]  digit;
    logic        negative;
    logic [33:0] multiple;
    logic [47:0] first;
    logic [47:0] second;
    logic [47:0] third;
    int          count;
    int          groups;
    row[7] = '0;
    for (int i = 0; i < 7; i++) begin
      digit = {multiplier[2 * i + 1], multiplier[2 * i], i == 0 ? 1'b0 : multiplier[2 * i - 1]};
      negative = digit[2] && digit != 3'b111;
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = {1'b0, multiplicand};
        3'b011, 3'b100:                 multiple = {multiplicand, 1'b0};
        default:                        multiple = '0;
      endcase
      row[i] = 48'({!negative, multiple ^ {34{negative}}}) << (2 * i);
      row[7][2 * i] = negative;
    end
    row[8] = 48'd0 - (48'h1555 << 34);

    count = 9;
    while (count > 2) begin
      groups = count / 3;
      for (int g = 0; g < 3; g++) begin
        if (g < groups) begin
          first = row[3 * g];
          second = row[3 * g + 1];
          third = row[3 * g + 2];
          row[2 * g] = first ^ second ^ third;
          row[2 * g + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        end
      end
      for (int r = 0; r < 9; r++)
        if (r >= 3 * groups && r < count)
          row[r - groups] = row[r];
      count = count - groups;
    end
    phasor_product = {row[1], row[0]};
  endfunction

  // Round half to even of a 16-bit value by 0 to 15 bits. The masks mark the half bit and the
  // bits below it, and are zero for no shift.
  function automatic logic signed [15:0] align(
    input logic signed [15:0] value,
    input logic [3:0]         shift,
    input logic [15:0]        half_mask,
    input logic [15:0]        below_mask
  );
    logic signed [15:0] quotient;
    logic               half;
    logic               below;
    quotient = value >>> shift;
    half = (value & half_mask) != 16'd0;
    below = (value & below_mask) != 16'd0;
    align = quotient + 16'(half && (below || quotient[0]));
  endfunction

endmodule
