// Register block on core_clk: the core end of the ring handshake, the register map, the staging
// and committed user tables, and the ring's accesses to the sequence and UE RAMs. An access is
// taken when the synchronized request is high, decoded from registered copies of the held address
// and data, and answered by raising acknowledge with the response held until request falls. After
// a core reset no access is taken until the node has echoed core_resetting high and then low.
module srs_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         test_enable,

  // ring handshake
  input  logic         request,
  input  logic [15:0]  address,
  input  logic [31:0]  write_data,
  input  logic         write,
  output logic         acknowledge,
  output logic [31:0]  response_data,
  output logic         response_nack,
  output logic         core_resetting,
  input  logic         resetting_echo,

  // configuration
  output logic         enable,
  output logic [1:0]   timing_gain,
  output logic [1:0]   frequency_gain,
  output logic [10:0]  seq_length,
  output logic         commit_pending,
  input  logic         commit,

  // status
  input  logic         slot_in_progress,
  input  logic         slot_done,
  input  logic         estimator_busy,
  input  logic         ue_clear_busy,
  input  logic         order_error,
  input  logic         report_pushed,
  input  logic [15:0]  transform_cycles,

  // committed table read ports
  input  logic [5:0]   window_user_index,
  output logic         window_user_enable,
  output logic [26:0]  window_user_entry,
  input  logic [5:0]   estimator_user_index,
  output logic         estimator_user_enable,
  output logic [9:0]   estimator_user_entry,

  // sequence RAM
  input  logic         seq_port_busy,
  input  logic         ingest_seq_read_enable,
  input  logic [7:0]   ingest_seq_read_address,
  output logic         seq_ram_enable,
  output logic         seq_ram_write_enable,
  output logic [7:0]   seq_ram_address,
  output logic [127:0] seq_ram_write_data,
  input  logic [127:0] seq_ram_read_data,

  // UE RAM client
  output logic         ue_request,
  input  logic         ue_grant,
  output logic         ue_enable,
  output logic         ue_write,
  output logic [7:0]   ue_address,
  output logic [127:0] ue_write_data,
  input  logic [127:0] ue_read_data
);

  localparam int USERS = 48;
  localparam logic [31:0] BLOCK_ID = 32'h4B535253;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    SEQ_WAIT,
    SEQ_ACCESS,
    SEQ_DATA,
    UE_WAIT,
    UE_ACCESS,
    UE_GAP,
    UE_DATA,
    RESPOND
  } access_state_t;

  logic                request_sync;
  logic                echo_sync;
  logic                announce_done;
  logic                request_seen_low;
  logic                handshake_clear;
  access_state_t       state;
  logic                capture;
  logic                capture_clock;
  logic [15:0]         address_q;
  logic [31:0]         write_data_q;
  logic                write_q;

  logic [5:0]          control;
  logic [15:0]         order_errors;
  logic [15:0]         slots;
  logic [15:0]         reports;

  logic [USERS-1:0]    staging_write;
  logic [USERS-1:0]    staging_clock;
  logic [USERS-1:0][27:0] staging;
  logic                reset_follow;
  logic                committed_clock;
  logic [USERS-1:0][27:0] committed;

  logic [2:0]          hold_write;
  logic [2:0]          hold_clock;
  logic [2:0][31:0]    hold;

  logic                own_select;
  logic                load_response;
  logic                response_clock;
  logic [31:0]         response_next;
  logic                nack_next;

  logic                decode;
  logic [1:0]          part;
  logic [5:0]          user_index;
  logic                user_in_range;
  logic                register_hit;
  logic                staging_hit;
  logic                committed_hit;
  logic                seq_hit;
  logic                ue_hit;
  logic                register_writable;
  logic                seq_length_in_range;
  logic                seq_length_write;
  logic                control_write;
  logic                commit_write;
  logic                staging_allowed;
  logic                decode_nack;
  logic                to_seq;
  logic                to_ue;
  logic                seq_start;
  logic [31:0]         register_value;
  logic [31:0]         staging_value;
  logic [31:0]         committed_value;
  logic [31:0]         decode_value;
  logic [31:0]         seq_part;
  logic [31:0]         ue_part;

  // handshake synchronizers
  srs_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  srs_sync u_echo_sync (
    .clk      (clk),
    .data_in  (resetting_echo),
    .data_out (echo_sync)
  );

  // reset announcement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_resetting <= 1'b1;
      announce_done <= 1'b0;
    end else if (core_resetting) begin
      if (echo_sync)
        core_resetting <= 1'b0;
    end else if (!echo_sync) begin
      announce_done <= 1'b1;
    end
  end

  // access sequence
  assign handshake_clear = !rst_n || !ring_rst_n;
  assign capture = state == IDLE && request_sync && request_seen_low && announce_done && ring_rst_n;

  // The node's own reset lags the core's view of the ring reset by up to two ring cycles, so
  // its old request can still be high after the core end is released. We take no request
  // until request has been seen low after a reset, to avoid serving that old access again.
  always_ff @(posedge clk) begin
    if (handshake_clear)
      request_seen_low <= 1'b0;
    else if (!request_sync)
      request_seen_low <= 1'b1;
  end
  assign decode = state == DECODE;
  assign seq_start = state == SEQ_WAIT && !seq_port_busy && !(write_q && slot_in_progress);

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (capture)
            state <= DECODE;
        DECODE:
          if (to_seq)
            state <= SEQ_WAIT;
          else if (to_ue)
            state <= UE_WAIT;
          else begin
            state <= RESPOND;
            acknowledge <= 1'b1;
          end
        SEQ_WAIT:
          if (seq_start)
            state <= SEQ_ACCESS;
          else if (!seq_port_busy) begin
            state <= RESPOND;
            acknowledge <= 1'b1;
          end
        SEQ_ACCESS:
          if (write_q) begin
            state <= RESPOND;
            acknowledge <= 1'b1;
          end else begin
            state <= SEQ_DATA;
          end
        SEQ_DATA: begin
          state <= RESPOND;
          acknowledge <= 1'b1;
        end
        UE_WAIT:
          if (ue_grant)
            state <= UE_ACCESS;
        UE_ACCESS:
          if (write_q) begin
            state <= RESPOND;
            acknowledge <= 1'b1;
          end else begin
            state <= UE_GAP;
          end
        UE_GAP:
          state <= UE_DATA;
        UE_DATA: begin
          state <= RESPOND;
          acknowledge <= 1'b1;
        end
        RESPOND:
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        default:
          state <= IDLE;
      endcase
    end
  end

  // The node holds address and data while request is high, so one copy taken two
  // synchronizer stages later is stable.
  srs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    address_q <= address;
    write_data_q <= write_data;
    write_q <= write;
  end

  // address decode
  assign part = address_q[1:0];
  assign user_index = address_q[5:0];
  assign user_in_range = address_q[7:0] < 8'(USERS);
  assign register_hit = address_q[15:4] == 12'h000 && address_q[3:0] <= 4'h8;
  assign staging_hit = address_q[15:8] == 8'h01 && user_in_range;
  assign committed_hit = address_q[15:8] == 8'h02 && user_in_range;
  assign seq_hit = address_q[15:10] == 6'b010000 && part != 2'd3;
  assign ue_hit = address_q[15:10] == 6'b100000;

  assign register_writable = address_q[3:0] == 4'h1 || address_q[3:0] == 4'h2 || address_q[3:0] == 4'h3;
  assign seq_length_in_range = write_data_q != 32'd0 && write_data_q <= 32'd1024;
  assign staging_allowed = !commit_pending;

  always_comb begin
    decode_nack = 1'b0;
    if (!(register_hit || staging_hit || committed_hit || seq_hit || ue_hit))
      decode_nack = 1'b1;
    else if (write_q) begin
      if (register_hit && !register_writable)
        decode_nack = 1'b1;
      if (register_hit && address_q[3:0] == 4'h2 && (!seq_length_in_range || slot_in_progress))
        decode_nack = 1'b1;
      if (staging_hit && !staging_allowed)
        decode_nack = 1'b1;
      if (committed_hit)
        decode_nack = 1'b1;
      if (seq_hit && slot_in_progress)
        decode_nack = 1'b1;
    end
  end

  assign to_seq = seq_hit && !decode_nack && (!write_q || part == 2'd2);
  assign to_ue = ue_hit && (!write_q || part == 2'd3);

  // write strobes
  assign control_write = decode && write_q && register_hit && address_q[3:0] == 4'h1;
  assign seq_length_write = decode && write_q && register_hit && address_q[3:0] == 4'h2 && !decode_nack;
  assign commit_write = decode && write_q && register_hit && address_q[3:0] == 4'h3;

  always_comb begin
    for (int p = 0; p < 3; p++)
      hold_write[p] = decode && write_q && part == 2'(p)
                   && ((seq_hit && p < 2 && !slot_in_progress) || ue_hit);
  end

  always_comb begin
    for (int u = 0; u < USERS; u++)
      staging_write[u] = decode && write_q && staging_hit && staging_allowed && user_index == 6'(u);
  end

  // control and configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 6'h28;
      seq_length <= 11'd816;
      commit_pending <= 1'b0;
    end else begin
      if (control_write)
        control <= write_data_q[5:0];
      if (seq_length_write)
        seq_length <= write_data_q[10:0];
      if (commit)
        commit_pending <= 1'b0;
      else if (commit_write)
        commit_pending <= 1'b1;
    end
  end

  assign enable = control[0];
  assign timing_gain = control[3:2];
  assign frequency_gain = control[5:4];

  // status counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_errors <= '0;
      slots <= '0;
      reports <= '0;
    end else begin
      if (order_error && order_errors != 16'hFFFF)
        order_errors <= order_errors + 16'd1;
      if (slot_done)
        slots <= slots + 16'd1;
      if (report_pushed)
        reports <= reports + 16'd1;
    end
  end

  // Reserved bits [30:27] of a user entry are not stored.
  for (genvar u = 0; u < USERS; u++) begin : gen_entry
    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_write[u] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (staging_clock[u])
    );

    logic [27:0] entry;

    always_ff @(posedge staging_clock[u]) begin
      if (!rst_n)
        entry <= '0;
      else
        entry <= {write_data_q[31], write_data_q[26:0]};
    end

    assign staging[u] = entry;
  end

  // Committed table, copied in one cycle. It has no reset of its own: we keep its gate open for
  // one cycle after a core reset, when it copies the staging table that the reset has cleared.
  always_ff @(posedge clk)
    reset_follow <= !rst_n;

  srs_clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit || !rst_n || reset_follow),
    .test_enable (test_enable),
    .gated_clk   (committed_clock)
  );

  always_ff @(posedge committed_clock)
    committed <= staging;

  // table read ports
  function automatic logic [31:0] entry_word(input logic [27:0] entry);
    return {entry[27], 4'd0, entry[26:0]};
  endfunction

  // Each datapath port carries only the fields that its reader uses.
  always_comb begin
    window_user_enable = 1'b0;
    window_user_entry = '0;
    estimator_user_enable = 1'b0;
    estimator_user_entry = '0;
    staging_value = '0;
    committed_value = '0;
    for (int u = 0; u < USERS; u++) begin
      if (window_user_index == 6'(u)) begin
        window_user_enable |= committed[u][27];
        window_user_entry |= committed[u][26:0];
      end
      if (estimator_user_index == 6'(u)) begin
        estimator_user_enable |= committed[u][27];
        estimator_user_entry |= committed[u][9:0];
      end
      if (user_index == 6'(u)) begin
        staging_value |= entry_word(staging[u]);
        committed_value |= entry_word(committed[u]);
      end
    end
  end

  // part holding registers
  for (genvar p = 0; p < 3; p++) begin : gen_hold
    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_write[p] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (hold_clock[p])
    );

    logic [31:0] held_part;

    always_ff @(posedge hold_clock[p]) begin
      if (!rst_n)
        held_part <= '0;
      else
        held_part <= write_data_q;
    end

    assign hold[p] = held_part;
  end

  // register read values
  always_comb begin
    case (address_q[3:0])
      4'h0: register_value = BLOCK_ID;
      4'h1: register_value = {26'd0, control};
      4'h2: register_value = {21'd0, seq_length};
      4'h4: register_value = {27'd0, estimator_busy, slot_in_progress, ue_clear_busy,
                              !slot_in_progress, commit_pending};
      4'h5: register_value = {16'd0, order_errors};
      4'h6: register_value = {16'd0, slots};
      4'h7: register_value = {16'd0, reports};
      4'h8: register_value = {16'd0, transform_cycles};
      default: register_value = '0;
    endcase
  end

  always_comb begin
    if (staging_hit)
      decode_value = staging_value;
    else if (committed_hit)
      decode_value = committed_value;
    else
      decode_value = register_value;
  end

  assign seq_part = seq_ram_read_data[32*part +: 32];
  assign ue_part = ue_read_data[32*part +: 32];

  // response
  always_comb begin
    load_response = 1'b0;
    response_next = '0;
    nack_next = 1'b0;
    case (state)
      DECODE: begin
        load_response = !to_seq && !to_ue;
        response_next = write_q ? '0 : decode_value;
        nack_next = decode_nack;
      end
      SEQ_WAIT: begin
        load_response = !seq_start && !seq_port_busy;
        nack_next = 1'b1;
      end
      SEQ_ACCESS: begin
        load_response = write_q;
      end
      SEQ_DATA: begin
        load_response = 1'b1;
        response_next = seq_part;
      end
      UE_ACCESS: begin
        load_response = write_q;
      end
      UE_DATA: begin
        load_response = 1'b1;
        response_next = ue_part;
      end
      default: ;
    endcase
  end

  // The node reads the response only while acknowledge is high, so it needs no reset.
  srs_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (load_response),
    .test_enable (test_enable),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= response_next;
    response_nack <= nack_next;
  end

  // Sequence RAM port. The own access takes the port for one cycle after a cycle in which the
  // ingest did not use it, and its write word comes straight from the holding registers.
  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      own_select <= 1'b0;
      seq_ram_write_enable <= 1'b0;
    end else begin
      own_select <= seq_start;
      seq_ram_write_enable <= seq_start && write_q;
    end
  end

  assign seq_ram_enable = own_select ? 1'b1 : ingest_seq_read_enable;
  assign seq_ram_address = own_select ? address_q[9:2] : ingest_seq_read_address;
  assign seq_ram_write_data = {32'd0, write_data_q, hold[1], hold[0]};

  // UE RAM client
  assign ue_request = state == UE_WAIT || state == UE_ACCESS;
  assign ue_enable = state == UE_ACCESS;
  assign ue_write = write_q;
  assign ue_address = address_q[9:2];
  assign ue_write_data = {write_data_q, hold[2], hold[1], hold[0]};

endmodule
