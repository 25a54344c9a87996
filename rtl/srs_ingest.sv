// The ingest checks every accepted element against the expected antenna, symbol, comb and
// position, one cycle after registering it at the pins. A kept element reads its base-sequence
// word, is multiplied by the conjugate value, rounded and written to its bin in half-word A or B,
// and the peak flags of each symbol are kept for the first transform pass. Ready comes from a
// register and falls in the cycle after the last element of a pass is accepted.
module srs_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // element stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [31:0]  s_axis_tdata,
  input  logic [6:0]   s_axis_tuser,
  input  logic         s_axis_tlast,

  // sequencer
  input  logic         stream_enable,
  input  logic         commit_hold,
  input  logic         next_pass,
  input  logic         return_to_boundary,
  input  logic [1:0]   pass_comb,
  input  logic         pass_pair,
  input  logic [2:0]   pass_antenna,
  input  logic [9:0]   last_index,
  output logic [10:0]  slot_seq_length,
  output logic         slot_start,
  output logic         pass_written,
  output logic [1:0]   first_shift_a,
  output logic [1:0]   first_shift_b,
  output logic         stream_quiet,

  // sequence RAM
  output logic         seq_read_enable,
  output logic [7:0]   seq_read_address,
  output logic         seq_port_busy,
  input  logic [127:0] seq_read_data,

  // bank write port
  output logic         ingest_write_valid,
  output logic [9:0]   ingest_write_index,
  output logic         ingest_write_half,
  output logic [31:0]  ingest_write_data,

  output logic         order_error
);

  typedef enum logic [1:0] {
    BOUNDARY = 2'd0,
    PHASE    = 2'd1,
    CLOSED   = 2'd2
  } mode_t;

  // Stream registers
  logic        element_valid;
  logic [31:0] element_data;
  logic [6:0]  element_user;
  logic        element_last;
  logic        accept;

  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk)
    if (!rst_n)
      element_valid <= 1'b0;
    else
      element_valid <= accept;

  // Captured every cycle so that the pins see nothing but a flop
  always_ff @(posedge clk) begin
    element_data <= s_axis_tdata;
    element_user <= s_axis_tuser;
    element_last <= s_axis_tlast;
  end

  // Order state
  mode_t      mode;
  logic       aligned;
  logic       half;
  logic [9:0] index;

  mode_t      mode_next;
  logic       half_next;
  logic [9:0] index_next;

  logic [6:0] expected_user;
  logic       at_last;
  logic       length_error;
  logic       user_match;
  logic       start_match;
  logic       candidate;
  logic       keep;
  logic       error;

  logic [9:0] slot_last_index;
  logic       single_element;
  logic [9:0] remaining;

  assign expected_user = {pass_comb, pass_pair, half, pass_antenna};
  assign at_last = remaining == 10'd0;
  assign length_error = element_last ^ at_last;
  assign user_match = element_user == expected_user;
  assign start_match = aligned & (element_user == 7'd0);

  always_comb begin
    candidate = 1'b0;
    if (element_valid) begin
      if (mode == PHASE)
        candidate = 1'b1;
      else if (mode == BOUNDARY)
        candidate = start_match;
    end
  end

  assign error = candidate & (length_error | (mode == PHASE & !user_match));
  assign keep = candidate & !error;

  always_comb begin
    mode_next = mode;
    half_next = half;
    index_next = index;
    if (error) begin
      mode_next = BOUNDARY;
      half_next = 1'b0;
      index_next = '0;
    end else if (keep) begin
      mode_next = PHASE;
      index_next = index + 10'd1;
      if (at_last) begin
        index_next = '0;
        half_next = !half;
        if (half)
          mode_next = CLOSED;
      end
    end else if (mode == CLOSED) begin
      if (next_pass)
        mode_next = PHASE;
      else if (return_to_boundary)
        mode_next = BOUNDARY;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      mode <= BOUNDARY;
      aligned <= 1'b1;
      half <= 1'b0;
      index <= '0;
    end else begin
      mode <= mode_next;
      half <= half_next;
      index <= index_next;
      if (element_valid)
        aligned <= element_last;
    end

  // Sequence length, sampled while at the slot boundary and held for the whole slot
  always_ff @(posedge clk)
    if (!rst_n) begin
      slot_last_index <= '0;
      slot_seq_length <= 11'd1;
      single_element <= 1'b1;
    end else if (mode_next == BOUNDARY) begin
      slot_last_index <= last_index;
      slot_seq_length <= {1'b0, last_index} + 11'd1;
      single_element <= last_index == 10'd0;
    end

  // Elements left in the symbol after the expected one, which keeps an incrementer out of ready
  always_ff @(posedge clk)
    if (!rst_n)
      remaining <= '0;
    else if (mode_next == BOUNDARY)
      remaining <= last_index;
    else if (keep)
      remaining <= at_last ? slot_last_index : remaining - 10'd1;

  // Ready for cycle t+1 is decided in cycle t from the order state as it will stand after the
  // element now being checked, so the element on the pins is never seen by deep logic. With a
  // commit pending, ready also drops after any TLAST, because an order error on that element
  // would make the next one a possible first element of a slot.
  logic ready_next;
  logic last_next;

  always_comb begin
    if (keep && at_last)
      last_next = half_next & single_element;
    else if (keep)
      last_next = half_next & (remaining == 10'd1);
    else
      last_next = half_next & at_last;
  end

  always_comb begin
    ready_next = 1'b0;
    if (mode_next == BOUNDARY)
      ready_next = !commit_hold;
    else if (mode_next == PHASE)
      ready_next = !(accept & last_next) & !(accept & s_axis_tlast & commit_hold);
    ready_next = ready_next & stream_enable;
  end

  logic ready;

  always_ff @(posedge clk)
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= ready_next;

  // Ready falls with the first cycle of reset, because that cycle's transfer would be lost
  assign s_axis_tready = ready & rst_n;

  assign stream_quiet = !ready & !element_valid;

  // Events to the sequencer
  always_ff @(posedge clk)
    if (!rst_n) begin
      slot_start <= 1'b0;
      order_error <= 1'b0;
    end else begin
      slot_start <= keep & (mode == BOUNDARY);
      order_error <= error;
    end

  // The port is claimed one cycle before the read that an element may carry. At the slot
  // boundary only an element that can start a slot claims it, so that a stream of discards
  // leaves the port to the register block.
  logic aligned_next;
  logic start_candidate;

  assign aligned_next = element_valid ? element_last : aligned;
  assign start_candidate = (mode_next == PHASE)
                         | ((mode_next == BOUNDARY) & aligned_next & (s_axis_tuser == 7'd0));

  always_ff @(posedge clk)
    if (!rst_n)
      seq_port_busy <= 1'b0;
    else
      seq_port_busy <= (mode == PHASE) | keep | (accept & start_candidate);

  // Sequence read, one word for every four elements
  always_ff @(posedge clk)
    if (!rst_n) begin
      seq_read_enable <= 1'b0;
      seq_read_address <= '0;
    end else begin
      seq_read_enable <= keep & (index[1:0] == 2'd0);
      if (keep)
        seq_read_address <= index[9:2];
    end

  // Read stage
  logic        read_valid;
  logic [31:0] read_element;
  logic [9:0]  read_index;
  logic        read_half;
  logic        read_pass_end;
  logic        read_clk;

  srs_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (element_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk)
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= keep;

  always_ff @(posedge read_clk) begin
    read_element <= element_data;
    read_index <= index;
    read_half <= half;
    read_pass_end <= half & at_last;
  end

  // Sequence select stage
  logic        select_valid;
  logic [31:0] select_element;
  logic [9:0]  select_index;
  logic        select_half;
  logic        select_pass_end;
  logic        select_clk;

  srs_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge clk)
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= read_valid;

  always_ff @(posedge select_clk) begin
    select_element <= read_element;
    select_index <= read_index;
    select_half <= read_half;
    select_pass_end <= read_pass_end;
  end

  // Values 1 to 3 of a word are kept for the three elements after the one that read it
  logic        word_fresh;
  logic [71:0] word_held;
  logic        held_clk;
  logic [23:0] sequence_value;

  assign word_fresh = select_index[1:0] == 2'd0;

  srs_clock_gate u_held_gate (
    .clk         (clk),
    .enable      ((select_valid & word_fresh) | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk)
    word_held <= seq_read_data[95:24];

  always_comb
    case (select_index[1:0])
      2'd0:    sequence_value = seq_read_data[23:0];
      2'd1:    sequence_value = word_held[23:0];
      2'd2:    sequence_value = word_held[47:24];
      default: sequence_value = word_held[71:48];
    endcase

  // Multiply stage
  logic        multiply_valid;
  logic [31:0] multiply_element;
  logic [23:0] multiply_sequence;
  logic [9:0]  multiply_index;
  logic        multiply_half;
  logic        multiply_pass_end;
  logic        multiply_clk;

  srs_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (select_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge clk)
    if (!rst_n)
      multiply_valid <= 1'b0;
    else
      multiply_valid <= select_valid;

  always_ff @(posedge multiply_clk) begin
    multiply_element <= select_element;
    multiply_sequence <= sequence_value;
    multiply_index <= select_index;
    multiply_half <= select_half;
    multiply_pass_end <= select_pass_end;
  end

  logic [15:0] x_i;
  logic [15:0] x_q;
  logic [11:0] r_i;
  logic [11:0] r_q;

  assign x_i = multiply_element[15:0];
  assign x_q = multiply_element[31:16];
  assign r_i = multiply_sequence[11:0];
  assign r_q = multiply_sequence[23:12];

  // Product stage
  // Both products of a component are formed as radix-4 Booth rows and reduced to a carry-save
  // pair in this cycle, so that the next one holds only the carry-propagate addition. Each row
  // keeps 17 bits with its sign bit inverted instead of a sign extension, and the last row
  // carries the constant that this costs together with the +1 of every negated row.
  function automatic logic [6:0][28:0] booth_rows(input logic [15:0] x, input logic [11:0] r,
                                                  input logic subtract);
    logic [16:0] magnitude;
    logic [16:0] field;
    logic [2:0]  digit;
    logic        negative;
    booth_rows = '0;
    booth_rows[6] = 29'h1aab0000;
    for (int j = 0; j < 6; j++) begin
      digit = {r[2*j+1], r[2*j], (j == 0) ? 1'b0 : r[2*j-1]};
      negative = digit[2] ^ subtract;
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {x[15], x};
        3'b011, 3'b100:                 magnitude = {x, 1'b0};
        default:                        magnitude = '0;
      endcase
      field = magnitude ^ {17{negative}};
      booth_rows[j] = 29'({!field[16], field[15:0]}) << (2 * j);
      booth_rows[6][2*j] = negative;
    end
  endfunction

  function automatic logic [1:0][28:0] carry_save(input logic [13:0][28:0] rows);
    logic [13:0][28:0] level;
    logic [13:0][28:0] reduced;
    int                count;
    int                groups;
    level = rows;
    count = 14;
    for (int step = 0; step < 6; step++) begin
      reduced = '0;
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        reduced[2*g] = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
        reduced[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2])
                       | (level[3*g+1] & level[3*g+2])) << 1;
      end
      for (int i = 3 * groups; i < count; i++)
        reduced[2*groups+i-3*groups] = level[i];
      count = 2 * groups + count - 3 * groups;
      level = reduced;
    end
    return level[1:0];
  endfunction

  logic [1:0][28:0] save_i;
  logic [1:0][28:0] save_q;

  assign save_i = carry_save({booth_rows(x_i, r_i, 1'b0), booth_rows(x_q, r_q, 1'b0)});
  assign save_q = carry_save({booth_rows(x_q, r_i, 1'b0), booth_rows(x_i, r_q, 1'b1)});

  logic             product_valid;
  logic [1:0][28:0] product_i;
  logic [1:0][28:0] product_q;
  logic [9:0]       product_index;
  logic             product_half;
  logic             product_pass_end;
  logic             product_clk;

  srs_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiply_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk)
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= multiply_valid;

  always_ff @(posedge product_clk) begin
    product_i <= save_i;
    product_q <= save_q;
    product_index <= multiply_index;
    product_half <= multiply_half;
    product_pass_end <= multiply_pass_end;
  end

  // Sum stage
  logic        sum_valid;
  logic [28:0] sum_i;
  logic [28:0] sum_q;
  logic [9:0]  sum_index;
  logic        sum_half;
  logic        sum_pass_end;
  logic        sum_clk;

  srs_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk)
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_valid;

  always_ff @(posedge sum_clk) begin
    sum_i <= product_i[0] + product_i[1];
    sum_q <= product_q[0] + product_q[1];
    sum_index <= product_index;
    sum_half <= product_half;
    sum_pass_end <= product_pass_end;
  end

  // Round half even and saturate
  function automatic logic [15:0] round_saturate(input logic [28:0] value);
    logic [18:0] rounded;
    logic        up;
    up = value[10] & ((value[9:0] != 10'd0) | value[11]);
    rounded = {value[28], value[28:11]} + {18'd0, up};
    if (rounded[18:15] == 4'b0000 || rounded[18:15] == 4'b1111)
      return rounded[15:0];
    else if (rounded[18])
      return 16'h8000;
    else
      return 16'h7fff;
  endfunction

  logic [15:0] result_i;
  logic [15:0] result_q;

  assign result_i = round_saturate(sum_i);
  assign result_q = round_saturate(sum_q);

  // Write port registers
  logic write_pass_end;
  logic write_clk;

  srs_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (sum_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk)
    if (!rst_n)
      ingest_write_valid <= 1'b0;
    else
      ingest_write_valid <= sum_valid;

  always_ff @(posedge write_clk)
    if (!rst_n) begin
      ingest_write_index <= '0;
      ingest_write_half <= 1'b0;
      ingest_write_data <= '0;
      write_pass_end <= 1'b0;
    end else begin
      ingest_write_index <= sum_index;
      ingest_write_half <= sum_half;
      ingest_write_data <= {result_q, result_i};
      write_pass_end <= sum_pass_end;
    end

  // Peak flags of each symbol, restarted by its bin 0
  logic [1:0] flags_a;
  logic [1:0] flags_b;
  logic [1:0] write_flags;
  logic       write_first;

  assign write_flags[0] = (ingest_write_data[15:13] != {3{ingest_write_data[15]}})
                        | (ingest_write_data[31:29] != {3{ingest_write_data[31]}});
  assign write_flags[1] = (ingest_write_data[15] != ingest_write_data[14])
                        | (ingest_write_data[31] != ingest_write_data[30]);
  assign write_first = ingest_write_index == 10'd0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      flags_a <= '0;
      flags_b <= '0;
    end else if (ingest_write_valid) begin
      if (!ingest_write_half)
        flags_a <= (write_first ? 2'b00 : flags_a) | write_flags;
      else
        flags_b <= (write_first ? 2'b00 : flags_b) | write_flags;
    end

  assign first_shift_a = flags_a[1] ? 2'd2 : {1'b0, flags_a[0]};
  assign first_shift_b = flags_b[1] ? 2'd2 : {1'b0, flags_b[0]};

  // Pass written once its last write has landed
  always_ff @(posedge clk)
    if (!rst_n)
      pass_written <= 1'b0;
    else
      pass_written <= ingest_write_valid & write_pass_end;

endmodule
