// In-place address schedule and bank map for one engine read cycle
//
// Lane l of read cycle c in pass s takes butterfly q = (LANES/2)*c + l and the index pair that
// we get by inserting a 0 and a 1 at bit 9-s of q. Each point is then placed in its bank, and we
// turn the list of points into one address, enable and point number per bank. The engine keeps
// three copies of this logic, for the read addresses, the read crossbar and twiddles, and the
// write addresses, each fed from its own stage of the pass and cycle pipeline.
module srs_engine_address #(
  parameter int LANES = 8,
  localparam int CYCLE_BITS = $clog2(1024 / LANES),
  localparam int POINT_BITS = $clog2(LANES)
) (
  input  logic [3:0]                 pass_index,
  input  logic [CYCLE_BITS-1:0]      read_cycle,
  input  logic                       read_valid,
  input  logic [10:0]                seq_length,
  output logic [LANES-1:0][2:0]      point_bank,
  output logic [LANES/2-1:0][8:0]    twiddle_angle,
  output logic [7:0]                 bank_enable,
  output logic [7:0]                 bank_zero,
  output logic [7:0][6:0]            bank_address,
  output logic [7:0][POINT_BITS-1:0] bank_point
);

  localparam int LANE_BITS = $clog2(LANES / 2);

  logic [9:0]             low_mask;
  logic [9:0]             span;
  logic [LANES-1:0][9:0]  point_index;
  logic [LANES-1:0]       point_zero;

  // Bits below the inserted one, and the inserted one
  assign low_mask = 10'h1ff >> pass_index;
  assign span = 10'h200 >> pass_index;

  // Index pairs and twiddles
  for (genvar l = 0; l < LANES / 2; l++) begin : gen_lane
    logic [8:0] butterfly;

    assign butterfly = {read_cycle, LANE_BITS'(l)};
    assign point_index[2*l] = ({butterfly, 1'b0} & ~(low_mask | span)) | ({1'b0, butterfly} & low_mask);
    assign point_index[2*l+1] = point_index[2*l] | span;
    assign twiddle_angle[l] = butterfly << pass_index;
  end

  // Bank map and zero fill
  for (genvar k = 0; k < LANES; k++) begin : gen_point
    assign point_bank[k] = {^point_index[k][9:2], point_index[k][1:0]};
    assign point_zero[k] = pass_index == 4'd0 && {1'b0, point_index[k]} >= seq_length;
  end

  // Per-bank view. The points of one cycle sit in different banks, so an OR of the hits
  // selects without priority.
  always_comb begin
    bank_enable = '0;
    bank_zero = '0;
    bank_address = '0;
    bank_point = '0;
    for (int b = 0; b < 8; b++)
      for (int k = 0; k < LANES; k++)
        if (read_valid && point_bank[k] == 3'(b)) begin
          bank_enable[b] = 1'b1;
          bank_zero[b] = bank_zero[b] | point_zero[k];
          bank_address[b] = bank_address[b] | point_index[k][9:3];
          bank_point[b] = bank_point[b] | POINT_BITS'(k);
        end
  end

endmodule
