// ============================================================================
// cne_mon_tx.sv : outbound FIFO to the monitor result port
// ============================================================================

module cne_mon_tx (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        link_open,

  // outbound FIFO
  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [64:0] fifo_data,

  // monitor port
  output logic [63:0] mon_res_data,
  output logic        mon_res_valid,
  output logic        mon_res_last,
  input  logic        mon_res_ready
);

  localparam logic [63:0] ABORT_BEAT = 64'h8000_8000_8000_8000;

  logic beat_moved;
  logic load;
  logic record_open;
  logic record_open_next;
  logic abort_pending;
  logic abort_pending_next;

  // While an abort is pending the port holds the abort beat alone, so a
  // move then is the abort beat.
  assign beat_moved         = mon_res_valid && mon_res_ready;
  assign abort_pending_next = abort_pending && !beat_moved;
  assign record_open_next   = (beat_moved && !abort_pending) ? !mon_res_last : record_open;
  assign load               = link_open && (!mon_res_valid || mon_res_ready);
  assign fifo_ready         = load && !abort_pending_next;

  // A record cut by a clk_dsp reset is closed with one abort beat once the
  // link reopens, ahead of any new record.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mon_res_valid <= 1'b0;
      mon_res_last  <= 1'b0;
      record_open   <= 1'b0;
      abort_pending <= 1'b0;
    end else if (!link_open) begin
      mon_res_valid <= 1'b0;
      record_open   <= 1'b0;
      abort_pending <= abort_pending_next || record_open_next;
    end else begin
      record_open   <= record_open_next;
      abort_pending <= abort_pending_next;
      if (load) begin
        if (abort_pending_next) begin
          mon_res_valid <= 1'b1;
          mon_res_last  <= 1'b1;
        end else if (fifo_valid) begin
          mon_res_valid <= 1'b1;
          mon_res_last  <= fifo_data[64];
        end else begin
          mon_res_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      mon_res_data <= abort_pending_next ? ABORT_BEAT : fifo_data[63:0];
    end
  end

endmodule
