// Write crossbar: each bank takes one butterfly output
module srs_write_crossbar #(
  parameter int LANES = 8
) (
  input  logic [LANES-1:0][31:0] point_data,
  input  logic [7:0][LANES-1:0]  select,
  output logic [7:0][31:0]       bank_data
);

  // One-hot select, so each output bit is a flat AND-OR
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic [31:0] term [LANES];
    logic [31:0] merged;

    for (genvar k = 0; k < LANES; k++) begin : gen_point
      assign term[k] = {32{select[b][k]}} & point_data[k];
    end

    always_comb begin
      merged = '0;
      for (int k = 0; k < LANES; k++)
        merged = merged | term[k];
    end

    assign bank_data[b] = merged;
  end

endmodule
