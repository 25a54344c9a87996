// Slot sequencer: runs each antenna-comb pass through ingest, the two transforms and the window
// phase, and starts the estimator after the last pass of each comb. It also owns the slot
// boundary, where a pending commit is carried out once the estimator is idle and before the
// first element of the next slot is accepted. An order error from the ingest abandons the slot.
module srs_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic        enable,
  input  logic [10:0] seq_length,
  input  logic        commit_pending,
  output logic        commit,
  output logic        slot_in_progress,
  output logic        slot_done,
  input  logic        ue_clear_busy,

  // ingest
  output logic        stream_enable,
  output logic        commit_hold,
  output logic        next_pass,
  output logic        return_to_boundary,
  output logic [1:0]  pass_comb,
  output logic        pass_pair,
  output logic [2:0]  pass_antenna,
  output logic [9:0]  last_index,
  input  logic        slot_start,
  input  logic        pass_written,
  input  logic        order_error,
  input  logic [1:0]  first_shift_a,
  input  logic [1:0]  first_shift_b,
  input  logic        stream_quiet,

  // engine
  output logic        engine_start,
  output logic        engine_half,
  output logic [1:0]  engine_first_shift,
  input  logic        engine_busy,
  input  logic        engine_done,
  input  logic [4:0]  engine_exponent,

  // window unit
  output logic        window_start,
  output logic [1:0]  window_comb,
  output logic        window_first_pass,
  output logic [4:0]  window_exponent_a,
  output logic [4:0]  window_exponent_b,
  input  logic        window_done,

  // estimator
  output logic        estimator_start,
  output logic [1:0]  estimator_comb,
  input  logic        estimator_busy
);

  typedef enum logic [3:0] {
    BOUNDARY     = 4'd0,
    INGEST       = 4'd1,
    START_A      = 4'd2,
    TRANSFORM_A  = 4'd3,
    START_B      = 4'd4,
    TRANSFORM_B  = 4'd5,
    START_WINDOW = 4'd6,
    WINDOW       = 4'd7,
    ESTIMATE     = 4'd8
  } state_t;

  state_t state;
  logic   slot_running;
  logic   commit_blank;
  logic   estimator_recent;

  logic   comb_last_pass;
  logic   slot_last_pass;

  assign comb_last_pass = pass_pair & (pass_antenna == 3'd7);
  assign slot_last_pass = comb_last_pass & (pass_comb == 2'd3);

  // The request still reads high in the cycle of the commit pulse and may in the one after it
  assign commit_hold = commit_pending & !commit & !commit_blank;

  // A commit needs the ingest idle at the boundary, with no first element in flight, and an
  // estimator that has had time to raise busy after its last start.
  logic commit_ready;

  assign commit_ready = (state == BOUNDARY) & commit_hold & stream_quiet & !slot_start
                      & !estimator_busy & !estimator_start & !estimator_recent;

  // High from the cycle after the first element is checked, two cycles after it is accepted
  assign slot_in_progress = slot_running | slot_start;

  always_ff @(posedge clk)
    if (!rst_n) begin
      state <= BOUNDARY;
      slot_running <= 1'b0;
      commit <= 1'b0;
      commit_blank <= 1'b0;
      slot_done <= 1'b0;
      next_pass <= 1'b0;
      return_to_boundary <= 1'b0;
      pass_comb <= '0;
      pass_pair <= 1'b0;
      pass_antenna <= '0;
      engine_start <= 1'b0;
      engine_half <= 1'b0;
      engine_first_shift <= '0;
      window_start <= 1'b0;
      window_comb <= '0;
      window_first_pass <= 1'b0;
      window_exponent_a <= '0;
      window_exponent_b <= '0;
      estimator_start <= 1'b0;
      estimator_comb <= '0;
      estimator_recent <= 1'b0;
    end else begin
      commit <= 1'b0;
      commit_blank <= commit;
      slot_done <= 1'b0;
      next_pass <= 1'b0;
      return_to_boundary <= 1'b0;
      engine_start <= 1'b0;
      window_start <= 1'b0;
      estimator_start <= 1'b0;
      estimator_recent <= estimator_start;

      case (state)
        BOUNDARY:
          if (slot_start) begin
            state <= INGEST;
            slot_running <= 1'b1;
          end else if (commit_ready) begin
            commit <= 1'b1;
          end

        INGEST:
          if (order_error) begin
            state <= BOUNDARY;
            slot_running <= 1'b0;
            pass_comb <= '0;
            pass_pair <= 1'b0;
            pass_antenna <= '0;
          end else if (pass_written) begin
            if (slot_last_pass)
              slot_running <= 1'b0;
            engine_half <= 1'b0;
            engine_first_shift <= first_shift_a;
            if (engine_busy) begin
              state <= START_A;
            end else begin
              state <= TRANSFORM_A;
              engine_start <= 1'b1;
            end
          end

        START_A:
          if (!engine_busy) begin
            state <= TRANSFORM_A;
            engine_start <= 1'b1;
          end

        TRANSFORM_A:
          if (engine_done) begin
            window_exponent_a <= engine_exponent;
            engine_half <= 1'b1;
            engine_first_shift <= first_shift_b;
            if (engine_busy) begin
              state <= START_B;
            end else begin
              state <= TRANSFORM_B;
              engine_start <= 1'b1;
            end
          end

        START_B:
          if (!engine_busy) begin
            state <= TRANSFORM_B;
            engine_start <= 1'b1;
          end

        TRANSFORM_B:
          if (engine_done) begin
            window_exponent_b <= engine_exponent;
            window_comb <= pass_comb;
            window_first_pass <= !pass_pair & (pass_antenna == 3'd0);
            if (engine_busy) begin
              state <= START_WINDOW;
            end else begin
              state <= WINDOW;
              window_start <= 1'b1;
            end
          end

        START_WINDOW:
          if (!engine_busy) begin
            state <= WINDOW;
            window_start <= 1'b1;
          end

        WINDOW:
          if (window_done) begin
            slot_done <= slot_last_pass;
            if (comb_last_pass) begin
              state <= ESTIMATE;
            end else begin
              state <= INGEST;
              next_pass <= 1'b1;
              {pass_comb, pass_pair, pass_antenna} <= {pass_comb, pass_pair, pass_antenna} + 6'd1;
            end
          end

        ESTIMATE:
          if (!estimator_busy) begin
            estimator_start <= 1'b1;
            estimator_comb <= pass_comb;
            {pass_comb, pass_pair, pass_antenna} <= {pass_comb, pass_pair, pass_antenna} + 6'd1;
            if (pass_comb == 2'd3) begin
              state <= BOUNDARY;
              return_to_boundary <= 1'b1;
            end else begin
              state <= INGEST;
              next_pass <= 1'b1;
            end
          end

        default:
          state <= BOUNDARY;
      endcase
    end

  // Stream gating and the last element index
  always_ff @(posedge clk)
    if (!rst_n) begin
      stream_enable <= 1'b0;
      last_index <= '0;
    end else begin
      stream_enable <= enable & !ue_clear_busy;
      last_index <= 10'(seq_length - 11'd1);
    end

endmodule
