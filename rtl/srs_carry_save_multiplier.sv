// Signed multiplier that stops at two carry-save rows
//
// One partial-product row per factor bit is reduced by rows of full adders, three rows to two,
// until two rows are left, whose sum is the product modulo 2^32. The carry-propagate addition
// can then move to the next pipeline cycle. The sign row is negated as ~data plus one, and each
// row keeps its own width with its sign bit inverted, while one constant row makes up for the
// inversions, so that no row is sign-extended across the upper columns.
module srs_carry_save_multiplier #(
  parameter int DATA_BITS = 17,
  parameter int FACTOR_BITS = 15
) (
  input  logic signed [DATA_BITS-1:0]   data,
  input  logic signed [FACTOR_BITS-1:0] factor,
  output logic [31:0]                   sum,
  output logic [31:0]                   carry
);

  localparam int ROWS = FACTOR_BITS + 2;
  localparam int LEVELS = levels_for(ROWS);
  localparam logic [31:0] OFFSET = 32'(-((64'd1 << (DATA_BITS - 1)) * ((64'd1 << FACTOR_BITS) - 1)));

  logic [ROWS-1:0][31:0] partial;

  // Partial products, each -s*2^(n-1) sign term written as (1 - s)*2^(n-1) with the
  // -2^(n-1) gathered into the offset row
  for (genvar j = 0; j < FACTOR_BITS; j++) begin : gen_row
    logic [DATA_BITS-1:0] selected;

    if (j < FACTOR_BITS - 1) begin : gen_positive
      assign selected = {DATA_BITS{factor[j]}} & data;
    end else begin : gen_negative
      assign selected = {DATA_BITS{factor[j]}} & ~data;
    end

    assign partial[j] = 32'({~selected[DATA_BITS-1], selected[DATA_BITS-2:0]}) << j;
  end

  assign partial[FACTOR_BITS] = factor[FACTOR_BITS-1] ? 32'd1 << (FACTOR_BITS - 1) : '0;
  assign partial[FACTOR_BITS+1] = OFFSET;

  // Full-adder levels, three rows to two
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int INPUTS = rows_after(ROWS, level);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = rows_after(ROWS, level + 1);

    logic [INPUTS-1:0][31:0]  rows;
    logic [OUTPUTS-1:0][31:0] reduced;

    if (level == 0) begin : gen_first
      assign rows = partial;
    end else begin : gen_next
      assign rows = gen_level[level-1].reduced;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [31:0] x;
      logic [31:0] y;
      logic [31:0] z;
      logic [31:0] majority;

      assign x = rows[3*g];
      assign y = rows[3*g+1];
      assign z = rows[3*g+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign reduced[2*g] = x ^ y ^ z;
      assign reduced[2*g+1] = {majority[30:0], 1'b0};
    end

    for (genvar r = 0; r < INPUTS - 3 * GROUPS; r++) begin : gen_pass
      assign reduced[2*GROUPS+r] = rows[3*GROUPS+r];
    end
  end

  assign sum = gen_level[LEVELS-1].reduced[0];
  assign carry = gen_level[LEVELS-1].reduced[1];

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int k = 0; k < levels; k++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int levels_for(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

endmodule
