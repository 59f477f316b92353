// ============================================================================
// cne_tap_pipe.sv : west-edge and partition-side tap registers
// ============================================================================

module cne_tap_pipe (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              west_reset_n,
  input  logic [7:0]        part_reset_n,

  // west edge
  input  logic [1023:0]     tap_data,
  input  logic [7:0]        tap_valid,
  output logic [7:0]        tap_ready,

  // partition pins
  output logic [7:0][127:0] part_tap_data,
  output logic [7:0]        part_tap_valid,
  input  logic [7:0]        part_tap_ready
);

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane

    logic         west_take;
    logic         west_clock;
    logic [127:0] west_data;
    logic         west_valid;
    logic         west_ready;
    logic [6:0]   west_beat;
    logic         part_clock;
    logic [127:0] part_data;
    logic         part_valid;
    logic         part_ready;

    // west edge stage
    // A burst in motion keeps ready high until its beat 95 has moved, so that
    // a fall that the partition decides before it sees the burst never stalls
    // it. Bursts are counted from the first beat after a cycle without one.
    assign west_take = tap_valid[lane] && west_ready;

    cne_clock_gate u_gate_west (
      .clk     (clk),
      .enable  (west_take),
      .scan_en (scan_en),
      .gclk    (west_clock)
    );

    always_ff @(posedge west_clock) begin
      west_data <= tap_data[128*lane +: 128];
    end

    always_ff @(posedge clk) begin
      if (!west_reset_n) begin
        west_valid <= 1'b0;
        west_ready <= 1'b0;
        west_beat  <= '0;
      end else begin
        west_valid <= west_take;
        west_ready <= part_ready || (west_take && (west_beat != 7'(cne_pkg::TAP_BEATS - 1)));
        if (!west_take || (west_beat == 7'(cne_pkg::TAP_BEATS - 1))) begin
          west_beat <= '0;
        end else begin
          west_beat <= west_beat + 7'd1;
        end
      end
    end

    // partition stage
    cne_clock_gate u_gate_part (
      .clk     (clk),
      .enable  (west_valid),
      .scan_en (scan_en),
      .gclk    (part_clock)
    );

    always_ff @(posedge part_clock) begin
      part_data <= west_data;
    end

    always_ff @(posedge clk) begin
      if (!part_reset_n[lane]) begin
        part_valid <= 1'b0;
        part_ready <= 1'b0;
      end else begin
        part_valid <= west_valid;
        part_ready <= part_tap_ready[lane];
      end
    end

    assign tap_ready[lane]      = west_ready;
    assign part_tap_data[lane]  = part_data;
    assign part_tap_valid[lane] = part_valid;

  end

endmodule
