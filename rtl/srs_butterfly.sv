// Radix-2 decimation-in-frequency butterfly with block floating-point output
//
// The butterfly takes a and b from the read crossbar in cycle 2 and returns a' = a + b and
// b' = (a - b) * W, each rounded half to even by the pass's shift and saturated, from registers
// in cycle 7. The twiddle W comes from a quarter-wave table looked up in cycle 2 and unfolded in
// cycle 3. The four real products take cycle 4 on their own, and cycle 5 combines them.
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

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic [12:0]        table_cosine;
  logic [13:0]        table_sine;
  logic [12:0]        cosine;
  logic [13:0]        sine;
  logic               upper;

  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [13:0] twiddle_i;
  logic signed [13:0] twiddle_q;

  logic signed [16:0] product_sum_i;
  logic signed [16:0] product_sum_q;
  logic signed [30:0] product_ii;
  logic signed [30:0] product_qq;
  logic signed [30:0] product_iq;
  logic signed [30:0] product_qi;

  logic signed [16:0] rotated_sum_i;
  logic signed [16:0] rotated_sum_q;
  logic signed [30:0] rotated_i;
  logic signed [30:0] rotated_q;

  srs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  srs_twiddle_rom u_twiddle_rom (
    .angle  (twiddle_angle[7:0]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // Cycle 2: inputs and table entry
  always_ff @(posedge gated_clk) begin
    a_i <= point_a[15:0];
    a_q <= point_a[31:16];
    b_i <= point_b[15:0];
    b_q <= point_b[31:16];
    cosine <= table_cosine;
    sine <= table_sine;
    upper <= twiddle_angle[8];
  end

  // Cycle 3: add, subtract and unfold the twiddle. W[t + 256] is (-sin, cos) of t, and the
  // sine entry is kept unclamped so that -8192 comes out exactly.
  always_ff @(posedge gated_clk) begin
    sum_i <= a_i + b_i;
    sum_q <= a_q + b_q;
    difference_i <= a_i - b_i;
    difference_q <= a_q - b_q;
    if (upper) begin
      twiddle_i <= -sine;
      twiddle_q <= $signed({1'b0, cosine});
    end else begin
      twiddle_i <= $signed({1'b0, cosine});
      twiddle_q <= sine[13] ? 14'sd8191 : $signed(sine);
    end
  end

  // Cycle 4: real products
  always_ff @(posedge gated_clk) begin
    product_sum_i <= sum_i;
    product_sum_q <= sum_q;
    product_ii <= difference_i * twiddle_i;
    product_qq <= difference_q * twiddle_q;
    product_iq <= difference_i * twiddle_q;
    product_qi <= difference_q * twiddle_i;
  end

  // Cycle 5: complex combination
  always_ff @(posedge gated_clk) begin
    rotated_sum_i <= product_sum_i;
    rotated_sum_q <= product_sum_q;
    rotated_i <= product_ii - product_qq;
    rotated_q <= product_iq + product_qi;
  end

  // Cycle 6: shift, round and saturate
  always_ff @(posedge gated_clk) begin
    result_a <= {round_sum(rotated_sum_q, shift), round_sum(rotated_sum_i, shift)};
    result_b <= {round_product(rotated_q, shift), round_product(rotated_i, shift)};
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
