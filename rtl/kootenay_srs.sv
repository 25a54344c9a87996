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

  logic         core_reset_n;
  logic         ring_reset_n;
  logic         core_reset_ring_n;
  logic         ring_reset_core_n;
  logic         test_enable;

  // ring handshake
  logic         ring_request;
  logic [15:0]  ring_address;
  logic [31:0]  ring_write_data;
  logic         ring_write;
  logic         ring_acknowledge;
  logic [31:0]  ring_response_data;
  logic         ring_response_nack;
  logic         core_resetting;
  logic         resetting_echo;

  // configuration and status
  logic         control_enable;
  logic [1:0]   timing_gain;
  logic [1:0]   frequency_gain;
  logic [10:0]  seq_length;
  logic         commit_pending;
  logic         commit;
  logic         slot_in_progress;
  logic         slot_done;
  logic         order_error;
  logic         report_pushed;
  logic         ue_clear_busy;

  // sequence RAM
  logic         ingest_seq_read_enable;
  logic [7:0]   ingest_seq_read_address;
  logic         seq_port_busy;
  logic         seq_ram_enable;
  logic         seq_ram_write_enable;
  logic [7:0]   seq_ram_address;
  logic [127:0] seq_ram_write_data;
  logic [127:0] seq_ram_read_data;

  // sequencer and ingest
  logic         stream_enable;
  logic         commit_hold;
  logic         next_pass;
  logic         return_to_boundary;
  logic [1:0]   pass_comb;
  logic         pass_pair;
  logic [2:0]   pass_antenna;
  logic [9:0]   last_index;
  logic [10:0]  slot_seq_length;
  logic         slot_start;
  logic         pass_written;
  logic [1:0]   first_shift_a;
  logic [1:0]   first_shift_b;
  logic         stream_quiet;

  // bank ports
  logic         ingest_write_valid;
  logic [9:0]   ingest_write_index;
  logic         ingest_write_half;
  logic [31:0]  ingest_write_data;
  logic         window_read_valid;
  logic [9:0]   window_read_index;
  logic [63:0]  window_read_data;

  // engine
  logic         engine_start;
  logic         engine_half;
  logic [1:0]   engine_first_shift;
  logic         engine_busy;
  logic         engine_done;
  logic [4:0]   engine_exponent;
  logic [15:0]  transform_cycles;
  logic         bank_half;
  logic [7:0]   bank_read_enable;
  logic [7:0]   bank_read_zero;
  logic [7:0][6:0]  bank_read_address;
  logic [7:0][31:0] bank_read_data;
  logic [7:0]   bank_write_enable;
  logic [7:0][6:0]  bank_write_address;
  logic [7:0][31:0] bank_write_data;

  // window unit and estimator
  logic         window_start;
  logic [1:0]   window_comb;
  logic         window_first_pass;
  logic [4:0]   window_exponent_a;
  logic [4:0]   window_exponent_b;
  logic         window_done;
  logic [5:0]   window_user_index;
  logic         window_user_enable;
  logic [26:0]  window_user_entry;
  logic         estimator_start;
  logic [1:0]   estimator_comb;
  logic         estimator_busy;
  logic [5:0]   estimator_user_index;
  logic         estimator_user_enable;
  logic [9:0]   estimator_user_entry;

  // UE RAM port
  logic         window_ue_request;
  logic         window_ue_grant;
  logic         window_ue_enable;
  logic         window_ue_write;
  logic [7:0]   window_ue_address;
  logic [127:0] window_ue_write_data;
  logic         estimator_ue_request;
  logic         estimator_ue_grant;
  logic         estimator_ue_enable;
  logic         estimator_ue_write;
  logic [7:0]   estimator_ue_address;
  logic [127:0] estimator_ue_write_data;
  logic         regs_ue_request;
  logic         regs_ue_grant;
  logic         regs_ue_enable;
  logic         regs_ue_write;
  logic [7:0]   regs_ue_address;
  logic [127:0] regs_ue_write_data;
  logic [127:0] ue_read_data;
  logic         ue_ram_enable;
  logic         ue_ram_write_enable;
  logic [7:0]   ue_ram_address;
  logic [127:0] ue_ram_write_data;
  logic [127:0] ue_ram_read_data;

  // resets, each also synchronized into the other domain
  srs_reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .reset_sync_n (core_reset_n)
  );

  srs_reset_sync u_ring_reset_sync (
    .clk          (ring_clk),
    .reset_n      (ring_rst_n),
    .test_mode    (test_mode),
    .reset_sync_n (ring_reset_n)
  );

  srs_reset_sync u_core_reset_ring_sync (
    .clk          (ring_clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .reset_sync_n (core_reset_ring_n)
  );

  srs_reset_sync u_ring_reset_core_sync (
    .clk          (core_clk),
    .reset_n      (ring_rst_n),
    .test_mode    (test_mode),
    .reset_sync_n (ring_reset_core_n)
  );

  assign test_enable = scan_en | test_mode;

  // register ring
  srs_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .core_rst_n     (core_reset_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request        (ring_request),
    .address        (ring_address),
    .write_data     (ring_write_data),
    .write          (ring_write),
    .acknowledge    (ring_acknowledge),
    .response_data  (ring_response_data),
    .response_nack  (ring_response_nack),
    .core_resetting (core_resetting),
    .resetting_echo (resetting_echo)
  );

  srs_regs u_regs (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .ring_rst_n              (ring_reset_core_n),
    .test_enable             (test_enable),
    .request                 (ring_request),
    .address                 (ring_address),
    .write_data              (ring_write_data),
    .write                   (ring_write),
    .acknowledge             (ring_acknowledge),
    .response_data           (ring_response_data),
    .response_nack           (ring_response_nack),
    .core_resetting          (core_resetting),
    .resetting_echo          (resetting_echo),
    .enable                  (control_enable),
    .timing_gain             (timing_gain),
    .frequency_gain          (frequency_gain),
    .seq_length              (seq_length),
    .commit_pending          (commit_pending),
    .commit                  (commit),
    .slot_in_progress        (slot_in_progress),
    .slot_done               (slot_done),
    .estimator_busy          (estimator_busy),
    .ue_clear_busy           (ue_clear_busy),
    .order_error             (order_error),
    .report_pushed           (report_pushed),
    .transform_cycles        (transform_cycles),
    .window_user_index       (window_user_index),
    .window_user_enable      (window_user_enable),
    .window_user_entry       (window_user_entry),
    .estimator_user_index    (estimator_user_index),
    .estimator_user_enable   (estimator_user_enable),
    .estimator_user_entry    (estimator_user_entry),
    .seq_port_busy           (seq_port_busy),
    .ingest_seq_read_enable  (ingest_seq_read_enable),
    .ingest_seq_read_address (ingest_seq_read_address),
    .seq_ram_enable          (seq_ram_enable),
    .seq_ram_write_enable    (seq_ram_write_enable),
    .seq_ram_address         (seq_ram_address),
    .seq_ram_write_data      (seq_ram_write_data),
    .seq_ram_read_data       (seq_ram_read_data),
    .ue_request              (regs_ue_request),
    .ue_grant                (regs_ue_grant),
    .ue_enable               (regs_ue_enable),
    .ue_write                (regs_ue_write),
    .ue_address              (regs_ue_address),
    .ue_write_data           (regs_ue_write_data),
    .ue_read_data            (ue_read_data)
  );

  // element stream and slot control
  srs_ingest u_ingest (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (test_enable),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .stream_enable      (stream_enable),
    .commit_hold        (commit_hold),
    .next_pass          (next_pass),
    .return_to_boundary (return_to_boundary),
    .pass_comb          (pass_comb),
    .pass_pair          (pass_pair),
    .pass_antenna       (pass_antenna),
    .last_index         (last_index),
    .slot_seq_length    (slot_seq_length),
    .slot_start         (slot_start),
    .pass_written       (pass_written),
    .first_shift_a      (first_shift_a),
    .first_shift_b      (first_shift_b),
    .stream_quiet       (stream_quiet),
    .seq_read_enable    (ingest_seq_read_enable),
    .seq_read_address   (ingest_seq_read_address),
    .seq_port_busy      (seq_port_busy),
    .seq_read_data      (seq_ram_read_data),
    .ingest_write_valid (ingest_write_valid),
    .ingest_write_index (ingest_write_index),
    .ingest_write_half  (ingest_write_half),
    .ingest_write_data  (ingest_write_data),
    .order_error        (order_error)
  );

  srs_sequencer u_sequencer (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .enable             (control_enable),
    .seq_length         (seq_length),
    .commit_pending     (commit_pending),
    .commit             (commit),
    .slot_in_progress   (slot_in_progress),
    .slot_done          (slot_done),
    .ue_clear_busy      (ue_clear_busy),
    .stream_enable      (stream_enable),
    .commit_hold        (commit_hold),
    .next_pass          (next_pass),
    .return_to_boundary (return_to_boundary),
    .pass_comb          (pass_comb),
    .pass_pair          (pass_pair),
    .pass_antenna       (pass_antenna),
    .last_index         (last_index),
    .slot_start         (slot_start),
    .pass_written       (pass_written),
    .order_error        (order_error),
    .first_shift_a      (first_shift_a),
    .first_shift_b      (first_shift_b),
    .stream_quiet       (stream_quiet),
    .engine_start       (engine_start),
    .engine_half        (engine_half),
    .engine_first_shift (engine_first_shift),
    .engine_busy        (engine_busy),
    .engine_done        (engine_done),
    .engine_exponent    (engine_exponent),
    .window_start       (window_start),
    .window_comb        (window_comb),
    .window_first_pass  (window_first_pass),
    .window_exponent_a  (window_exponent_a),
    .window_exponent_b  (window_exponent_b),
    .window_done        (window_done),
    .estimator_start    (estimator_start),
    .estimator_comb     (estimator_comb),
    .estimator_busy     (estimator_busy)
  );

  srs_seq_ram u_seq_ram (
    .clk          (core_clk),
    .enable       (seq_ram_enable),
    .write_enable (seq_ram_write_enable),
    .address      (seq_ram_address),
    .write_data   (seq_ram_write_data),
    .read_data    (seq_ram_read_data)
  );

  // transform
  srs_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (test_enable),
    .start              (engine_start),
    .half               (engine_half),
    .seq_length         (slot_seq_length),
    .first_shift        (engine_first_shift),
    .busy               (engine_busy),
    .done               (engine_done),
    .exponent           (engine_exponent),
    .transform_cycles   (transform_cycles),
    .bank_half          (bank_half),
    .bank_read_enable   (bank_read_enable),
    .bank_read_zero     (bank_read_zero),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  srs_bank_array u_banks (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (test_enable),
    .ingest_write_valid   (ingest_write_valid),
    .ingest_write_index   (ingest_write_index),
    .ingest_write_half    (ingest_write_half),
    .ingest_write_data    (ingest_write_data),
    .window_read_valid    (window_read_valid),
    .window_read_index    (window_read_index),
    .window_read_data     (window_read_data),
    .engine_busy          (engine_busy),
    .engine_half          (bank_half),
    .engine_read_enable   (bank_read_enable),
    .engine_read_zero     (bank_read_zero),
    .engine_read_address  (bank_read_address),
    .engine_read_data     (bank_read_data),
    .engine_write_enable  (bank_write_enable),
    .engine_write_address (bank_write_address),
    .engine_write_data    (bank_write_data)
  );

  // window sums, loops and reports
  srs_window u_window (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (test_enable),
    .window_start         (window_start),
    .window_comb          (window_comb),
    .window_first_pass    (window_first_pass),
    .window_exponent_a    (window_exponent_a),
    .window_exponent_b    (window_exponent_b),
    .window_done          (window_done),
    .window_user_index    (window_user_index),
    .window_user_enable   (window_user_enable),
    .window_user_entry    (window_user_entry),
    .window_read_valid    (window_read_valid),
    .window_read_index    (window_read_index),
    .window_read_data     (window_read_data),
    .window_ue_request    (window_ue_request),
    .window_ue_grant      (window_ue_grant),
    .window_ue_enable     (window_ue_enable),
    .window_ue_write      (window_ue_write),
    .window_ue_address    (window_ue_address),
    .window_ue_write_data (window_ue_write_data),
    .ue_read_data         (ue_read_data)
  );

  srs_estimator u_estimator (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .test_enable             (test_enable),
    .estimator_start         (estimator_start),
    .estimator_comb          (estimator_comb),
    .estimator_busy          (estimator_busy),
    .estimator_user_index    (estimator_user_index),
    .estimator_user_enable   (estimator_user_enable),
    .estimator_user_entry    (estimator_user_entry),
    .timing_gain             (timing_gain),
    .frequency_gain          (frequency_gain),
    .report_pushed           (report_pushed),
    .rpt_valid               (rpt_valid),
    .rpt_ready               (rpt_ready),
    .rpt_data                (rpt_data),
    .estimator_ue_request    (estimator_ue_request),
    .estimator_ue_grant      (estimator_ue_grant),
    .estimator_ue_enable     (estimator_ue_enable),
    .estimator_ue_write      (estimator_ue_write),
    .estimator_ue_address    (estimator_ue_address),
    .estimator_ue_write_data (estimator_ue_write_data),
    .ue_read_data            (ue_read_data)
  );

  srs_ue_port u_ue_port (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .ue_clear_busy           (ue_clear_busy),
    .ram_enable              (ue_ram_enable),
    .ram_write_enable        (ue_ram_write_enable),
    .ram_address             (ue_ram_address),
    .ram_write_data          (ue_ram_write_data),
    .ram_read_data           (ue_ram_read_data),
    .window_ue_request       (window_ue_request),
    .window_ue_grant         (window_ue_grant),
    .window_ue_enable        (window_ue_enable),
    .window_ue_write         (window_ue_write),
    .window_ue_address       (window_ue_address),
    .window_ue_write_data    (window_ue_write_data),
    .estimator_ue_request    (estimator_ue_request),
    .estimator_ue_grant      (estimator_ue_grant),
    .estimator_ue_enable     (estimator_ue_enable),
    .estimator_ue_write      (estimator_ue_write),
    .estimator_ue_address    (estimator_ue_address),
    .estimator_ue_write_data (estimator_ue_write_data),
    .regs_ue_request         (regs_ue_request),
    .regs_ue_grant           (regs_ue_grant),
    .regs_ue_enable          (regs_ue_enable),
    .regs_ue_write           (regs_ue_write),
    .regs_ue_address         (regs_ue_address),
    .regs_ue_write_data      (regs_ue_write_data),
    .ue_read_data            (ue_read_data)
  );

  srs_ue_ram u_ue_ram (
    .clk          (core_clk),
    .enable       (ue_ram_enable),
    .write_enable (ue_ram_write_enable),
    .address      (ue_ram_address),
    .write_data   (ue_ram_write_data),
    .read_data    (ue_ram_read_data)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
