// Eight data banks with the registers beside them
//
// Each bank's ports are shared by the engine, the ingest (writes) and the window unit (reads),
// and engine_busy picks the engine. The muxes sit in front of the registers, so every macro pin
// is driven straight from a register. Engine reads are captured beside the bank with the
// symbol's half-word selected and zero fill applied, and a window read returns the whole word
// from one register three cycles after its index.
module srs_bank_array (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // ingest writes
  input  logic             ingest_write_valid,
  input  logic [9:0]       ingest_write_index,
  input  logic             ingest_write_half,
  input  logic [31:0]      ingest_write_data,

  // window reads
  input  logic             window_read_valid,
  input  logic [9:0]       window_read_index,
  output logic [63:0]      window_read_data,

  // engine
  input  logic             engine_busy,
  input  logic             engine_half,
  input  logic [7:0]       engine_read_enable,
  input  logic [7:0]       engine_read_zero,
  input  logic [7:0][6:0]  engine_read_address,
  output logic [7:0][31:0] engine_read_data,
  input  logic [7:0]       engine_write_enable,
  input  logic [7:0][6:0]  engine_write_address,
  input  logic [7:0][31:0] engine_write_data
);

  logic [2:0]       ingest_bank;
  logic [6:0]       ingest_word;
  logic [2:0]       window_bank;
  logic [6:0]       window_word;
  logic             window_pending;
  logic [2:0]       window_pending_bank;
  logic             window_ready;
  logic [2:0]       window_ready_bank;
  logic             window_enable;
  logic             window_clk;
  logic [7:0][63:0] macro_read_data;

  // Bank map
  assign ingest_bank = {^ingest_write_index[9:2], ingest_write_index[1:0]};
  assign ingest_word = ingest_write_index[9:3];
  assign window_bank = {^window_read_index[9:2], window_read_index[1:0]};
  assign window_word = window_read_index[9:3];

  // Banks
  for (genvar K = 0; K < 8; K++) begin : gen_bank
    logic        read_enable;
    logic [6:0]  read_address;
    logic        engine_read;
    logic        read_zero;
    logic        capture;
    logic        capture_zero;
    logic        capture_enable;
    logic        capture_clk;
    logic [31:0] read_data;
    logic        write_request;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [31:0] write_data;
    logic        write_mask_low;
    logic        write_mask_high;
    logic        write_group_enable;
    logic        write_clk;

    // Cycle 0: read address and enable. A zero-filled point is not read.
    always_ff @(posedge clk)
      if (!rst_n) begin
        read_enable <= 1'b0;
        engine_read <= 1'b0;
        read_zero <= 1'b0;
      end else begin
        read_enable <= engine_busy ? engine_read_enable[K] & ~engine_read_zero[K] : window_read_valid && window_bank == 3'(K);
        engine_read <= engine_busy & engine_read_enable[K];
        read_zero <= engine_busy & engine_read_zero[K];
      end

    always_ff @(posedge clk)
      read_address <= engine_busy ? engine_read_address[K] : window_word;

    // Cycle 1: half-word select and zero fill
    always_ff @(posedge clk)
      if (!rst_n) begin
        capture <= 1'b0;
        capture_zero <= 1'b0;
      end else begin
        capture <= engine_read;
        capture_zero <= read_zero;
      end

    assign capture_enable = capture | ~rst_n;

    srs_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable),
      .test_enable (test_enable),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk)
      if (capture_zero)
        read_data <= '0;
      else
        read_data <= engine_half ? macro_read_data[K][63:32] : macro_read_data[K][31:0];

    assign engine_read_data[K] = read_data;

    // Write registers, loaded in engine cycle 7 or in the cycle of an ingest write
    assign write_request = engine_busy ? engine_write_enable[K] : ingest_write_valid && ingest_bank == 3'(K);
    assign write_group_enable = write_request | ~rst_n;

    always_ff @(posedge clk)
      if (!rst_n)
        write_enable <= 1'b0;
      else
        write_enable <= write_request;

    srs_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_group_enable),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    // The mask is held in two registers, one per half-word, so that no gate sits between a
    // register and the mask pins.
    always_ff @(posedge write_clk) begin
      write_address <= engine_busy ? engine_write_address[K] : ingest_word;
      write_data <= engine_busy ? engine_write_data[K] : ingest_write_data;
      write_mask_low <= engine_busy ? ~engine_half : ~ingest_write_half;
      write_mask_high <= engine_busy ? engine_half : ingest_write_half;
    end

    srs_bank u_bank (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (macro_read_data[K]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    ({write_data, write_data}),
      .write_mask    ({{32{write_mask_high}}, {32{write_mask_low}}})
    );
  end

  // Window read: address in cycle t+1, bank output in t+2, registered for t+3
  always_ff @(posedge clk)
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_ready <= 1'b0;
    end else begin
      window_pending <= window_read_valid & ~engine_busy;
      window_ready <= window_pending;
    end

  always_ff @(posedge clk) begin
    window_pending_bank <= window_bank;
    window_ready_bank <= window_pending_bank;
  end

  assign window_enable = window_ready | ~rst_n;

  srs_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk)
    window_read_data <= macro_read_data[window_ready_bank];

endmodule
