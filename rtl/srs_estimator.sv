// Estimator: after the last pass of a comb it walks the committed user table and, for each
// enabled user of that comb, reads the UE word, turns the slope and offset sums into angles in
// the CORDIC, steps the timing and frequency loops, writes the new loop state back and pushes one
// report. We hold the UE port from the read to the write-back, and we only take it once the
// report FIFO has room, so a stalled report stream never blocks the window unit.
module srs_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         estimator_start,
  input  logic [1:0]   estimator_comb,
  output logic         estimator_busy,

  output logic [5:0]   estimator_user_index,
  input  logic         estimator_user_enable,
  input  logic [9:0]   estimator_user_entry,

  input  logic [1:0]   timing_gain,
  input  logic [1:0]   frequency_gain,

  output logic         report_pushed,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,

  output logic         estimator_ue_request,
  input  logic         estimator_ue_grant,
  output logic         estimator_ue_enable,
  output logic         estimator_ue_write,
  output logic [7:0]   estimator_ue_address,
  output logic [127:0] estimator_ue_write_data,
  input  logic [127:0] ue_read_data
);

  localparam logic [5:0] LAST_USER = 6'd47;

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    WAIT_ROOM,
    WAIT_GRANT,
    WAIT_READ,
    SLOPE,
    OFFSET,
    WAIT_ANGLES,
    LOOPS,
    UPDATE,
    WRITE,
    FINISH
  } state_t;

  state_t       state;
  logic [1:0]   comb;
  logic [5:0]   scan_index;
  logic         entry_enable;
  logic [9:0]   entry;
  logic [5:0]   entry_index;
  logic         entry_live;
  logic         entry_match;
  logic [7:0]   user;
  logic [1:0]   read_delay;
  logic         write_landing;

  logic [127:0] word;
  logic         word_load;
  logic         word_clock;

  logic         cordic_valid;
  logic [17:0]  cordic_i;
  logic [17:0]  cordic_q;
  logic         angle_valid;
  logic [15:0]  angle;
  logic         angle_second;
  logic [15:0]  slope_angle;
  logic [15:0]  offset_angle;

  logic signed [15:0] residual;
  logic signed [15:0] filtered;
  logic signed [15:0] slope_scaled;
  logic signed [16:0] timing_sum;
  logic signed [15:0] phase_error;
  logic signed [3:0]  step_floor;
  logic               step_up;
  logic signed [4:0]  step;
  logic signed [15:0] new_residual;
  logic signed [15:0] new_filtered;
  logic [5:0]         advance;
  logic [15:0]        report_filtered;
  logic [15:0]        report_residual;
  logic [5:0]         report_advance;

  logic         fifo_full;
  logic         push;

  // table walk, one entry a cycle, each entry registered before it is checked
  assign estimator_user_index = scan_index;
  assign entry_match = entry_live && entry_enable && entry[9:8] == comb;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      comb <= '0;
      scan_index <= '0;
      entry_live <= 1'b0;
      entry_index <= '0;
      entry_enable <= 1'b0;
      entry <= '0;
      user <= '0;
      read_delay <= '0;
      write_landing <= 1'b0;
      estimator_busy <= 1'b0;
      estimator_ue_request <= 1'b0;
      angle_second <= 1'b0;
    end else begin
      write_landing <= state == WRITE;
      case (state)
        IDLE: begin
          if (estimator_start) begin
            comb <= estimator_comb;
            scan_index <= '0;
            entry_live <= 1'b0;
            estimator_busy <= 1'b1;
            state <= SCAN;
          end
        end
        SCAN: begin
          entry_enable <= estimator_user_enable;
          entry <= estimator_user_entry;
          entry_index <= scan_index;
          entry_live <= scan_index <= LAST_USER;
          scan_index <= scan_index + 6'd1;
          if (entry_match) begin
            user <= entry[7:0];
            scan_index <= entry_index + 6'd1;
            entry_live <= 1'b0;
            state <= WAIT_ROOM;
          end else if (entry_live && entry_index == LAST_USER) begin
            entry_live <= 1'b0;
            state <= FINISH;
          end
        end
        WAIT_ROOM: begin
          if (!fifo_full) begin
            estimator_ue_request <= 1'b1;
            state <= WAIT_GRANT;
          end
        end
        WAIT_GRANT: begin
          if (estimator_ue_grant) begin
            read_delay <= 2'd2;
            state <= WAIT_READ;
          end
        end
        WAIT_READ: begin
          read_delay <= read_delay - 2'd1;
          if (read_delay == 2'd1)
            state <= SLOPE;
        end
        SLOPE: begin
          angle_second <= 1'b0;
          state <= OFFSET;
        end
        OFFSET: begin
          state <= WAIT_ANGLES;
        end
        WAIT_ANGLES: begin
          if (angle_valid) begin
            angle_second <= 1'b1;
            if (angle_second)
              state <= LOOPS;
          end
        end
        LOOPS: begin
          state <= UPDATE;
        end
        UPDATE: begin
          state <= WRITE;
        end
        WRITE: begin
          estimator_ue_request <= 1'b0;
          state <= SCAN;
          if (scan_index > LAST_USER)
            state <= FINISH;
        end
        FINISH: begin
          if (!write_landing) begin
            estimator_busy <= 1'b0;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // UE accesses
  assign estimator_ue_enable = (state == WAIT_GRANT && estimator_ue_grant) || state == WRITE;
  assign estimator_ue_write = state == WRITE;
  assign estimator_ue_address = user;

  // UE word
  assign word_load = state == WAIT_READ && read_delay == 2'd1;

  srs_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock)
    word <= ue_read_data;

  // angles of the slope and offset sums
  assign cordic_valid = state == SLOPE || state == OFFSET;
  assign cordic_i = state == SLOPE ? word[35:18] : word[71:54];
  assign cordic_q = state == SLOPE ? word[53:36] : word[89:72];

  srs_cordic u_cordic (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .input_valid  (cordic_valid),
    .input_i      (cordic_i),
    .input_q      (cordic_q),
    .output_valid (angle_valid),
    .output_angle (angle)
  );

  always_ff @(posedge clk) begin
    if (state == WAIT_ANGLES && angle_valid) begin
      if (angle_second)
        offset_angle <= angle;
      else
        slope_angle <= angle;
    end
  end

  // loops, first step
  assign residual = word[111:96];
  assign filtered = word[127:112];
  assign slope_scaled = signed'(slope_angle) >>> timing_gain;

  always_ff @(posedge clk) begin
    if (state == LOOPS) begin
      timing_sum <= 17'(residual) + 17'(slope_scaled);
      phase_error <= signed'(offset_angle - filtered);
    end
  end

  // loops, second step
  // The 17-bit sum keeps the step within [-8, 8], so the clamp to [-31, 32] and the saturation
  // of the new residual never act and are left out.
  assign step_floor = timing_sum[16:13];
  assign step_up = timing_sum[12] && (timing_sum[11:0] != 12'd0 || timing_sum[13]);
  assign step = 5'(step_floor) + 5'(step_up);
  assign new_residual = 16'(signed'({step_up, timing_sum[12:0]}));
  assign new_filtered = filtered + (phase_error >>> frequency_gain);
  assign advance = 6'(step) + 6'd31;

  always_ff @(posedge clk) begin
    if (state == UPDATE) begin
      report_filtered <= new_filtered;
      report_residual <= new_residual;
      report_advance <= advance;
    end
  end

  // The sums go back unchanged from the word register, which holds until the next read.
  assign estimator_ue_write_data = {report_filtered, report_residual, word[95:0]};

  // reports
  assign push = state == WRITE;
  assign report_pushed = push;

  srs_report_fifo u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (push),
    .push_data   ({word[17:8], word[95:90], slope_angle, report_filtered, report_advance, comb, user}),
    .full        (fifo_full),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data)
  );

endmodule
