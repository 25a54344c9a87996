// UE RAM port: clear after reset, then a lock arbiter for the window unit, the estimator and the
// registers. A client raises request and keeps it for its whole read-modify-write, and the grant
// moves only when the owner drops request. A free port goes to the window unit first, then the
// estimator, then the registers. Every RAM pin comes straight from a register, so read data is on
// ue_read_data two cycles after the client's enable cycle.
module srs_ue_port (
  input  logic         clk,
  input  logic         rst_n,

  output logic         ue_clear_busy,

  // RAM pins
  output logic         ram_enable,
  output logic         ram_write_enable,
  output logic [7:0]   ram_address,
  output logic [127:0] ram_write_data,
  input  logic [127:0] ram_read_data,

  // window unit
  input  logic         window_ue_request,
  output logic         window_ue_grant,
  input  logic         window_ue_enable,
  input  logic         window_ue_write,
  input  logic [7:0]   window_ue_address,
  input  logic [127:0] window_ue_write_data,

  // estimator
  input  logic         estimator_ue_request,
  output logic         estimator_ue_grant,
  input  logic         estimator_ue_enable,
  input  logic         estimator_ue_write,
  input  logic [7:0]   estimator_ue_address,
  input  logic [127:0] estimator_ue_write_data,

  // registers
  input  logic         regs_ue_request,
  output logic         regs_ue_grant,
  input  logic         regs_ue_enable,
  input  logic         regs_ue_write,
  input  logic [7:0]   regs_ue_address,
  input  logic [127:0] regs_ue_write_data,

  output logic [127:0] ue_read_data
);

  logic [7:0]   clear_address;
  logic         owner_window;
  logic         owner_estimator;
  logic         owner_regs;
  logic         port_free;
  logic         select_enable;
  logic         select_write;
  logic [7:0]   select_address;
  logic [127:0] select_write_data;

  // clear sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ue_clear_busy <= 1'b1;
      clear_address <= '0;
    end else if (ue_clear_busy) begin
      clear_address <= clear_address + 8'd1;
      if (ram_enable && ram_address == 8'd255)
        ue_clear_busy <= 1'b0;
    end
  end

  // lock arbiter
  assign port_free = !(owner_window && window_ue_request)
                  && !(owner_estimator && estimator_ue_request)
                  && !(owner_regs && regs_ue_request);

  always_ff @(posedge clk) begin
    if (!rst_n || ue_clear_busy) begin
      owner_window <= 1'b0;
      owner_estimator <= 1'b0;
      owner_regs <= 1'b0;
    end else if (port_free) begin
      owner_window <= window_ue_request;
      owner_estimator <= !window_ue_request && estimator_ue_request;
      owner_regs <= !window_ue_request && !estimator_ue_request && regs_ue_request;
    end
  end

  assign window_ue_grant = owner_window;
  assign estimator_ue_grant = owner_estimator;
  assign regs_ue_grant = owner_regs;

  // access of the owner
  always_comb begin
    select_enable = 1'b0;
    select_write = 1'b0;
    select_address = regs_ue_address;
    select_write_data = '0;
    if (owner_window) begin
      select_enable = window_ue_enable;
      select_write = window_ue_write;
      select_address = window_ue_address;
      select_write_data = window_ue_write_data;
    end else if (owner_estimator) begin
      select_enable = estimator_ue_enable;
      select_write = estimator_ue_write;
      select_address = estimator_ue_address;
      select_write_data = estimator_ue_write_data;
    end else if (owner_regs) begin
      select_enable = regs_ue_enable;
      select_write = regs_ue_write;
      select_write_data = regs_ue_write_data;
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write_enable <= 1'b0;
      ram_address <= '0;
    end else if (ue_clear_busy) begin
      ram_enable <= 1'b1;
      ram_write_enable <= 1'b1;
      ram_address <= clear_address;
    end else begin
      ram_enable <= select_enable;
      ram_write_enable <= select_enable && select_write;
      ram_address <= select_address;
    end
  end

  // Write data has no reset and no enable. It is zero while no client owns the port, which
  // covers the clear.
  always_ff @(posedge clk)
    ram_write_data <= select_write_data;

  assign ue_read_data = ram_read_data;

endmodule
