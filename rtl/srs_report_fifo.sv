// Report FIFO, eight entries. Entries move toward entry 0 on every transfer, so entry 0 drives
// the report stream straight from its flops and the capacity includes it.
module srs_report_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        full,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data
);

  localparam int DEPTH = 8;

  logic [63:0] entry [DEPTH];
  logic        occupied [DEPTH];
  logic        entry_clock [DEPTH];
  logic        pop;

  assign pop = occupied[0] && rpt_ready;

  // occupancy, filled from entry 0 upward
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++)
        occupied[k] <= 1'b0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (pop) begin
          if (k == DEPTH - 1)
            occupied[k] <= push && occupied[k];
          else
            occupied[k] <= occupied[k + 1] || (push && occupied[k]);
        end else begin
          occupied[k] <= occupied[k] || (push && (k == 0 || occupied[k - 1]));
        end
      end
    end
  end

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic        load_push;
    logic        load_shift;
    logic [63:0] value;

    // the slot that the push lands in, after the shift of this cycle
    if (k == DEPTH - 1) begin : gen_last
      assign load_push = push && (pop ? occupied[k] : occupied[k - 1] && !occupied[k]);
      assign load_shift = 1'b0;
    end else if (k == 0) begin : gen_first
      assign load_push = push && (pop ? occupied[k] && !occupied[k + 1] : !occupied[k]);
      assign load_shift = pop && occupied[k + 1];
    end else begin : gen_middle
      assign load_push = push && (pop ? occupied[k] && !occupied[k + 1] : occupied[k - 1] && !occupied[k]);
      assign load_shift = pop && occupied[k + 1];
    end

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_push || load_shift || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[k])
    );

    if (k == DEPTH - 1) begin : gen_last_data
      always_ff @(posedge entry_clock[k])
        value <= push_data;
    end else begin : gen_data
      always_ff @(posedge entry_clock[k])
        value <= load_shift ? entry[k + 1] : push_data;
    end

    assign entry[k] = value;
  end

  assign full = occupied[DEPTH - 1];
  assign rpt_valid = occupied[0];
  assign rpt_data = entry[0];

endmodule
