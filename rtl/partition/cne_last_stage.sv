// ============================================================================
// cne_last_stage.sv : last transform stage, bins and result words
// ============================================================================

module cne_last_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Control
  input  logic        start,
  input  logic        inverse,
  input  logic        noise,
  input  logic        parity,
  output logic        done,

  // Bank reads
  output logic        read_fire,
  output logic        read_bank,
  output logic [6:0]  read_address,
  input  logic [63:0] bank0_rdata,
  input  logic [63:0] bank1_rdata,

  // Forward bins
  output logic        bin_read,
  output logic [6:0]  bin_index,
  output logic [27:0] bin_low,
  output logic [27:0] bin_high,

  // Inverse results
  output logic        result_write,
  output logic        result_bank,
  output logic [4:0]  result_write_address,
  output logic [55:0] result_write_word,

  // Result readout
  input  logic        result_read,
  input  logic        result_parity,
  output logic [55:0] result_word
);

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  // Forward reads go to every other cycle, so each accumulator bank sees one
  // read-modify-write every two cycles. Inverse reads run at full rate over
  // the 64 butterflies whose outputs are kept.
  logic       active;
  logic       phase;
  logic [6:0] count;
  logic       inverse_mode;
  logic       noise_mode;
  logic       bank;
  logic       final_read;

  assign read_fire  = active && (inverse_mode || !phase);
  assign final_read = inverse_mode ? (count == 7'd63) : (count == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase  <= 1'b0;
      count  <= '0;
    end else if (start) begin
      active <= 1'b1;
      phase  <= 1'b0;
      count  <= '0;
    end else if (active) begin
      phase <= !phase;
      if (read_fire) begin
        count <= count + 7'd1;
        if (final_read) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      inverse_mode <= inverse;
      noise_mode   <= noise;
      bank         <= parity;
    end
  end

  // Impulse response keeps n = 0..31 from the sum outputs and n = 224..255
  // from the difference outputs of butterflies k = 96..127
  always_comb begin
    if (!inverse_mode) begin
      read_address = count;
    end else if (noise_mode) begin
      read_address = {1'b0, count[5:0]};
    end else begin
      read_address = {count[5], count[5], count[4:0]};
    end
  end

  assign read_bank = bank;
  assign bin_read  = read_fire && !inverse_mode;
  assign bin_index = count;

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic       data_present;
  logic       output_load;
  logic       result_step;
  logic       result_present;
  logic       input_bank;
  logic [6:0] present_count;
  logic [6:0] output_count;
  logic [6:0] result_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_present   <= 1'b0;
      output_load    <= 1'b0;
      result_step    <= 1'b0;
      result_present <= 1'b0;
    end else begin
      data_present   <= read_fire;
      output_load    <= data_present;
      result_step    <= output_load && inverse_mode;
      result_present <= result_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      present_count <= count;
    end
    if (data_present) begin
      output_count <= present_count;
    end
    if (output_load) begin
      result_count <= output_count;
    end
    if (read_fire || result_read) begin
      input_bank <= read_fire ? bank : result_parity;
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  // One clock gate per register group, each opened only in the cycle its
  // group loads
  logic input_clk;
  logic output_clk;

  cne_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (data_present || result_present),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  cne_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  logic [63:0] read_word;
  logic [27:0] input_top;
  logic [27:0] input_bottom;

  assign read_word = input_bank ? bank1_rdata : bank0_rdata;

  always_ff @(posedge input_clk) begin
    input_top    <= read_word[27:0];
    input_bottom <= read_word[55:28];
  end

  assign result_word = {input_bottom, input_top};

  // The last twiddle is 1024 + j0, so the product and its rounding reduce to
  // (d + 1) >>> 1 with the same saturation.
  function automatic logic [13:0] half_sum(input logic [13:0] a, input logic [13:0] b);
    logic signed [14:0] sum;
    sum      = signed'({a[13], a}) + signed'({b[13], b}) + 15'sd1;
    half_sum = sum[14:1];
  endfunction

  function automatic logic [13:0] half_difference(input logic [13:0] a, input logic [13:0] b);
    logic signed [15:0] difference;
    logic signed [14:0] half;
    difference = signed'({a[13], a[13], a}) - signed'({b[13], b[13], b}) + 16'sd1;
    half       = difference[15:1];
    if (half > 15'sd8191) begin
      half_difference = 14'h1fff;
    end else begin
      half_difference = half[13:0];
    end
  endfunction

  always_ff @(posedge output_clk) begin
    bin_low  <= {half_sum(input_top[27:14], input_bottom[27:14]),
                 half_sum(input_top[13:0], input_bottom[13:0])};
    bin_high <= {half_difference(input_top[27:14], input_bottom[27:14]),
                 half_difference(input_top[13:0], input_bottom[13:0])};
  end

  // ==========================================================================
  // Result selection
  // ==========================================================================

  logic [27:0] sample;
  logic [5:0]  position;
  logic [27:0] sample_hold;
  logic        write_pending;
  logic        write_final;
  logic        hold_clk;
  logic        word_clk;

  assign sample   = (!noise_mode && result_count[5]) ? bin_high : bin_low;
  assign position = noise_mode ? result_count[5:0] : {!result_count[5], result_count[4:0]};

  cne_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (result_step && !position[0]),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  cne_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (result_step && position[0]),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge hold_clk) begin
    sample_hold <= sample;
  end

  always_ff @(posedge word_clk) begin
    result_write_word    <= {sample, sample_hold};
    result_write_address <= position[5:1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_final   <= 1'b0;
    end else begin
      write_pending <= result_step && position[0];
      write_final   <= result_step && (result_count[5:0] == 6'd63);
    end
  end

  assign result_write = write_pending;
  assign result_bank  = !bank;

  assign done = inverse_mode ? (write_pending && write_final)
                             : (data_present && (present_count == 7'd127));

endmodule
