// Vectoring CORDIC, 18-bit (I, Q) in, 16-bit angle out (2^16 to a turn). The first stage folds
// the left half-plane onto the right one, and fourteen more stages run one iteration each on
// 21-bit values, so an input gives its angle fifteen cycles later. We keep one iteration a stage
// because two dependent 21-bit additions do not fit 904 ps. Inputs may follow each other in
// consecutive cycles.
module srs_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        input_valid,
  input  logic [17:0] input_i,
  input  logic [17:0] input_q,
  output logic        output_valid,
  output logic [15:0] output_angle
);

  localparam int STAGES = 15;

  localparam logic [15:0] ATAN [14] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  logic               valid [STAGES];
  logic signed [20:0] x [STAGES];
  logic signed [20:0] y [STAGES];
  logic        [15:0] z [STAGES];
  logic               zero [STAGES];
  logic               stage_clock [STAGES];

  logic signed [20:0] input_x;
  logic signed [20:0] input_y;
  logic signed [20:0] first_x;
  logic signed [20:0] first_y;
  logic        [15:0] first_z;
  logic               first_zero;

  // valid chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++)
        valid[s] <= 1'b0;
    end else begin
      valid[0] <= input_valid;
      for (int s = 1; s < STAGES; s++)
        valid[s] <= valid[s - 1];
    end
  end

  // pre-rotation
  assign input_x = 21'(signed'(input_i));
  assign input_y = 21'(signed'(input_q));

  srs_clock_gate u_gate_0 (
    .clk         (clk),
    .enable      (input_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clock[0])
  );

  always_ff @(posedge stage_clock[0]) begin
    if (input_i[17]) begin
      first_x <= -input_x;
      first_y <= -input_y;
      first_z <= 16'h8000;
    end else begin
      first_x <= input_x;
      first_y <= input_y;
      first_z <= 16'h0000;
    end
    first_zero <= input_i == 18'd0 && input_q == 18'd0;
  end

  assign x[0] = first_x;
  assign y[0] = first_y;
  assign z[0] = first_z;
  assign zero[0] = first_zero;

  // one iteration a stage
  for (genvar s = 1; s < STAGES; s++) begin : gen_stage
    localparam int STEP = s - 1;

    logic signed [20:0] next_x;
    logic signed [20:0] next_y;
    logic        [15:0] next_z;
    logic signed [20:0] stage_x;
    logic signed [20:0] stage_y;
    logic        [15:0] stage_z;
    logic               stage_zero;

    always_comb begin
      if (!y[s - 1][20]) begin
        next_x = x[s - 1] + (y[s - 1] >>> STEP);
        next_y = y[s - 1] - (x[s - 1] >>> STEP);
        next_z = z[s - 1] + ATAN[STEP];
      end else begin
        next_x = x[s - 1] - (y[s - 1] >>> STEP);
        next_y = y[s - 1] + (x[s - 1] >>> STEP);
        next_z = z[s - 1] - ATAN[STEP];
      end
    end

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[s - 1] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (stage_clock[s])
    );

    always_ff @(posedge stage_clock[s]) begin
      stage_x <= next_x;
      stage_y <= next_y;
      stage_z <= next_z;
      stage_zero <= zero[s - 1];
    end

    assign x[s] = stage_x;
    assign y[s] = stage_y;
    assign z[s] = stage_z;
    assign zero[s] = stage_zero;
  end

  assign output_valid = valid[STAGES - 1];
  assign output_angle = zero[STAGES - 1] ? 16'h0000 : z[STAGES - 1];

endmodule
