// Register ring node, the only logic on ring_clk. Every burst of ring_in_valid is stored (seven
// bytes at most) and checked against its header when it ends. Responses and requests for other
// nodes are forwarded, and a request with hop count 0 is answered here: address 0xFFFF from the
// node's own drop counter, anything else through a four-phase handshake with the core.
module srs_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // handshake with the core
  output logic        request,
  output logic [15:0] address,
  output logic [31:0] write_data,
  output logic        write,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_nack,
  input  logic        core_resetting,
  output logic        resetting_echo
);

  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_ACK = 2'd2;
  localparam logic [1:0] COMMAND_NACK = 2'd3;

  logic            in_valid;
  logic [7:0]      in_data;
  logic            acknowledge_sync;
  logic            resetting_sync;
  logic            core_busy;
  logic            armed;
  logic            storing;
  logic            discarding;
  logic            overflow;
  logic [2:0]      byte_count;
  logic [6:0][7:0] buffer;
  logic            pending;
  logic            sending;
  logic [2:0]      send_index;
  logic [2:0]      send_last;
  logic [15:0]     drop_count;

  logic            burst_first;
  logic            burst_end;
  logic            node_busy;
  logic [1:0]      command;
  logic [5:0]      hop_count;
  logic            length_ok;
  logic            local_address;
  logic            forward;
  logic            consume;
  logic            answer_local;
  logic            answer_busy;
  logic            start_access;
  logic            access_done;
  logic            access_abort;
  logic            respond;
  logic            start_send;
  logic [7:0]      start_header;
  logic [2:0]      start_last;
  logic            load_read_data;
  logic [31:0]     read_data;
  logic            drop;

  // input registers
  always_ff @(posedge clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // core signals
  srs_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  srs_sync u_resetting_sync (
    .clk      (clk),
    .data_in  (core_resetting),
    .data_out (resetting_sync)
  );

  assign resetting_echo = resetting_sync;
  assign core_busy = resetting_sync || !core_rst_n;

  // burst framing
  assign node_busy = sending || ring_out_valid || pending;
  assign burst_first = armed && in_valid && !storing && !discarding;
  assign burst_end = storing && !in_valid;

  // In reset we keep sampling the input, so a packet that starts after the release is taken
  // whole and a burst already running at the release is skipped to its end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= !in_valid;
      storing <= 1'b0;
      discarding <= 1'b0;
    end else begin
      if (!in_valid)
        armed <= 1'b1;
      if (burst_first) begin
        storing <= !node_busy;
        discarding <= node_busy;
      end else if (!in_valid) begin
        storing <= 1'b0;
        discarding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_first) begin
      byte_count <= 3'd1;
      overflow <= 1'b0;
    end else if (storing && in_valid) begin
      if (byte_count == 3'd7)
        overflow <= 1'b1;
      else
        byte_count <= byte_count + 3'd1;
    end
  end

  // packet decode at the end of a burst
  assign command = buffer[0][7:6];
  assign hop_count = buffer[0][5:0];
  assign local_address = {buffer[1], buffer[2]} == 16'hFFFF;

  always_comb begin
    if (command == COMMAND_READ)
      length_ok = !overflow && byte_count == 3'd3;
    else
      length_ok = !overflow && byte_count == 3'd7;
  end

  assign forward = burst_end && length_ok && (command[1] || hop_count != 6'd0);
  assign consume = burst_end && length_ok && !command[1] && hop_count == 6'd0;
  assign answer_local = consume && local_address;
  assign answer_busy = consume && !local_address && core_busy;
  assign start_access = consume && !local_address && !core_busy;

  // handshake
  assign access_done = request && acknowledge_sync && !core_busy;
  assign access_abort = pending && core_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (start_access)
        pending <= 1'b1;
      else if (access_done || access_abort)
        pending <= 1'b0;

      // A new request waits until the previous acknowledge has been seen low.
      if (core_busy || access_done)
        request <= 1'b0;
      else if (pending && !acknowledge_sync)
        request <= 1'b1;
    end
  end

  assign address = {buffer[1], buffer[2]};
  assign write_data = {buffer[3], buffer[4], buffer[5], buffer[6]};
  assign write = command == COMMAND_WRITE;

  // response
  assign respond = answer_local || answer_busy || access_done || access_abort;
  assign start_send = forward || respond;

  always_comb begin
    if (forward && command[1])
      start_header = buffer[0];
    else if (forward)
      start_header = {command, hop_count - 6'd1};
    else if (answer_local && command == COMMAND_READ)
      start_header = {COMMAND_ACK, 6'd0};
    else if (access_done && !response_nack)
      start_header = {COMMAND_ACK, 6'd0};
    else
      start_header = {COMMAND_NACK, 6'd0};
  end

  assign start_last = (forward && command == COMMAND_READ) ? 3'd2 : 3'd6;

  // A write is answered with the data it carried, a read with the value read.
  assign load_read_data = respond && command == COMMAND_READ;

  always_comb begin
    if (answer_local)
      read_data = {16'd0, drop_count};
    else if (access_done)
      read_data = response_data;
    else
      read_data = '0;
  end

  // packet buffer
  always_ff @(posedge clk) begin
    if (burst_first && !node_busy)
      buffer[0] <= in_data;
    else if (storing && in_valid && byte_count != 3'd7)
      buffer[byte_count] <= in_data;
    else if (load_read_data)
      buffer[6:3] <= {read_data[7:0], read_data[15:8], read_data[23:16], read_data[31:24]};
  end

  // output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      send_index <= '0;
      send_last <= '0;
    end else if (start_send) begin
      sending <= 1'b1;
      ring_out_valid <= 1'b1;
      ring_out_data <= start_header;
      send_index <= 3'd1;
      send_last <= start_last;
    end else if (sending) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= buffer[send_index];
      send_index <= send_index + 3'd1;
      if (send_index == send_last)
        sending <= 1'b0;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  // drop counter
  assign drop = (burst_end && !length_ok) || (discarding && !in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_count <= '0;
    else if (drop && drop_count != 16'hFFFF)
      drop_count <= drop_count + 16'd1;
  end

endmodule
