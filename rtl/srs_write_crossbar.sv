// Write crossbar: each bank takes one butterfly output
module srs_write_crossbar #(
  parameter int LANES = 8,
  localparam int POINT_BITS = $clog2(LANES)
) (
  input  logic [LANES-1:0][31:0]     point_data,
  input  logic [7:0][POINT_BITS-1:0] select,
  output logic [7:0][31:0]           bank_data
);

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    assign bank_data[b] = point_data[select[b]];
  end

endmodule
