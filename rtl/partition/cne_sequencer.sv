// ============================================================================
// cne_sequencer.sv : block and window-end schedules, result stream
// ============================================================================

module cne_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Registers
  input  logic        run,
  input  logic [3:0]  window_req,
  output logic        window_end,
  output logic [3:0]  window_active,

  // Capture
  input  logic        burst_ready,
  input  logic        burst_half,
  input  logic        burst_stale,
  input  logic [14:0] power_ax,
  input  logic [14:0] power_ay,
  input  logic [14:0] power_bx,
  input  logic [14:0] power_by,
  output logic        burst_release,

  // Block reader
  output logic        reader_start,
  output logic        reader_half,
  output logic        reader_block,
  output logic        reader_polarization,
  input  logic        reader_done,

  // Engines
  output logic        stage_start,
  output logic [2:0]  stage_number,
  output logic        stage_parity,
  output logic        stage_inverse,
  input  logic        stage_done,
  output logic        feed_from_spectra,
  output logic        last_start,
  output logic        last_inverse,
  output logic        last_noise,
  output logic        last_parity,
  input  logic        last_done,
  output logic        result_read_error,
  output logic        result_read_decision,
  output logic [4:0]  result_address,
  output logic        result_parity,
  input  logic [55:0] result_word_error,
  input  logic [55:0] result_word_decision,

  // Spectra
  output logic        update_start,
  output logic        update_polarization,
  output logic        update_clear,
  output logic [3:0]  update_window,
  output logic        power_update,
  output logic [14:0] power_x,
  output logic [14:0] power_y,
  input  logic        spectra_busy,
  output logic        feed_start,
  output logic        feed_noise,
  input  logic [4:0]  exponent_cross_x,
  input  logic [4:0]  exponent_cross_y,
  input  logic [4:0]  exponent_noise_x,
  input  logic [4:0]  exponent_noise_y,
  input  logic [31:0] power_acc_x,
  input  logic [31:0] power_acc_y,

  // Result port
  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready
);

  // Transform kinds, in schedule order
  localparam logic [1:0] TRANSFORM_X     = 2'd0;
  localparam logic [1:0] TRANSFORM_Y     = 2'd1;
  localparam logic [1:0] TRANSFORM_CROSS = 2'd2;
  localparam logic [1:0] TRANSFORM_NOISE = 2'd3;

  // ==========================================================================
  // Shared state
  // ==========================================================================

  logic        hold_active;
  logic        hold_bank;
  logic        last_busy;
  logic        last_pending;
  logic [1:0]  pending_transform;
  logic        pending_parity;
  logic        window_closing;
  logic        window_start;

  // ==========================================================================
  // Stages 0 to 6
  // ==========================================================================

  // One transform at a time runs its stages 0 to 6 on both engines, then
  // hands the last stage over. Stage 0 of the next transform writes the
  // other bank, so it overlaps the last stage. Stage 1 writes the bank that
  // the last stage reads and waits for it.
  typedef enum logic [1:0] {
    MAIN_IDLE,
    MAIN_RUN,
    MAIN_HOLD
  } main_state_t;

  main_state_t main_state;
  logic [1:0]  transform;
  logic        forward_parity;
  logic        block_select;
  logic        block_half;
  logic        release_armed;
  logic        first_ready;
  logic        discard;
  logic        next_ready;
  logic [2:0]  next_stage;

  always_comb begin
    case (transform)
      TRANSFORM_X     : first_ready = burst_ready && !(burst_stale && run) && !window_closing;
      TRANSFORM_Y     : first_ready = 1'b1;
      TRANSFORM_CROSS : first_ready = 1'b1;
      default         : first_ready = !last_busy && !last_pending;
    endcase
    if (transform == TRANSFORM_NOISE) begin
      first_ready = first_ready && !(hold_active && (hold_bank == stage_parity));
    end else begin
      first_ready = first_ready && !(hold_active && (hold_bank == forward_parity));
    end
  end

  // Once run is set again, a stale burst is released unprocessed, as soon as
  // a release from an earlier cycle has landed. While run is low, stale
  // bursts are still processed.
  assign discard = (main_state == MAIN_IDLE) && (transform == TRANSFORM_X) && burst_ready && burst_stale && run
                   && !burst_release;

  assign next_stage = stage_number + 3'd1;
  assign next_ready = !(hold_active && (hold_bank == (stage_parity ^ next_stage[0])))
                      && ((next_stage != 3'd1) || (!last_busy && !last_pending));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_state     <= MAIN_IDLE;
      transform      <= TRANSFORM_X;
      forward_parity <= 1'b0;
      block_select   <= 1'b0;
      stage_start    <= 1'b0;
      reader_start   <= 1'b0;
      feed_start     <= 1'b0;
      release_armed  <= 1'b0;
      last_pending   <= 1'b0;
    end else begin
      stage_start  <= 1'b0;
      reader_start <= 1'b0;
      feed_start   <= 1'b0;

      case (main_state)
        MAIN_IDLE : begin
          if (discard) begin
            block_select <= 1'b0;
          end else if (first_ready) begin
            main_state   <= MAIN_RUN;
            stage_start  <= 1'b1;
            stage_number <= 3'd0;
            case (transform)
              TRANSFORM_X : begin
                reader_start        <= 1'b1;
                reader_half         <= burst_half;
                reader_block        <= block_select;
                reader_polarization <= 1'b0;
                block_half          <= burst_half;
                power_x             <= block_select ? power_bx : power_ax;
                power_y             <= block_select ? power_by : power_ay;
                stage_parity        <= forward_parity;
                forward_parity      <= !forward_parity;
              end
              TRANSFORM_Y : begin
                reader_start        <= 1'b1;
                reader_half         <= block_half;
                reader_block        <= block_select;
                reader_polarization <= 1'b1;
                release_armed       <= block_select;
                block_select        <= !block_select;
                stage_parity        <= forward_parity;
                forward_parity      <= !forward_parity;
              end
              TRANSFORM_CROSS : begin
                feed_start   <= 1'b1;
                feed_noise   <= 1'b0;
                stage_parity <= forward_parity;
              end
              default : begin
                feed_start <= 1'b1;
                feed_noise <= 1'b1;
              end
            endcase
          end
        end

        MAIN_RUN : begin
          if (stage_done) begin
            if (stage_number == 3'd6) begin
              main_state        <= MAIN_IDLE;
              last_pending      <= 1'b1;
              pending_transform <= transform;
              pending_parity    <= stage_parity;
              transform         <= (transform == TRANSFORM_Y) ? TRANSFORM_X : transform + 2'd1;
            end else if (next_ready) begin
              stage_start  <= 1'b1;
              stage_number <= next_stage;
            end else begin
              main_state <= MAIN_HOLD;
            end
          end
        end

        default : begin
          if (next_ready) begin
            main_state   <= MAIN_RUN;
            stage_start  <= 1'b1;
            stage_number <= next_stage;
          end
        end
      endcase

      if (last_start) begin
        last_pending <= 1'b0;
      end

      if (window_start) begin
        transform <= TRANSFORM_CROSS;
      end
    end
  end

  assign stage_inverse     = transform[1];
  assign feed_from_spectra = transform[1];

  // Half is released once the second block's last reads are taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_release <= 1'b0;
    end else begin
      burst_release <= (reader_done && reader_polarization && release_armed) || discard;
    end
  end

  // ==========================================================================
  // Last stage
  // ==========================================================================

  logic [1:0] last_transform;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_busy    <= 1'b0;
      last_start   <= 1'b0;
      update_start <= 1'b0;
    end else begin
      last_start   <= 1'b0;
      update_start <= 1'b0;
      if (last_pending && !last_busy && !last_start) begin
        last_busy      <= 1'b1;
        last_start     <= 1'b1;
        last_transform <= pending_transform;
        last_inverse   <= pending_transform[1];
        last_noise     <= (pending_transform == TRANSFORM_NOISE);
        last_parity    <= pending_parity;
        if (!pending_transform[1]) begin
          update_start        <= 1'b1;
          update_polarization <= pending_transform[0];
        end
      end else if (last_done) begin
        last_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Blocks and windows
  // ==========================================================================

  // A window counts 2^w blocks from its first block, which takes the new
  // exponent. The accumulators start again from the new terms in the first
  // block after reset or a rising run, and in the first block of a window
  // whose exponent differs from the one before. A block of a stale burst is
  // not counted. Its updates still reach the banks, and the first block of
  // the new window clears them.
  logic        run_seen;
  logic        run_rise;
  logic        clear_pending;
  logic [15:0] block_count;
  logic [15:0] window_number;
  logic [15:0] header_number;
  logic        account;
  logic        first_block;
  logic [3:0]  block_window;
  logic [15:0] window_mask;
  logic        window_drain;
  logic        window_abandoned;
  logic        window_done;

  assign run_rise     = run && !run_seen;
  assign account      = last_pending && !last_busy && !last_start && (pending_transform == TRANSFORM_X)
                        && run && !burst_stale;
  assign first_block  = (block_count == 16'd0);
  assign block_window = first_block ? window_req : window_active;
  assign window_mask  = (16'd1 << block_window) - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_seen       <= 1'b0;
      clear_pending  <= 1'b1;
      block_count    <= '0;
      window_number  <= '0;
      window_active  <= cne_pkg::WINDOW_RESET[3:0];
      window_closing <= 1'b0;
      window_drain   <= 1'b0;
      window_abandoned <= 1'b0;
      window_start   <= 1'b0;
      window_end     <= 1'b0;
      power_update   <= 1'b0;
    end else begin
      run_seen     <= run;
      power_update <= account;
      window_start <= 1'b0;

      if (account) begin
        window_active <= block_window;
        update_window <= block_window;
        update_clear  <= clear_pending || (first_block && (window_req != window_active));
        clear_pending <= 1'b0;
        if (block_count == window_mask) begin
          block_count    <= '0;
          window_closing <= 1'b1;
        end else begin
          block_count <= block_count + 16'd1;
        end
      end

      // A window that run was low for at any time before its end is
      // abandoned: it is dropped when its last block ends, even if run has
      // been set again by then
      if (window_closing && !window_end && !run) begin
        window_abandoned <= 1'b1;
      end

      if (last_done && (last_transform == TRANSFORM_Y) && window_closing) begin
        window_drain <= 1'b1;
      end

      if (window_drain && !spectra_busy) begin
        window_drain     <= 1'b0;
        window_abandoned <= 1'b0;
        if (run && !window_abandoned) begin
          window_start  <= 1'b1;
          window_end    <= 1'b1;
          header_number <= window_number;
          window_number <= window_number + 16'd1;
        end else begin
          window_closing <= 1'b0;
        end
      end

      if (window_done) begin
        window_end     <= 1'b0;
        window_closing <= 1'b0;
      end

      if (run_rise) begin
        clear_pending <= 1'b1;
        block_count   <= '0;
        window_number <= '0;
      end
    end
  end

  // ==========================================================================
  // Result records
  // ==========================================================================

  // Results stay in the bank beside the one the last stage read until their
  // records have been read out, and the schedule holds any stage that would
  // write that bank.
  logic        results_ready;
  logic        record_active;
  logic [1:0]  record;
  logic [6:0]  beat;
  logic        skid_valid;
  logic        push;
  logic        word_read;
  logic [55:0] result_word;
  logic [27:0] high_hold;
  logic [31:0] beat_data;
  logic [4:0]  exponent;

  assign push        = record_active && !skid_valid;
  assign word_read   = push && ((beat == 7'd0) || (!beat[0] && (beat != 7'd64)));
  assign result_word = record[0] ? result_word_decision : result_word_error;

  always_comb begin
    case (record)
      2'd0    : exponent = exponent_cross_x;
      2'd1    : exponent = exponent_cross_y;
      2'd2    : exponent = exponent_noise_x;
      default : exponent = exponent_noise_y;
    endcase
  end

  function automatic logic [31:0] sample_beat(input logic [27:0] sample);
    sample_beat = {{2{sample[27]}}, sample[27:14], {2{sample[13]}}, sample[13:0]};
  endfunction

  always_comb begin
    if (beat == 7'd0) begin
      beat_data = {3'b000, record[1], record[0], 6'b000000, exponent, header_number};
    end else if (beat == 7'd1) begin
      beat_data = record[0] ? power_acc_y : power_acc_x;
    end else if (!beat[0]) begin
      beat_data = sample_beat(result_word[27:0]);
    end else begin
      beat_data = sample_beat(high_hold);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_ready <= 1'b0;
      record_active <= 1'b0;
      record        <= '0;
      beat          <= '0;
      hold_active   <= 1'b0;
    end else begin
      if (last_start && last_inverse) begin
        hold_active <= 1'b1;
      end
      if (last_done && last_transform[1]) begin
        results_ready <= 1'b1;
      end

      if (!record_active && results_ready) begin
        record_active <= 1'b1;
        beat          <= '0;
      end else if (push) begin
        beat <= beat + 7'd1;
        if (beat == 7'd65) begin
          record_active <= 1'b0;
          record        <= record + 2'd1;
          if (record[0]) begin
            results_ready <= 1'b0;
            hold_active   <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_start && last_inverse) begin
      hold_bank <= !last_parity;
    end
  end

  // Word i + 1 is read with the low half of word i, so it is in the engine's
  // register two cycles later, when its own low half can go out at the
  // earliest. The high half of word i waits in high_hold.
  assign result_read_error    = word_read && !record[0];
  assign result_read_decision = word_read && record[0];
  assign result_address       = beat[5:1];
  assign result_parity        = hold_bank;
  assign window_done          = push && (beat == 7'd65) && (record == 2'd3);

  // ==========================================================================
  // Result port
  // ==========================================================================

  // Output register and skid register at the boundary. The producer looks
  // only at the registered skid state. res_ready steers the two registers
  // directly, because a registered ready could not stop a second transfer
  // of the same beat.
  logic        result_clk;
  logic        out_valid;
  logic        head_free;
  logic [31:0] skid_data;
  logic        skid_last;

  assign head_free = !out_valid || res_ready;

  cne_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (record_active || skid_valid),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      res_last   <= 1'b0;
      skid_last  <= 1'b0;
    end else if (head_free) begin
      out_valid  <= skid_valid || push;
      skid_valid <= 1'b0;
      res_last   <= skid_valid ? skid_last : (push && (beat == 7'd65));
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_last  <= (beat == 7'd65);
    end
  end

  always_ff @(posedge result_clk) begin
    if (head_free) begin
      res_data <= skid_valid ? skid_data : beat_data;
    end else if (push) begin
      skid_data <= beat_data;
    end
    if (push && !beat[0] && (beat >= 7'd2)) begin
      high_hold <= result_word[55:28];
    end
  end

  assign res_valid = out_valid;

endmodule
