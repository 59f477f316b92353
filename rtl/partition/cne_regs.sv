// ============================================================================
// cne_regs.sv : configuration registers and status word
// ============================================================================

module cne_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  // Only the low four data bits are defined in any register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        run,
  output logic [3:0]  window_req,
  input  logic        framing_error,
  input  logic        window_end,
  input  logic [3:0]  window_active,
  output logic [15:0] status
);

  localparam logic [3:0] WINDOW_MIN   = 4'(cne_pkg::WINDOW_MIN);
  localparam logic [3:0] WINDOW_RESET = 4'(cne_pkg::WINDOW_RESET);

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic       write_valid;
  logic [3:0] write_addr;
  logic [3:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= cfg_addr;
    write_data <= cfg_data[3:0];
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic control_write;
  logic window_write;
  logic window_valid;
  logic clear_status;
  logic window_reject;

  assign control_write = write_valid && (write_addr == cne_pkg::REG_CONTROL);
  assign window_write  = write_valid && (write_addr == cne_pkg::REG_WINDOW);
  assign window_valid  = (write_data >= WINDOW_MIN);
  assign clear_status  = control_write && write_data[1];
  assign window_reject = window_write && !window_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (control_write) begin
      run <= write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_req <= WINDOW_RESET;
    end else if (window_write && window_valid) begin
      window_req <= write_data;
    end
  end

  // ==========================================================================
  // Status word
  // ==========================================================================

  // Sticky bits, a set in the cycle of a clear wins
  logic framing_sticky;
  logic window_sticky;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_sticky <= 1'b0;
      window_sticky  <= 1'b0;
    end else begin
      framing_sticky <= framing_error || (framing_sticky && !clear_status);
      window_sticky  <= window_reject || (window_sticky && !clear_status);
    end
  end

  logic       window_end_q;
  logic [3:0] window_active_q;

  always_ff @(posedge clk) begin
    window_end_q    <= window_end;
    window_active_q <= window_active;
  end

  // The reserved bits leave from flip-flops as well, so that every status pin
  // has a clocked arc at the top and bit 12 already has its output register.
  logic [7:0] reserved_q;

  always_ff @(posedge clk) begin
    reserved_q <= 8'd0;
  end

  assign status = {reserved_q, window_active_q, window_end_q, window_sticky, framing_sticky, run};

endmodule
