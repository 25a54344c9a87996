// Read crossbar: each butterfly input takes the read data of one bank
module srs_read_crossbar #(
  parameter int LANES = 8
) (
  input  logic [7:0][31:0]       bank_data,
  input  logic [LANES-1:0][2:0]  select,
  output logic [LANES-1:0][31:0] point_data
);

  for (genvar k = 0; k < LANES; k++) begin : gen_point
    assign point_data[k] = bank_data[select[k]];
  end

endmodule
