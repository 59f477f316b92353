// ============================================================================
// cne_gather.sv : round-robin gather of partition result records
// ============================================================================

module cne_gather (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [7:0]       part_reset_n,
  input  logic             scan_en,

  // partition pins
  input  logic [7:0][31:0] res_data,
  input  logic [7:0]       res_valid,
  input  logic [7:0]       res_last,
  output logic [7:0]       res_ready,

  // record stream
  output logic             out_valid,
  input  logic             out_ready,
  output logic [31:0]      out_data,
  output logic             out_last,
  output logic [2:0]       out_subcarrier
);

  logic [7:0]       edge_valid;
  logic [7:0][32:0] edge_beat;
  logic [7:0]       edge_record;

  logic [3:0]       pair_valid;
  logic [3:0][32:0] pair_beat;
  logic [7:0]       spine_record;
  logic [7:0]       spine_grant;
  logic             spine_space;

  logic             merged_valid;
  logic [32:0]      merged_beat;
  logic [32:0]      merged_select;
  logic [7:0]       head_record;
  logic [7:0]       grant;
  logic             busy;
  logic [2:0]       selected;
  logic [2:0]       first_choice;
  logic             choice_found;
  logic [2:0]       choice;
  logic             space;
  logic [35:0]      buffer_beat;

  // ==========================================================================
  // Partition edge
  // ==========================================================================

  // A lane's ready is high only while the lane holds the grant and the
  // buffer has space, and falls after the last beat of a record, so the
  // next record waits for its own grant.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane

    logic        lane_grant;
    logic        lane_space;
    logic        lane_ready;
    logic        lane_done;
    logic        lane_move;
    logic        lane_closing;
    logic        lane_clock;
    logic        lane_valid;
    logic [32:0] lane_beat;
    logic        lane_record;

    assign lane_move    = res_valid[lane] && lane_ready;
    assign lane_closing = lane_move && res_last[lane];

    always_ff @(posedge clk) begin
      if (!part_reset_n[lane]) begin
        lane_grant  <= 1'b0;
        lane_space  <= 1'b0;
        lane_ready  <= 1'b0;
        lane_done   <= 1'b0;
        lane_valid  <= 1'b0;
        lane_record <= 1'b0;
      end else begin
        lane_grant  <= spine_grant[lane];
        lane_space  <= spine_space;
        lane_ready  <= lane_grant && lane_space && !lane_done && !lane_closing;
        lane_done   <= lane_grant && (lane_done || lane_closing);
        lane_valid  <= lane_move;
        lane_record <= res_valid[lane];
      end
    end

    cne_clock_gate u_gate (
      .clk     (clk),
      .enable  (lane_move),
      .scan_en (scan_en),
      .gclk    (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      lane_beat <= {res_last[lane], res_data[lane]};
    end

    assign res_ready[lane]   = lane_ready;
    assign edge_valid[lane]  = lane_valid;
    assign edge_beat[lane]   = lane_beat;
    assign edge_record[lane] = lane_record;

  end

  // ==========================================================================
  // Spine
  // ==========================================================================

  // Only the granted lane captures beats, so the north and south lanes of a
  // column merge into one register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid   <= 4'd0;
      spine_record <= 8'd0;
      spine_grant  <= 8'd0;
      spine_space  <= 1'b0;
    end else begin
      pair_valid   <= edge_valid[3:0] | edge_valid[7:4];
      spine_record <= edge_record;
      spine_grant  <= grant;
      spine_space  <= space;
    end
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    always_ff @(posedge clk) begin
      if (edge_valid[column] || edge_valid[column+4]) begin
        pair_beat[column] <= edge_valid[column] ? edge_beat[column] : edge_beat[column+4];
      end
    end
  end

  always_comb begin
    merged_select = '0;
    for (int column = 0; column < 4; column++) begin
      merged_select = merged_select | (pair_beat[column] & {33{pair_valid[column]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merged_valid <= 1'b0;
      head_record  <= 8'd0;
    end else begin
      merged_valid <= |pair_valid;
      head_record  <= spine_record;
    end
  end

  always_ff @(posedge clk) begin
    if (|pair_valid) begin
      merged_beat <= merged_select;
    end
  end

  // ==========================================================================
  // Record arbitration
  // ==========================================================================

  // next subcarrier with a record, from first_choice on
  always_comb begin
    choice_found = 1'b0;
    choice       = first_choice;
    for (int step = 7; step >= 0; step--) begin
      if (head_record[first_choice + 3'(step)]) begin
        choice_found = 1'b1;
        choice       = first_choice + 3'(step);
      end
    end
  end

  // head_record trails the pins by three cycles and the beats by four, so
  // the choice after a record already sees the lane as it was after its last
  // beat moved.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy         <= 1'b0;
      grant        <= 8'd0;
      selected     <= 3'd0;
      first_choice <= 3'd0;
    end else if (!busy) begin
      if (choice_found) begin
        busy     <= 1'b1;
        grant    <= 8'd1 << choice;
        selected <= choice;
      end
    end else if (merged_valid && merged_beat[32]) begin
      busy         <= 1'b0;
      grant        <= 8'd0;
      first_choice <= selected + 3'd1;
    end
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================

  cne_res_buffer #(
    .WIDTH      (36),
    .DEPTH_LOG2 (4),
    .LOOP_BEATS (8)
  ) u_buffer (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .write_valid (merged_valid),
    .write_data  ({selected, merged_beat}),
    .space       (space),
    .read_valid  (out_valid),
    .read_ready  (out_ready),
    .read_data   (buffer_beat)
  );

  assign out_subcarrier = buffer_beat[35:33];
  assign out_last       = buffer_beat[32];
  assign out_data       = buffer_beat[31:0];

endmodule
