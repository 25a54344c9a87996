// Signed multiplier that stops at two carry-save rows
//
// The factor is recoded into radix-4 Booth digits, one partial-product row each, and the rows
// are reduced by full adders, three rows to two, until two rows are left, whose sum is the
// product modulo 2^31. The carry-propagate addition can then move to the next pipeline cycle.
// Each row keeps its own width with its sign bit inverted, and one constant row makes up for
// the inversions and carries the +1 of every negated row, so no row is sign-extended.
module srs_carry_save_multiplier #(
  parameter int DATA_BITS = 17,
  parameter int FACTOR_BITS = 15
) (
  input  logic signed [DATA_BITS-1:0]   data,
  input  logic signed [FACTOR_BITS-1:0] factor,
  output logic [30:0]                   sum,
  output logic [30:0]                   carry
);

  localparam int DIGITS = (FACTOR_BITS + 1) / 2;
  localparam int ROWS = DIGITS + 1;
  localparam int LEVELS = levels_for(ROWS);
  localparam logic [30:0] OFFSET = 31'(-(((64'd1 << (2 * DIGITS)) - 1) / 3 << DATA_BITS));

  logic [2*DIGITS:0]     recoded;
  logic [DATA_BITS:0]    single;
  logic [DATA_BITS:0]    double;
  logic [DIGITS-1:0]     negative;
  logic [30:0]           increments;
  logic [ROWS-1:0][30:0] partial;

  // Booth digits -2 to 2 from overlapping bit triples of the factor
  assign recoded = {(2 * DIGITS)'(factor), 1'b0};
  assign single = (DATA_BITS + 1)'(data);
  assign double = {data, 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : gen_row
    logic [2:0]         triple;
    logic               one;
    logic               two;
    logic [DATA_BITS:0] selected;

    assign triple = recoded[2*j+2:2*j];
    assign one = triple[1] ^ triple[0];
    assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign negative[j] = triple[2];
    assign selected = (({(DATA_BITS + 1){one}} & single) | ({(DATA_BITS + 1){two}} & double)) ^ {(DATA_BITS + 1){negative[j]}};
    assign partial[j] = 31'({~selected[DATA_BITS], selected[DATA_BITS-1:0]}) << (2 * j);
  end

  // The sign terms' offset sits at bit DATA_BITS and up, the negated rows' +1 at even bits
  // below it
  always_comb begin
    increments = '0;
    for (int j = 0; j < DIGITS; j++)
      increments[2*j] = negative[j];
  end

  assign partial[DIGITS] = OFFSET | increments;

  // Full-adder levels, three rows to two
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int INPUTS = rows_after(ROWS, level);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = rows_after(ROWS, level + 1);

    logic [INPUTS-1:0][30:0]  rows;
    logic [OUTPUTS-1:0][30:0] reduced;

    if (level == 0) begin : gen_first
      assign rows = partial;
    end else begin : gen_next
      assign rows = gen_level[level-1].reduced;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [30:0] x;
      logic [30:0] y;
      logic [30:0] z;
      logic [30:0] majority;

      assign x = rows[3*g];
      assign y = rows[3*g+1];
      assign z = rows[3*g+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign reduced[2*g] = x ^ y ^ z;
      assign reduced[2*g+1] = {majority[29:0], 1'b0};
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
