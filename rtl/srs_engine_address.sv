// In-place address schedule and bank map for one engine read cycle
//
// Lane l of read cycle c in pass s takes butterfly q = (LANES/2)*c + l and the index pair that
// we get by inserting a 0 and a 1 at bit 9-s of q. Each point is then placed in its bank, and we
// turn the list of points into one address and enable per bank, plus a bank-by-point hit matrix.
// The engine keeps two copies of this logic, one for the read addresses and one for the write
// addresses and the write crossbar.
module srs_engine_address #(
  parameter int LANES = 8,
  localparam int CYCLE_BITS = $clog2(1024 / LANES)
) (
  input  logic [3:0]              pass_index,
  input  logic [CYCLE_BITS-1:0]   read_cycle,
  input  logic                    read_valid,
  output logic [7:0][LANES-1:0]   bank_hit,
  output logic [7:0]              bank_enable,
  output logic [7:0][6:0]         bank_address
);

  localparam int LANE_BITS = $clog2(LANES / 2);

  logic [9:0]             low_mask;
  logic [9:0]             span;
  logic [LANES-1:0][9:0]  point_index;
  logic [LANES-1:0][2:0]  point_bank;
  logic [6:0]             point_word [LANES];

  // Bits below the inserted one, and the inserted one
  assign low_mask = 10'h1ff >> pass_index;
  assign span = 10'h200 >> pass_index;

  // Index pairs
  for (genvar l = 0; l < LANES / 2; l++) begin : gen_lane
    logic [8:0] butterfly;

    assign butterfly = {read_cycle, LANE_BITS'(l)};
    assign point_index[2*l] = ({butterfly, 1'b0} & ~(low_mask | span)) | ({1'b0, butterfly} & low_mask);
    assign point_index[2*l+1] = point_index[2*l] | span;
  end

  // Bank map
  for (genvar k = 0; k < LANES; k++) begin : gen_point
    assign point_bank[k] = {^point_index[k][9:2], point_index[k][1:0]};
    assign point_word[k] = point_index[k][9:3];
  end

  // Per-bank view. The points of one cycle sit in different banks, so an OR of the hits
  // selects without priority.
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic [LANES-1:0] hit;
    logic [6:0]       address;

    for (genvar k = 0; k < LANES; k++) begin : gen_hit
      assign hit[k] = read_valid && point_bank[k] == 3'(b);
    end

    always_comb begin
      address = '0;
      for (int k = 0; k < LANES; k++)
        address = address | ({7{hit[k]}} & point_word[k]);
    end

    assign bank_hit[b] = hit;
    assign bank_address[b] = address;
    assign bank_enable[b] = |hit;
  end

endmodule
