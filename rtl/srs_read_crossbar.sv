// Read crossbar: each butterfly input takes the read data of one bank
module srs_read_crossbar #(
  parameter int LANES = 8
) (
  input  logic [7:0][31:0]       bank_data,
  input  logic [LANES-1:0][7:0]  select,
  output logic [LANES-1:0][31:0] point_data
);

  // One-hot select, so each output bit is a flat AND-OR
  for (genvar k = 0; k < LANES; k++) begin : gen_point
    logic [31:0] term [8];
    logic [31:0] merged;

    for (genvar b = 0; b < 8; b++) begin : gen_bank
      assign term[b] = {32{select[k][b]}} & bank_data[b];
    end

    always_comb begin
      merged = '0;
      for (int b = 0; b < 8; b++)
        merged = merged | term[b];
    end

    assign point_data[k] = merged;
  end

endmodule
