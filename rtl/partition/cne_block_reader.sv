// ============================================================================
// cne_block_reader.sv : first-stage samples from the capture buffer
// ============================================================================

module cne_block_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Control
  input  logic         start,
  input  logic         half,
  input  logic         block,
  input  logic         polarization,
  output logic         done,

  // Capture reads
  output logic         rd_req,
  output logic [7:0]   rd_addr,
  input  logic         rd_ack,
  input  logic [127:0] rd_data,

  // First-stage samples
  output logic         feed_valid,
  output logic [27:0]  error_top,
  output logic [27:0]  error_bottom,
  output logic [27:0]  decision_top,
  output logic [27:0]  decision_bottom
);

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  // The first stage issues the pairs (n, n + 64) in turn, and butterfly n
  // takes symbols n and n + 128. A group of four words (g, g + 32, g + 16,
  // g + 48 past the block start) therefore serves eight butterflies. The
  // four words land in four hold registers, and the next group's first read
  // waits until the group in use has passed its fourth butterfly.
  logic       reading;
  logic [3:0] read_group;
  logic [1:0] read_slot;
  logic       read_half;
  logic       read_block;
  logic       read_polarization;
  logic       holds_free;
  logic       read_taken;
  logic [6:0] slot_offset;
  logic       issuing;
  logic [2:0] issue_step;

  assign rd_req     = reading && ((read_slot != 2'd0) || holds_free);
  assign read_taken = rd_req && rd_ack;

  always_comb begin
    case (read_slot)
      2'd0    : slot_offset = 7'd0;
      2'd1    : slot_offset = 7'd32;
      2'd2    : slot_offset = 7'd16;
      default : slot_offset = 7'd48;
    endcase
  end

  assign rd_addr = {read_half, {read_block, 5'b00000} + {3'b000, read_group} + slot_offset};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      holds_free <= 1'b0;
      done       <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        reading    <= 1'b1;
        holds_free <= 1'b1;
      end else begin
        if (read_taken && (read_slot == 2'd0)) begin
          holds_free <= 1'b0;
        end else if (issuing && (issue_step == 3'd3)) begin
          holds_free <= 1'b1;
        end
        if (read_taken && (read_slot == 2'd3) && (read_group == 4'd15)) begin
          reading <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_group        <= '0;
      read_slot         <= '0;
      read_half         <= half;
      read_block        <= block;
      read_polarization <= polarization;
    end else if (read_taken) begin
      read_slot <= read_slot + 2'd1;
      if (read_slot == 2'd3) begin
        read_group <= read_group + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Arrivals
  // ==========================================================================

  logic       arrival_next;
  logic       arrival;
  logic [1:0] arrival_slot_next;
  logic [1:0] arrival_slot;
  logic [3:0] arriving;
  logic [3:0] loaded;
  logic       group_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_next <= 1'b0;
      arrival      <= 1'b0;
    end else begin
      arrival_next <= read_taken;
      arrival      <= arrival_next;
    end
  end

  always_ff @(posedge clk) begin
    arrival_slot_next <= read_slot;
    arrival_slot      <= arrival_slot_next;
  end

  always_comb begin
    arriving = '0;
    arriving[arrival_slot] = arrival;
  end

  assign group_start = !issuing && loaded[0] && loaded[1] && loaded[2] && (loaded[3] || arriving[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= '0;
    end else if (group_start) begin
      loaded <= '0;
    end else begin
      loaded <= loaded | arriving;
    end
  end

  // ==========================================================================
  // Hold registers
  // ==========================================================================

  logic [63:0] fields;
  logic [63:0] hold [4];

  // Sixteen bits of the chosen polarization from each of the four symbols
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      fields[16*j +: 16] = read_polarization ? rd_data[32*j+16 +: 16] : rd_data[32*j +: 16];
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : gen_hold
    logic        hold_clk;
    logic [63:0] word;

    cne_clock_gate u_hold_gate (
      .clk     (clk),
      .enable  (arriving[slot]),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      word <= fields;
    end

    assign hold[slot] = word;
  end

  // ==========================================================================
  // Butterfly issue
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      issue_step <= '0;
    end else if (group_start) begin
      issuing    <= 1'b1;
      issue_step <= '0;
    end else if (issuing) begin
      issue_step <= issue_step + 3'd1;
      if (issue_step == 3'd7) begin
        issuing <= 1'b0;
      end
    end
  end

  // Even steps take words g and g + 32, odd steps words g + 16 and g + 48
  logic [15:0] top_symbol;
  logic [15:0] bottom_symbol;

  assign top_symbol    = issue_step[0] ? hold[2][16*issue_step[2:1] +: 16] : hold[0][16*issue_step[2:1] +: 16];
  assign bottom_symbol = issue_step[0] ? hold[3][16*issue_step[2:1] +: 16] : hold[1][16*issue_step[2:1] +: 16];

  // Error (e << 8) and decision level ((2c - 7) << 9), real in bits 13:0
  function automatic logic [27:0] error_sample(input logic [15:0] symbol);
    error_sample = {symbol[9], symbol[9:5], 8'h00, symbol[4], symbol[4:0], 8'h00};
  endfunction

  function automatic logic [27:0] decision_sample(input logic [15:0] symbol);
    decision_sample = {!symbol[15], !symbol[15], symbol[14:13], 1'b1, 9'h000,
                       !symbol[12], !symbol[12], symbol[11:10], 1'b1, 9'h000};
  endfunction

  assign feed_valid      = issuing;
  assign error_top       = error_sample(top_symbol);
  assign error_bottom    = error_sample(bottom_symbol);
  assign decision_top    = decision_sample(top_symbol);
  assign decision_bottom = decision_sample(bottom_symbol);

endmodule
