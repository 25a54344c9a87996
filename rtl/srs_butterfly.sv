// Radix-2 decimation-in-frequency butterfly with block floating-point output
//
// The butterfly takes a and b from the read crossbar in cycle 2 and returns a' = a + b and
// b' = (a - b) * W, each rounded half to even by the pass's shift and saturated, from registers
// in cycle 7. W comes from an eighth-wave table, folded in cycle 1, looked up in cycle 2 and
// unfolded in cycle 3. We form the rotation from three real products, WI*(dI + dQ),
// dQ*(WI + WQ) and dI*(WQ - WI), kept in carry-save form through cycle 4 and added in cycle 5.
module srs_butterfly (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic [1:0]  shift,
  input  logic [8:0]  twiddle_angle,
  input  logic [31:0] point_a,
  input  logic [31:0] point_b,
  output logic [31:0] result_a,
  output logic [31:0] result_b,
  output logic [1:0]  peak
);

  logic gated_clk;
  logic [1:0]         local_shift;

  logic               fold_next;
  logic [7:0]         table_angle;
  logic               fold;
  logic               upper_early;
  logic [13:0]        table_cosine;
  logic [12:0]        table_sine;

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic [13:0]        cosine;
  logic [13:0]        sine;
  logic               upper;

  logic [13:0]        cosine_clamped;
  logic [13:0]        sine_clamped;
  logic signed [14:0] twiddle_i_next;
  logic signed [14:0] twiddle_q_next;

  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [17:0] difference_sum;
  logic signed [13:0] twiddle_i;
  logic signed [14:0] twiddle_sum;
  logic signed [14:0] twiddle_difference;

  logic [30:0]        common_sum;
  logic [30:0]        common_carry;
  logic [30:0]        real_sum;
  logic [30:0]        real_carry;
  logic [30:0]        imaginary_sum;
  logic [30:0]        imaginary_carry;
  logic [30:0]        partial_i_sum;
  logic [30:0]        partial_i_carry;
  logic [30:0]        partial_q_sum;
  logic [30:0]        partial_q_carry;

  logic [18:0]        rounding_a_i;
  logic [18:0]        rounding_a_q;
  logic [30:0]        rotated_i_sum;
  logic [30:0]        rotated_i_carry;
  logic [30:0]        rotated_q_sum;
  logic [30:0]        rotated_q_carry;

  logic [30:0]        rotated_i;
  logic [30:0]        rotated_q;
  logic [31:0]        rounded_a;
  logic [18:0]        rounding_b_i;
  logic [18:0]        rounding_b_q;

  srs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // The pass's shift holds for a whole pass, so one local copy serves cycles 4 and 5.
  always_ff @(posedge gated_clk)
    local_shift <= shift;

  // Cycle 1: fold the angle into 0 to 128. Above 128, cos and sin swap.
  assign fold_next = twiddle_angle[7] & |twiddle_angle[6:0];

  always_ff @(posedge gated_clk) begin
    table_angle <= fold_next ? 8'd0 - twiddle_angle[7:0] : twiddle_angle[7:0];
    fold <= fold_next;
    upper_early <= twiddle_angle[8];
  end

  // Cycle 2: inputs and table entry
  srs_twiddle_rom u_twiddle_rom (
    .angle  (table_angle),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge gated_clk) begin
    a_i <= point_a[15:0];
    a_q <= point_a[31:16];
    b_i <= point_b[15:0];
    b_q <= point_b[31:16];
    cosine <= fold ? {1'b0, table_sine} : table_cosine;
    sine <= fold ? table_cosine : {1'b0, table_sine};
    upper <= upper_early;
  end

  // Cycle 3: add and subtract, and unfold the twiddle. W[t + 256] is (-sin, cos) of t. Only
  // the positive uses are clamped to 8191, so that -8192 comes out exactly.
  assign cosine_clamped = cosine[13] ? 14'd8191 : cosine;
  assign sine_clamped = sine[13] ? 14'd8191 : sine;
  assign twiddle_i_next = upper ? -$signed({1'b0, sine}) : $signed({1'b0, cosine_clamped});
  assign twiddle_q_next = upper ? $signed({1'b0, cosine_clamped}) : $signed({1'b0, sine_clamped});

  always_ff @(posedge gated_clk) begin
    sum_i <= a_i + b_i;
    sum_q <= a_q + b_q;
    difference_i <= a_i - b_i;
    difference_q <= a_q - b_q;
    difference_sum <= 18'(a_i) - 18'(b_i) + 18'(a_q) - 18'(b_q);
    twiddle_i <= twiddle_i_next[13:0];
    twiddle_sum <= twiddle_i_next + twiddle_q_next;
    twiddle_difference <= twiddle_q_next - twiddle_i_next;
  end

  // Cycle 4: the three products in carry-save form, then two more full-adder rows for each
  // component. The real part subtracts as ~sum + ~carry + 2, and the two carry rows' free
  // low bits take the 2.
  srs_carry_save_multiplier #(
    .DATA_BITS   (18),
    .FACTOR_BITS (14)
  ) u_common_multiplier (
    .data   (difference_sum),
    .factor (twiddle_i),
    .sum    (common_sum),
    .carry  (common_carry)
  );

  srs_carry_save_multiplier #(
    .DATA_BITS   (17),
    .FACTOR_BITS (15)
  ) u_real_multiplier (
    .data   (difference_q),
    .factor (twiddle_sum),
    .sum    (real_sum),
    .carry  (real_carry)
  );

  srs_carry_save_multiplier #(
    .DATA_BITS   (17),
    .FACTOR_BITS (15)
  ) u_imaginary_multiplier (
    .data   (difference_i),
    .factor (twiddle_difference),
    .sum    (imaginary_sum),
    .carry  (imaginary_carry)
  );

  assign partial_i_sum = common_sum ^ common_carry ^ ~real_sum;
  assign partial_i_carry = {majority(common_sum, common_carry, ~real_sum), 1'b1};
  assign partial_q_sum = common_sum ^ common_carry ^ imaginary_sum;
  assign partial_q_carry = {majority(common_sum, common_carry, imaginary_sum), 1'b0};

  always_ff @(posedge gated_clk) begin
    rounding_a_i <= prepare_sum(sum_i, local_shift);
    rounding_a_q <= prepare_sum(sum_q, local_shift);
    rotated_i_sum <= partial_i_sum ^ partial_i_carry ^ ~real_carry;
    rotated_i_carry <= {majority(partial_i_sum, partial_i_carry, ~real_carry), 1'b1};
    rotated_q_sum <= partial_q_sum ^ partial_q_carry ^ imaginary_carry;
    rotated_q_carry <= {majority(partial_q_sum, partial_q_carry, imaginary_carry), 1'b0};
  end

  // Cycle 5: carry-propagate addition, with the rounding position and round-up bit of b'
  // chosen behind it. The rotated values fit in 31 bits, so every row is kept modulo 2^31.
  assign rotated_i = rotated_i_sum + rotated_i_carry;
  assign rotated_q = rotated_q_sum + rotated_q_carry;

  always_ff @(posedge gated_clk) begin
    rounded_a <= {finish(rounding_a_q), finish(rounding_a_i)};
    rounding_b_i <= prepare_product(rotated_i, local_shift);
    rounding_b_q <= prepare_product(rotated_q, local_shift);
  end

  // Cycle 6: round and saturate b'
  always_ff @(posedge gated_clk) begin
    result_a <= rounded_a;
    result_b <= {finish(rounding_b_q), finish(rounding_b_i)};
  end

  // Peak flags, outside 14 bits in [0] and outside 15 bits in [1]
  assign peak[0] = wider(result_a[15:13]) | wider(result_a[31:29]) | wider(result_b[15:13]) | wider(result_b[31:29]);
  assign peak[1] = (result_a[15] ^ result_a[14]) | (result_a[31] ^ result_a[30]) | (result_b[15] ^ result_b[14]) | (result_b[31] ^ result_b[30]);

  function automatic logic wider(input logic [2:0] top);
    return !(&top) && |top;
  endfunction

  function automatic logic [29:0] majority(input logic [30:0] x, input logic [30:0] y, input logic [30:0] z);
    logic [30:0] vote;
    vote = (x & y) | (x & z) | (y & z);
    return vote[29:0];
  endfunction

  // Quotient of rhe(value, shift) in [18:1] and its round-up bit in [0]
  function automatic logic [18:0] prepare_sum(input logic signed [16:0] value, input logic [1:0] shift_by);
    logic signed [16:0] quotient;
    logic               guard;
    logic               sticky;
    case (shift_by)
      2'd1: begin
        quotient = value >>> 1;
        guard = value[0];
        sticky = 1'b0;
      end
      2'd2: begin
        quotient = value >>> 2;
        guard = value[1];
        sticky = value[0];
      end
      default: begin
        quotient = value;
        guard = 1'b0;
        sticky = 1'b0;
      end
    endcase
    return {18'(quotient), guard & (sticky | quotient[0])};
  endfunction

  // The same for rhe(value, 13 + shift)
  function automatic logic [18:0] prepare_product(input logic signed [30:0] value, input logic [1:0] shift_by);
    logic signed [17:0] quotient;
    logic               guard;
    logic               sticky;
    case (shift_by)
      2'd1: begin
        quotient = 18'(value >>> 14);
        guard = value[13];
        sticky = |value[12:0];
      end
      2'd2: begin
        quotient = 18'(value >>> 15);
        guard = value[14];
        sticky = |value[13:0];
      end
      default: begin
        quotient = value[30:13];
        guard = value[12];
        sticky = |value[11:0];
      end
    endcase
    return {quotient, guard & (sticky | quotient[0])};
  endfunction

  // Rounded quotient, saturated to 16 bits
  function automatic logic [15:0] finish(input logic [18:0] rounding);
    logic [18:0] value;
    value = 19'($signed(rounding[18:1])) + 19'(rounding[0]);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111)
      return value[15:0];
    else
      return value[18] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
