// Window unit: after both transforms of a pass it walks the committed user table and reads the
// window of taps of each enabled user of the pass's comb, one bank word a cycle, into the tap
// pipeline and its five accumulators. At the end of a user we lock the UE RAM port, read the UE
// word, normalize the accumulators, add them to the stored sums and write the word back.
module srs_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         window_start,
  input  logic [1:0]   window_comb,
  input  logic         window_first_pass,
  input  logic [4:0]   window_exponent_a,
  input  logic [4:0]   window_exponent_b,
  output logic         window_done,

  output logic [5:0]   window_user_index,
  input  logic         window_user_enable,
  input  logic [26:0]  window_user_entry,

  output logic         window_read_valid,
  output logic [9:0]   window_read_index,
  input  logic [63:0]  window_read_data,

  output logic         window_ue_request,
  input  logic         window_ue_grant,
  output logic         window_ue_enable,
  output logic         window_ue_write,
  output logic [7:0]   window_ue_address,
  output logic [127:0] window_ue_write_data,
  input  logic [127:0] ue_read_data
);

  localparam logic [5:0] LAST_USER = 6'd47;
  localparam int         FINISH_STAGES = 5;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    TAPS,
    DRAIN,
    NORMALIZE,
    WRITE,
    FINISH
  } state_t;

  // control
  state_t      state;
  logic [1:0]  comb;
  logic        first_pass;
  logic [4:0]  exponent;
  logic [5:0]  scan_index;
  logic        entry_enable;
  logic [26:0] entry;
  logic [5:0]  entry_index;
  logic        entry_live;
  logic        entry_match;
  logic [7:0]  user;
  logic [7:0]  phasor_base;
  logic [6:0]  taps_left;
  logic [9:0]  read_position;
  logic        read_first;
  logic        read_issued;
  logic [1:0]  read_delay;
  logic        word_ready;
  logic [2:0]  finish_count;
  logic        write_landing;
  logic        pipeline_busy;

  // accumulators of the tap pipeline
  logic signed [47:0] sum [5];

  // end of user
  logic [127:0]       word;
  logic               word_clock;
  logic               finish_clock;
  logic [46:0]        magnitude;
  logic [4:0]         scale_shift;
  logic [6:0]         scale;
  logic [6:0]         stored_scale;
  logic [6:0]         common_scale;
  logic [6:0]         stored_shift;
  logic [6:0]         window_shift;
  logic signed [17:0] stored [5];
  logic signed [17:0] stored_part [5];
  logic signed [17:0] window_part [5];
  logic signed [18:0] total [5];
  logic [6:0]         total_scale;
  logic               total_wide;
  logic [95:0]        sums_out;

  // table walk, one entry a cycle, each entry registered before it is checked
  assign window_user_index = scan_index;
  assign entry_match = entry_live && entry_enable && entry[9:8] == comb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      comb <= '0;
      first_pass <= 1'b0;
      exponent <= '0;
      scan_index <= '0;
      entry_enable <= 1'b0;
      entry <= '0;
      entry_index <= '0;
      entry_live <= 1'b0;
      user <= '0;
      phasor_base <= '0;
      taps_left <= '0;
      read_position <= '0;
      read_first <= 1'b0;
      window_read_valid <= 1'b0;
      window_ue_request <= 1'b0;
      read_issued <= 1'b0;
      read_delay <= '0;
      word_ready <= 1'b0;
      finish_count <= '0;
      write_landing <= 1'b0;
      window_done <= 1'b0;
    end else begin
      window_done <= 1'b0;
      write_landing <= state == WRITE;
      read_delay <= {read_delay[0], window_ue_enable && !window_ue_write};
      if (read_delay[1])
        word_ready <= 1'b1;
      case (state)
        IDLE: begin
          if (window_start) begin
            comb <= window_comb;
            first_pass <= window_first_pass;
            exponent <= window_exponent_a > window_exponent_b ? window_exponent_a : window_exponent_b;
            scan_index <= '0;
            entry_live <= 1'b0;
            state <= SCAN;
          end
        end
        SCAN: begin
          entry_enable <= window_user_enable;
          entry <= window_user_entry;
          entry_index <= scan_index;
          entry_live <= scan_index <= LAST_USER;
          scan_index <= scan_index + 6'd1;
          if (entry_match) begin
            user <= entry[7:0];
            read_position <= entry[19:10];
            taps_left <= entry[26:20];
            phasor_base <= 8'd0 - 8'(({1'b0, entry[26:20]} + 8'd1) >> 1);
            read_first <= 1'b1;
            window_read_valid <= 1'b1;
            scan_index <= entry_index + 6'd1;
            entry_live <= 1'b0;
            state <= TAPS;
          end else if (entry_live && entry_index == LAST_USER) begin
            entry_live <= 1'b0;
            state <= FINISH;
          end
        end
        TAPS: begin
          read_first <= 1'b0;
          read_position <= read_position + 10'd1;
          taps_left <= taps_left - 7'd1;
          if (taps_left == 7'd0) begin
            window_read_valid <= 1'b0;
            window_ue_request <= 1'b1;
            read_issued <= 1'b0;
            word_ready <= 1'b0;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (window_ue_grant)
            read_issued <= 1'b1;
          if (word_ready && !pipeline_busy) begin
            finish_count <= '0;
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          finish_count <= finish_count + 3'd1;
          if (finish_count == 3'(FINISH_STAGES - 1))
            state <= WRITE;
        end
        WRITE: begin
          window_ue_request <= 1'b0;
          state <= SCAN;
          if (scan_index > LAST_USER)
            state <= FINISH;
        end
        FINISH: begin
          if (!write_landing) begin
            window_done <= 1'b1;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // tap read address
  for (genvar k = 0; k < 10; k++) begin : gen_bitrev
    assign window_read_index[k] = read_position[9 - k];
  end

  // UE accesses
  assign window_ue_enable = (state == DRAIN && window_ue_grant && !read_issued) || state == WRITE;
  assign window_ue_write = state == WRITE;
  assign window_ue_address = user;
  assign window_ue_write_data = {word[127:96], sums_out};

  // tap pipeline
  srs_window_taps u_taps (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .settings_load (state == IDLE && window_start),
    .exponent_a    (window_exponent_a),
    .exponent_b    (window_exponent_b),
    .read_valid    (window_read_valid),
    .read_first    (read_first),
    .phasor_base   (phasor_base),
    .read_data     (window_read_data),
    .busy          (pipeline_busy),
    .power_sum     (sum[0]),
    .slope_sum_i   (sum[1]),
    .slope_sum_q   (sum[2]),
    .offset_sum_i  (sum[3]),
    .offset_sum_q  (sum[4])
  );

  // UE word, captured two cycles after the read
  srs_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_delay[1] || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock)
    word <= ue_read_data;

  // The end-of-user stages run freely while the gate is open. Accumulators and word stay put
  // from DRAIN to WRITE, so each stage settles one cycle after the one before.
  srs_clock_gate u_finish_gate (
    .clk         (clk),
    .enable      (state == NORMALIZE || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (finish_clock)
  );

  // stored sums, zero on the comb's first pass of the slot
  for (genvar k = 0; k < 5; k++) begin : gen_stored
    assign stored[k] = first_pass ? '0 : word[18 * k +: 18];
  end
  assign stored_scale = first_pass ? '0 : {1'b0, word[95:90]};

  // finish 1: leading bit over all five accumulators
  always_ff @(posedge finish_clock) begin
    magnitude <= (sum[0][46:0] ^ {47{sum[0][47]}})
               | (sum[1][46:0] ^ {47{sum[1][47]}})
               | (sum[2][46:0] ^ {47{sum[2][47]}})
               | (sum[3][46:0] ^ {47{sum[3][47]}})
               | (sum[4][46:0] ^ {47{sum[4][47]}});
  end

  // finish 2: scale of the window, 2e + r
  always_comb begin
    scale_shift = '0;
    for (int k = 17; k < 47; k++)
      if (magnitude[k])
        scale_shift = 5'(k - 16);
  end

  always_ff @(posedge finish_clock)
    scale <= {1'b0, exponent, 1'b0} + 7'(scale_shift);

  // finish 3: common scale and the two shifts
  always_ff @(posedge finish_clock) begin
    if (stored_scale > scale) begin
      common_scale <= stored_scale;
      stored_shift <= '0;
      window_shift <= stored_scale - {1'b0, exponent, 1'b0};
    end else begin
      common_scale <= scale;
      stored_shift <= scale - stored_scale;
      window_shift <= scale - {1'b0, exponent, 1'b0};
    end
  end

  // finish 4: both sides at the common scale, using A >>> (r + Y - x) = (A >>> r) >>> (Y - x)
  for (genvar k = 0; k < 5; k++) begin : gen_part
    logic signed [47:0] shifted;

    assign shifted = sum[k] >>> window_shift;

    always_ff @(posedge finish_clock) begin
      stored_part[k] <= stored[k] >>> stored_shift;
      window_part[k] <= shifted[17:0];
    end
  end

  always_ff @(posedge finish_clock)
    total_scale <= common_scale;

  // finish 5: add, and shift once more if any sum left 18 bits
  always_comb begin
    total_wide = 1'b0;
    for (int k = 0; k < 5; k++) begin
      total[k] = 19'(stored_part[k]) + 19'(window_part[k]);
      if (total[k][18] != total[k][17])
        total_wide = 1'b1;
    end
  end

  always_ff @(posedge finish_clock) begin
    for (int k = 0; k < 5; k++)
      sums_out[18 * k +: 18] <= total_wide ? total[k][18:1] : total[k][17:0];
    sums_out[95:90] <= 6'(total_scale + 7'(total_wide));
  end

endmodule
