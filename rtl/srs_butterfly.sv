// Radix-2 decimation-in-frequency butterfly with block floating-point output
//
// The butterfly takes a and b from the read crossbar in cycle 2 and returns a' = a + b and
// b' = (a - b) * W, each rounded half to even by the pass's shift and saturated, from registers
// in cycle 7. W comes from an eighth-wave table, looked up in cycle 2 and unfolded in cycle 3.
// We form the complex product from three real products, WI*(dI + dQ), dQ*(WI + WQ) and
// dI*(WQ - WI), each split on the upper and lower bits of its twiddle operand, so that cycle 4
// holds six short partial products and cycle 5 adds four of them for each component.
module srs_butterfly (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic [1:0]  shift,
  input  logic [31:0] point_a,
  input  logic [31:0] point_b,
  input  logic [8:0]  twiddle_angle,
  output logic [31:0] result_a,
  output logic [31:0] result_b,
  output logic [1:0]  peak
);

  logic gated_clk;

  logic               fold;
  logic [7:0]         table_angle;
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
  logic [1:0]         sum_shift;

  logic [31:0]        rounded_a;
  logic signed [24:0] common_high;
  logic signed [24:0] common_low;
  logic signed [24:0] real_high;
  logic signed [24:0] real_low;
  logic signed [24:0] imaginary_high;
  logic signed [24:0] imaginary_low;

  logic [31:0]        rotated_a;
  logic signed [30:0] rotated_i;
  logic signed [30:0] rotated_q;
  logic [1:0]         product_shift;

  srs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Cycle 2: fold the angle into 0 to 128 and look up cos and sin. Above 128 the two swap.
  assign fold = twiddle_angle[7] & |twiddle_angle[6:0];
  assign table_angle = fold ? 8'd0 - twiddle_angle[7:0] : twiddle_angle[7:0];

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
    upper <= twiddle_angle[8];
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

  // Cycle 4: round a', and partial products on the twiddle operands' halves
  always_ff @(posedge gated_clk) begin
    rounded_a <= {round_sum(sum_q, sum_shift), round_sum(sum_i, sum_shift)};
    common_high <= difference_sum * $signed(twiddle_i[13:7]);
    common_low <= difference_sum * $signed({1'b0, twiddle_i[6:0]});
    real_high <= difference_q * $signed(twiddle_sum[14:7]);
    real_low <= difference_q * $signed({1'b0, twiddle_sum[6:0]});
    imaginary_high <= difference_i * $signed(twiddle_difference[14:7]);
    imaginary_low <= difference_i * $signed({1'b0, twiddle_difference[6:0]});
  end

  // Cycle 5: complex combination, four terms to a component
  always_ff @(posedge gated_clk) begin
    rotated_a <= rounded_a;
    rotated_i <= 31'($signed({common_high, 7'd0}) + 32'(common_low) - $signed({real_high, 7'd0}) - 32'(real_low));
    rotated_q <= 31'($signed({common_high, 7'd0}) + 32'(common_low) + $signed({imaginary_high, 7'd0}) + 32'(imaginary_low));
  end

  // Cycle 6: round b'
  always_ff @(posedge gated_clk) begin
    result_a <= rotated_a;
    result_b <= {round_product(rotated_q, product_shift), round_product(rotated_i, product_shift)};
  end

  // Local copies of the pass's shift, which holds for a whole pass
  always_ff @(posedge gated_clk) begin
    sum_shift <= shift;
    product_shift <= shift;
  end

  // Peak flags, outside 14 bits in [0] and outside 15 bits in [1]
  assign peak[0] = wider(result_a[15:13]) | wider(result_a[31:29]) | wider(result_b[15:13]) | wider(result_b[31:29]);
  assign peak[1] = (result_a[15] ^ result_a[14]) | (result_a[31] ^ result_a[30]) | (result_b[15] ^ result_b[14]) | (result_b[31] ^ result_b[30]);

  function automatic logic wider(input logic [2:0] top);
    return !(&top) && |top;
  endfunction

  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111)
      return value[15:0];
    else
      return value[18] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic [15:0] round_sum(input logic signed [16:0] value, input logic [1:0] shift_by);
    logic signed [16:0] quotient;
    logic               guard;
    logic               sticky;
    logic               round_up;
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
    round_up = guard & (sticky | quotient[0]);
    return saturate(19'(quotient) + 19'(round_up));
  endfunction

  function automatic logic [15:0] round_product(input logic signed [30:0] value, input logic [1:0] shift_by);
    logic signed [17:0] quotient;
    logic               guard;
    logic               sticky;
    logic               round_up;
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
    round_up = guard & (sticky | quotient[0]);
    return saturate(19'(quotient) + 19'(round_up));
  endfunction

endmodule
