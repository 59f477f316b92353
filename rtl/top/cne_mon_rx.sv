// ============================================================================
// cne_mon_rx.sv : monitor configuration port into the inbound FIFO
// ============================================================================

module cne_mon_rx (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        link_open,

  // monitor port
  input  logic [31:0] mon_cfg_data,
  input  logic        mon_cfg_valid,
  input  logic        mon_cfg_last,
  output logic        mon_cfg_ready,

  // inbound FIFO
  input  logic        fifo_room,
  output logic        fifo_valid,
  output logic [32:0] fifo_data
);

  logic word_moved;
  logic packet_open;
  logic packet_open_next;
  logic dropping;
  logic dropping_next;

  assign word_moved = mon_cfg_valid && mon_cfg_ready;

  // packet tracking at the port
  always_comb begin
    if (dropping) begin
      dropping_next    = !(word_moved && mon_cfg_last);
      packet_open_next = 1'b0;
    end else begin
      dropping_next    = 1'b0;
      packet_open_next = word_moved ? !mon_cfg_last : packet_open;
    end
  end

  // A packet cut by the link reset loses its header in the FIFO, so its
  // remaining words are taken from the monitor and discarded after reopen.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mon_cfg_ready <= 1'b0;
      fifo_valid    <= 1'b0;
      packet_open   <= 1'b0;
      dropping      <= 1'b0;
    end else begin
      mon_cfg_ready <= fifo_room;
      fifo_valid    <= link_open && word_moved && !dropping;
      if (link_open) begin
        packet_open <= packet_open_next;
        dropping    <= dropping_next;
      end else begin
        packet_open <= 1'b0;
        dropping    <= dropping_next || packet_open_next;
      end
    end
  end

  // word capture
  always_ff @(posedge clk) begin
    fifo_data <= {mon_cfg_last, mon_cfg_data};
  end

endmodule
