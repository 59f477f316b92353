// ============================================================================
// cne_capture.sv : tap boundary, framing and capture buffer
// ============================================================================

module cne_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] tap_data,
  input  logic         tap_valid,
  output logic         tap_ready,
  input  logic         run,
  output logic         framing_error,
  output logic         burst_ready,
  output logic         burst_half,
  output logic         burst_stale,
  output logic [14:0]  power_ax,
  output logic [14:0]  power_ay,
  output logic [14:0]  power_bx,
  output logic [14:0]  power_by,
  input  logic         burst_release,
  input  logic         rd_req,
  input  logic [7:0]   rd_addr,
  output logic         rd_ack,
  output logic [127:0] rd_data
);

  localparam int         SYMBOLS       = 4;
  localparam int         ROUND_TRIP    = cne_pkg::TAP_ROUND_TRIP;
  localparam logic [6:0] LAST_BEAT     = 7'(cne_pkg::TAP_BEATS - 1);
  localparam logic [6:0] READY_BEAT    = 7'(cne_pkg::TAP_BEATS - ROUND_TRIP);
  localparam logic [6:0] BLOCK_A_END   = 7'd64;
  localparam logic [6:0] BLOCK_B_START = 7'd32;

  // Decision level power (2c - 7)^2 as 8t + 1
  function automatic logic [2:0] level_weight(input logic [2:0] code);
    case (code)
      3'd0, 3'd7: level_weight = 3'd6;
      3'd1, 3'd6: level_weight = 3'd3;
      3'd2, 3'd5: level_weight = 3'd1;
      default:    level_weight = 3'd0;
    endcase
  endfunction

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic         beat_valid;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= tap_data;
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  // Ready round trip (R = 6)
  // tap_ready reaches the west edge two registers later, and a beat that moves
  // there reaches beat_valid three registers after that. A ready value decided
  // in cycle d is seen at the west edge in cycle d + 3, and the beats it lets
  // through arrive in beat_valid from cycle d + 6. ready_history[4] is therefore
  // the ready of the cycle whose beat is in beat_valid, as this register sent
  // it. The top keeps the west edge high through a burst in motion, so the
  // west edge may have been high where the history is low, never the reverse.

  logic [ROUND_TRIP-2:0] ready_history;
  logic                  genuine_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_history <= '0;
    end else begin
      ready_history <= {ready_history[ROUND_TRIP-3:0], tap_ready};
    end
  end

  assign genuine_idle = !beat_valid && ready_history[ROUND_TRIP-2];

  logic       framed;
  logic       after_last;
  logic       capturing;
  logic [6:0] beat_count;
  logic       beat_zero;
  logic       in_burst;
  logic       beat_taken;
  logic       framing_break;
  logic       half_free;

  assign beat_zero     = (beat_count == 7'd0);
  assign in_burst      = !beat_zero;
  assign beat_taken    = beat_valid && run && framed && !after_last;
  assign framing_break = beat_valid && run && framed && after_last;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      framed     <= 1'b0;
      after_last <= 1'b0;
      capturing  <= 1'b0;
      beat_count <= 7'd0;
    end else if (!framed) begin
      framed <= genuine_idle;
    end else if (framing_break) begin
      framed     <= 1'b0;
      after_last <= 1'b0;
    end else begin
      after_last <= 1'b0;
      if (beat_valid) begin
        if (beat_zero) begin
          capturing <= half_free;
        end
        if (beat_count == LAST_BEAT) begin
          beat_count <= 7'd0;
          after_last <= 1'b1;
        end else begin
          beat_count <= beat_count + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= framing_break;
    end
  end

  // ==========================================================================
  // Capture halves
  // ==========================================================================

  // A burst claims the write half at beat 0 if that half is free, and is
  // dropped otherwise. Halves are claimed and released in turn. A burst held
  // while run is low is stale, and once run is set again the sequencer
  // discards it unprocessed.

  logic [1:0] owned;
  logic [1:0] complete;
  logic [1:0] stale;
  logic       write_half;
  logic       read_half;
  logic       write_now;
  logic       claim;
  logic       finish;
  logic       abort;
  logic       release_now;
  logic       completion;
  logic       completion_half;

  assign half_free   = !owned[write_half];
  assign write_now   = beat_taken && (beat_zero ? half_free : capturing);
  assign claim       = write_now && beat_zero;
  assign finish      = write_now && (beat_count == LAST_BEAT);
  assign abort       = !run && capturing && in_burst;
  assign release_now = burst_release && complete[read_half];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned      <= 2'b00;
      complete   <= 2'b00;
      stale      <= 2'b00;
      write_half <= 1'b0;
      read_half  <= 1'b0;
    end else begin
      if (!run) begin
        stale <= owned;
      end
      if (claim) begin
        owned[write_half] <= 1'b1;
        stale[write_half] <= 1'b0;
      end
      if (abort) begin
        owned[write_half] <= 1'b0;
      end
      if (finish) begin
        write_half <= !write_half;
      end
      if (completion) begin
        complete[completion_half] <= 1'b1;
      end
      if (release_now) begin
        owned[read_half]    <= 1'b0;
        complete[read_half] <= 1'b0;
        read_half           <= !read_half;
      end
    end
  end

  assign burst_ready = complete[read_half];
  assign burst_half  = read_half;
  assign burst_stale = stale[read_half];

  // ==========================================================================
  // Ready
  // ==========================================================================

  // While framed and between bursts, ready follows half_available, and within
  // a burst it falls when beat 96 - R is in beat_valid. A fall decided in cycle
  // d reaches the west edge in d + 3, where the top holds ready high until a
  // burst in motion has moved its beat 95. A burst that started there after
  // the idle cycle that framing was found on, and that found no free half, is
  // therefore taken whole and dropped.

  logic next_claim_half;
  logic half_available;

  assign next_claim_half = (capturing && in_burst) ? !write_half : write_half;
  assign half_available  = !owned[next_claim_half] || release_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_ready <= 1'b0;
    end else if (!run || !(framed || genuine_idle)) begin
      tap_ready <= 1'b1;
    end else if (beat_taken && (beat_count == READY_BEAT)) begin
      tap_ready <= half_available;
    end else if (!tap_ready || beat_zero) begin
      tap_ready <= half_available;
    end
  end

  // ==========================================================================
  // Capture RAM
  // ==========================================================================

  logic         ram_ce;
  logic [7:0]   ram_addr;
  logic [127:0] ram_rdata;
  logic         read_taken;
  logic         read_clk;

  assign ram_ce   = write_now || rd_req;
  assign ram_addr = write_now ? {write_half, beat_count} : rd_addr;
  assign rd_ack   = rd_req && !write_now;

  cne_sram_256x128 u_capture_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write_now),
    .addr  (ram_addr),
    .wdata (beat_data),
    .rdata (ram_rdata)
  );

  // Read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= rd_ack;
    end
  end

  cne_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_taken),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= ram_rdata;
  end

  // ==========================================================================
  // Decision power
  // ==========================================================================

  // Every level power is 8t + 1 with t triangular, so a beat adds
  // 8 (sum of t + 1) per polarization. Sums are kept in units of eight,
  // which leaves no constant bits in the registers.

  // Symbol weights
  logic                    add_a_1;
  logic                    add_b_1;
  logic                    done_1;
  logic                    first_a_1;
  logic                    first_b_1;
  logic                    half_1;
  logic [SYMBOLS-1:0][3:0] symbol_weight_x;
  logic [SYMBOLS-1:0][3:0] symbol_weight_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_a_1 <= 1'b0;
      add_b_1 <= 1'b0;
      done_1  <= 1'b0;
    end else begin
      add_a_1 <= write_now && (beat_count < BLOCK_A_END);
      add_b_1 <= write_now && (beat_count >= BLOCK_B_START);
      done_1  <= finish;
    end
  end

  always_ff @(posedge clk) begin
    first_a_1 <= beat_zero;
    first_b_1 <= (beat_count == BLOCK_B_START);
    half_1    <= write_half;
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      symbol_weight_x[symbol] <= 4'(level_weight(beat_data[32*symbol+10 +: 3]))
                               + 4'(level_weight(beat_data[32*symbol+13 +: 3]));
      symbol_weight_y[symbol] <= 4'(level_weight(beat_data[32*symbol+26 +: 3]))
                               + 4'(level_weight(beat_data[32*symbol+29 +: 3]));
    end
  end

  // Beat powers in units of eight
  logic       add_a_2;
  logic       add_b_2;
  logic       done_2;
  logic       first_a_2;
  logic       first_b_2;
  logic       half_2;
  logic [5:0] beat_units_x;
  logic [5:0] beat_units_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_a_2 <= 1'b0;
      add_b_2 <= 1'b0;
      done_2  <= 1'b0;
    end else begin
      add_a_2 <= add_a_1;
      add_b_2 <= add_b_1;
      done_2  <= done_1;
    end
  end

  always_ff @(posedge clk) begin
    first_a_2    <= first_a_1;
    first_b_2    <= first_b_1;
    half_2       <= half_1;
    beat_units_x <= 6'(symbol_weight_x[0]) + 6'(symbol_weight_x[1])
                  + 6'(symbol_weight_x[2]) + 6'(symbol_weight_x[3]) + 6'd1;
    beat_units_y <= 6'(symbol_weight_y[0]) + 6'(symbol_weight_y[1])
                  + 6'(symbol_weight_y[2]) + 6'(symbol_weight_y[3]) + 6'd1;
  end

  // Block sums of the burst being captured
  logic [11:0] sum_ax;
  logic [11:0] sum_ay;
  logic [11:0] sum_bx;
  logic [11:0] sum_by;

  always_ff @(posedge clk) begin
    if (add_a_2) begin
      sum_ax <= (first_a_2 ? 12'd0 : sum_ax) + 12'(beat_units_x);
      sum_ay <= (first_a_2 ? 12'd0 : sum_ay) + 12'(beat_units_y);
    end
    if (add_b_2) begin
      sum_bx <= (first_b_2 ? 12'd0 : sum_bx) + 12'(beat_units_x);
      sum_by <= (first_b_2 ? 12'd0 : sum_by) + 12'(beat_units_y);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion <= 1'b0;
    end else begin
      completion <= done_2;
    end
  end

  always_ff @(posedge clk) begin
    completion_half <= half_2;
  end

  // Sums of the oldest waiting burst
  logic        take_sums;
  logic [11:0] oldest_ax;
  logic [11:0] oldest_ay;
  logic [11:0] oldest_bx;
  logic [11:0] oldest_by;

  assign take_sums = (completion && (!complete[read_half] || release_now))
                  || (release_now && complete[!read_half]);

  always_ff @(posedge clk) begin
    if (take_sums) begin
      oldest_ax <= sum_ax;
      oldest_ay <= sum_ay;
      oldest_bx <= sum_bx;
      oldest_by <= sum_by;
    end
  end

  assign power_ax = {oldest_ax, 3'b000};
  assign power_ay = {oldest_ay, 3'b000};
  assign power_bx = {oldest_bx, 3'b000};
  assign power_by = {oldest_by, 3'b000};

endmodule
