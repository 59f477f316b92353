// ============================================================================
// cne_ir_scale.sv : top record formatting and impulse-response scaling
// ============================================================================

module cne_ir_scale (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             link_open,

  // gathered partition records
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [31:0]      in_data,
  input  logic             in_last,
  input  logic [2:0]       in_subcarrier,
  input  logic [7:0][15:0] status,

  // outbound FIFO
  input  logic             fifo_room,
  output logic             fifo_valid,
  output logic [64:0]      fifo_data
);

  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_POWER,
    PHASE_RECIPROCAL,
    PHASE_SAMPLES
  } phase_t;

  // A factor of 2^15 returns every sample unchanged, so noise records use
  // the same multiplier path and latency as impulse responses.
  localparam logic [15:0] UNITY = 16'h8000;

  phase_t      phase;
  logic        impulse;
  logic [31:0] power;
  logic [15:0] factor;

  logic        take;
  logic        header_take;
  logic        power_take;
  logic        sample_take;
  logic        power_emit;
  logic        pair_emit;
  logic [63:0] header_beat;
  logic [63:0] power_beat;

  logic        reciprocal_valid;
  logic [15:0] reciprocal;
  logic [4:0]  shift;

  logic        sample_valid_a;
  logic        sample_last_a;
  logic        sample_valid_b;
  logic        sample_last_b;
  logic [31:0] scaled;
  logic        even_held;
  logic [31:0] even_sample;
  logic        pipe_empty;

  logic        room;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        advance;
  logic        push;
  logic        in_record;
  logic        in_record_next;
  logic        dropping;

  // ==========================================================================
  // Input phases
  // ==========================================================================

  assign pipe_empty = !sample_valid_a && !sample_valid_b && !even_held;

  always_comb begin
    case (phase)
      PHASE_HEADER:  in_ready = advance && pipe_empty;
      PHASE_POWER:   in_ready = 1'b1;
      PHASE_SAMPLES: in_ready = advance;
      default:       in_ready = 1'b0;
    endcase
  end

  assign take        = in_valid && in_ready;
  assign header_take = take && (phase == PHASE_HEADER);
  assign power_take  = take && (phase == PHASE_POWER);
  assign sample_take = take && (phase == PHASE_SAMPLES);
  assign power_emit  = (phase == PHASE_RECIPROCAL) && reciprocal_valid && advance;
  assign pair_emit   = advance && sample_valid_b && even_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= PHASE_HEADER;
    end else begin
      case (phase)
        PHASE_HEADER: begin
          if (header_take) begin
            phase <= PHASE_POWER;
          end
        end
        PHASE_POWER: begin
          if (power_take) begin
            phase <= PHASE_RECIPROCAL;
          end
        end
        PHASE_RECIPROCAL: begin
          if (power_emit) begin
            phase <= PHASE_SAMPLES;
          end
        end
        default: begin
          if (sample_take && in_last) begin
            phase <= PHASE_HEADER;
          end
        end
      endcase
    end
  end

  // record fields
  always_ff @(posedge clk) begin
    if (header_take) begin
      impulse <= (in_data[31:28] == 4'd0);
    end
    if (power_take) begin
      power <= in_data;
    end
    if (power_emit) begin
      factor <= impulse ? reciprocal : UNITY;
    end
  end

  assign header_beat = {in_data[31:28], in_subcarrier, in_data[27], 3'd0, in_data[20:16],
                        status[in_subcarrier], 16'd0, in_data[15:0]};
  assign power_beat  = {11'd0, shift, reciprocal, power};

  // ==========================================================================
  // Reciprocal
  // ==========================================================================

  cne_recip u_reciprocal (
    .clk        (clk),
    .reset_n    (reset_n),
    .start      (power_take),
    .scale      (impulse),
    .power      (in_data),
    .valid      (reciprocal_valid),
    .reciprocal (reciprocal),
    .shift      (shift)
  );

  // ==========================================================================
  // Sample pipeline
  // ==========================================================================

  cne_scale_mult u_multiplier_real (
    .clk    (clk),
    .enable (advance),
    .sample (in_data[15:0]),
    .factor (factor),
    .scaled (scaled[15:0])
  );

  cne_scale_mult u_multiplier_imaginary (
    .clk    (clk),
    .enable (advance),
    .sample (in_data[31:16]),
    .factor (factor),
    .scaled (scaled[31:16])
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid_a <= 1'b0;
      sample_valid_b <= 1'b0;
      even_held      <= 1'b0;
    end else if (advance) begin
      sample_valid_a <= sample_take;
      sample_valid_b <= sample_valid_a;
      if (sample_valid_b) begin
        even_held <= !even_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sample_last_a <= in_last;
      sample_last_b <= sample_last_a;
      if (sample_valid_b && !even_held) begin
        even_sample <= scaled;
      end
    end
  end

  // ==========================================================================
  // Output register and FIFO push
  // ==========================================================================

  // A record cut by a link reset is discarded up to its last beat, and a
  // record that has not started waits for the link to reopen.
  assign push           = out_valid && !dropping && room && link_open;
  assign advance        = !out_valid || dropping || (room && link_open);
  assign in_record_next = push ? !out_last : in_record;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      room      <= 1'b0;
      out_valid <= 1'b0;
      in_record <= 1'b0;
      dropping  <= 1'b0;
    end else begin
      room <= fifo_room;
      if (advance) begin
        out_valid <= header_take || power_emit || pair_emit;
      end
      if (dropping) begin
        if (out_valid && out_last) begin
          dropping <= 1'b0;
        end
      end else if (!link_open) begin
        in_record <= 1'b0;
        dropping  <= in_record_next;
      end else begin
        in_record <= in_record_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (header_take) begin
        out_data <= header_beat;
        out_last <= 1'b0;
      end else if (power_emit) begin
        out_data <= power_beat;
        out_last <= 1'b0;
      end else begin
        out_data <= {scaled, even_sample};
        out_last <= sample_last_b;
      end
    end
  end

  assign fifo_valid = push;
  assign fifo_data  = {out_last, out_data};

endmodule
