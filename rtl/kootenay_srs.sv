module kootenay_srs #(
  parameter int LANES = 8
) (
  // clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // element stream
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic [6:0]  s_axis_tuser,
  input  logic        s_axis_tlast,

  // report stream
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,

  // register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
