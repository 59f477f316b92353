// ============================================================================
// cne_spectra.sv : spectra terms, accumulators and window-end readout
// ============================================================================

module cne_spectra (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Fused last stage
  input  logic        update_start,
  input  logic        polarization,
  input  logic        clear,
  input  logic [3:0]  window,
  input  logic        bin_read,
  input  logic [6:0]  bin_index,
  input  logic [27:0] error_low,
  input  logic [27:0] error_high,
  input  logic [27:0] decision_low,
  input  logic [27:0] decision_high,
  output logic        busy,

  // Decision power
  input  logic        power_update,
  input  logic [14:0] power_x,
  input  logic [14:0] power_y,
  output logic [31:0] power_acc_x,
  output logic [31:0] power_acc_y,

  // Window-end readout
  input  logic        feed_start,
  input  logic        feed_noise,
  output logic        feed_valid,
  output logic [27:0] feed_x_top,
  output logic [27:0] feed_x_bottom,
  output logic [27:0] feed_y_top,
  output logic [27:0] feed_y_bottom,
  output logic [4:0]  exponent_cross_x,
  output logic [4:0]  exponent_cross_y,
  output logic [4:0]  exponent_noise_x,
  output logic [4:0]  exponent_noise_y,

  // Banks XE, XO, XN, YE, YO, YN
  output logic [5:0]  bank_ce,
  output logic [5:0]  bank_we,
  output logic [6:0]  bank_address [6],
  output logic [63:0] bank_wdata [6],
  input  logic [63:0] bank_rdata [6]
);

  localparam int XE = 0;
  localparam int XO = 1;
  localparam int XN = 2;
  localparam int YE = 3;
  localparam int YO = 4;
  localparam int YN = 5;

  // ==========================================================================
  // Bin schedule
  // ==========================================================================

  // The engines read butterfly k in cycle R and hold bins k and k + 128
  // in cycles R+3 and R+4, and their terms follow in R+6 and R+7.
  // Butterflies come every other cycle in bin order, so even and odd bins
  // alternate between the two cross banks. Bin k is read back from its
  // bank in R+3 and bin k + 128 in R+5, with its term taken one cycle late
  // from the holding register. The noise bank reads the word of bins k and
  // k + 128 in R+4.
  logic [6:0] bin_pipe;
  logic [6:0] index_pipe [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_pipe <= '0;
    end else begin
      bin_pipe <= {bin_pipe[5:0], bin_read};
    end
  end

  logic index_clk;

  cne_clock_gate u_index_gate (
    .clk     (clk),
    .enable  (bin_read || (bin_pipe[3:0] != '0)),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_pipe[0] <= bin_index;
    for (int i = 1; i < 5; i++) begin
      index_pipe[i] <= index_pipe[i-1];
    end
  end

  logic       cross_first;
  logic       cross_second;
  logic       noise_read;
  logic [6:0] first_index;
  logic [6:0] second_index;

  assign cross_first  = bin_pipe[2];
  assign cross_second = bin_pipe[4];
  assign noise_read   = bin_pipe[3];
  assign first_index  = index_pipe[2];
  assign second_index = index_pipe[4];

  logic [1:0] cross_read;
  logic [1:0] cross_read_second;
  logic [6:0] cross_address [2];

  // Index 0 is the even-bin bank, index 1 the odd-bin bank
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      cross_read[parity]        = 1'b0;
      cross_read_second[parity] = 1'b0;
      cross_address[parity]     = {1'b1, second_index[6:1]};
      if (cross_first && (first_index[0] == parity[0])) begin
        cross_read[parity]    = 1'b1;
        cross_address[parity] = {1'b0, first_index[6:1]};
      end
      if (cross_second && (second_index[0] == parity[0])) begin
        cross_read[parity]        = 1'b1;
        cross_read_second[parity] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Terms
  // ==========================================================================

  logic terms_clk;

  cne_clock_gate u_terms_gate (
    .clk     (clk),
    .enable  (bin_pipe[6:2] != '0),
    .scan_en (scan_en),
    .gclk    (terms_clk)
  );

  logic [31:0] cross_term;
  logic [19:0] noise_term;
  logic [31:0] cross_held;
  logic [19:0] noise_held;

  cne_spectra_terms u_terms (
    .clk           (terms_clk),
    .select_high   (bin_pipe[3]),
    .error_low     (error_low),
    .error_high    (error_high),
    .decision_low  (decision_low),
    .decision_high (decision_high),
    .cross_term    (cross_term),
    .noise_term    (noise_term)
  );

  always_ff @(posedge terms_clk) begin
    cross_held <= cross_term;
    noise_held <= noise_term;
  end

  // ==========================================================================
  // Window-end read schedule
  // ==========================================================================

  // The first inverse stage takes butterflies n = 2i, 2i + 64, 2i + 1 and
  // 2i + 65 in turn. Even-bin banks read words i, i + 64, i + 32, i + 96,
  // and odd-bin banks read the same words two cycles later, so every bank
  // reads once a cycle and each pair is complete when its turn comes.
  logic       feed_reading;
  logic       feed_cross;
  logic [6:0] feed_count;
  logic [4:0] feed_pipe;
  logic [1:0] phase_pipe [5];
  logic [6:0] feed_address;
  logic [6:0] odd_address_pipe [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_reading <= 1'b0;
      feed_pipe    <= '0;
    end else begin
      feed_pipe <= {feed_pipe[3:0], feed_reading};
      if (feed_start) begin
        feed_reading <= 1'b1;
      end else if (feed_count == 7'd127) begin
        feed_reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (feed_start) begin
      feed_count <= '0;
      feed_cross <= !feed_noise;
    end else if (feed_reading) begin
      feed_count <= feed_count + 7'd1;
    end
  end

  assign feed_address = feed_cross ? {feed_count[0], feed_count[1], feed_count[6:2]}
                                   : {feed_count[0], feed_count[6:1]};

  always_ff @(posedge clk) begin
    phase_pipe[0]       <= feed_count[1:0];
    odd_address_pipe[0] <= feed_address;
    odd_address_pipe[1] <= odd_address_pipe[0];
    for (int i = 1; i < 5; i++) begin
      phase_pipe[i] <= phase_pipe[i-1];
    end
  end

  logic       even_feed_read;
  logic       odd_feed_read;
  logic       noise_feed_read;

  assign even_feed_read  = feed_reading && feed_cross;
  assign odd_feed_read   = feed_pipe[1] && feed_cross;
  assign noise_feed_read = feed_reading && !feed_cross;

  // ==========================================================================
  // Update paths
  // ==========================================================================

  logic [31:0] cross_magnitude [4];
  logic [31:0] noise_magnitude [2];
  logic [27:0] cross_sample [4];
  logic [27:0] cross_delayed [4];
  logic [27:0] cross_delayed_twice [4];
  logic [13:0] noise_low [2];
  logic [13:0] noise_high [2];
  logic [5:0]  path_busy;
  logic [4:0]  exponent_cross [2];
  logic [4:0]  exponent_noise [2];

  logic selected_x;
  logic selected_y;

  assign selected_x = !polarization;
  assign selected_y = polarization;

  // X paths beside banks XE, XO and XN
  cne_cross_update u_cross_xe (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .update_read        (selected_x && cross_read[0]),
    .update_address     (cross_address[0]),
    .update_second      (cross_read_second[0]),
    .clear              (clear),
    .window             (window),
    .term               (cross_term),
    .held_term          (cross_held),
    .track_start        (update_start && selected_x),
    .magnitude          (cross_magnitude[0]),
    .busy               (path_busy[XE]),
    .feed_read          (even_feed_read),
    .feed_address       (feed_address),
    .exponent           (exponent_cross[0]),
    .feed_sample        (cross_sample[0]),
    .feed_delayed       (cross_delayed[0]),
    .feed_delayed_twice (cross_delayed_twice[0]),
    .bank_ce            (bank_ce[XE]),
    .bank_we            (bank_we[XE]),
    .bank_address       (bank_address[XE]),
    .bank_wdata         (bank_wdata[XE]),
    .bank_rdata         (bank_rdata[XE])
  );

  cne_cross_update u_cross_xo (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .update_read        (selected_x && cross_read[1]),
    .update_address     (cross_address[1]),
    .update_second      (cross_read_second[1]),
    .clear              (clear),
    .window             (window),
    .term               (cross_term),
    .held_term          (cross_held),
    .track_start        (update_start && selected_x),
    .magnitude          (cross_magnitude[1]),
    .busy               (path_busy[XO]),
    .feed_read          (odd_feed_read),
    .feed_address       (odd_address_pipe[1]),
    .exponent           (exponent_cross[0]),
    .feed_sample        (cross_sample[1]),
    .feed_delayed       (cross_delayed[1]),
    .feed_delayed_twice (cross_delayed_twice[1]),
    .bank_ce            (bank_ce[XO]),
    .bank_we            (bank_we[XO]),
    .bank_address       (bank_address[XO]),
    .bank_wdata         (bank_wdata[XO]),
    .bank_rdata         (bank_rdata[XO])
  );

  cne_noise_update u_noise_x (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .update_read    (selected_x && noise_read),
    .update_address (index_pipe[3]),
    .clear          (clear),
    .window         (window),
    .term_low       (noise_held),
    .term_high      (noise_term),
    .track_start    (update_start && selected_x),
    .magnitude      (noise_magnitude[0]),
    .busy           (path_busy[XN]),
    .feed_read      (noise_feed_read),
    .feed_address   (feed_address),
    .exponent       (exponent_noise[0]),
    .feed_low       (noise_low[0]),
    .feed_high      (noise_high[0]),
    .bank_ce        (bank_ce[XN]),
    .bank_we        (bank_we[XN]),
    .bank_address   (bank_address[XN]),
    .bank_wdata     (bank_wdata[XN]),
    .bank_rdata     (bank_rdata[XN])
  );

  // Y paths beside banks YE, YO and YN
  cne_cross_update u_cross_ye (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .update_read        (selected_y && cross_read[0]),
    .update_address     (cross_address[0]),
    .update_second      (cross_read_second[0]),
    .clear              (clear),
    .window             (window),
    .term               (cross_term),
    .held_term          (cross_held),
    .track_start        (update_start && selected_y),
    .magnitude          (cross_magnitude[2]),
    .busy               (path_busy[YE]),
    .feed_read          (even_feed_read),
    .feed_address       (feed_address),
    .exponent           (exponent_cross[1]),
    .feed_sample        (cross_sample[2]),
    .feed_delayed       (cross_delayed[2]),
    .feed_delayed_twice (cross_delayed_twice[2]),
    .bank_ce            (bank_ce[YE]),
    .bank_we            (bank_we[YE]),
    .bank_address       (bank_address[YE]),
    .bank_wdata         (bank_wdata[YE]),
    .bank_rdata         (bank_rdata[YE])
  );

  cne_cross_update u_cross_yo (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .update_read        (selected_y && cross_read[1]),
    .update_address     (cross_address[1]),
    .update_second      (cross_read_second[1]),
    .clear              (clear),
    .window             (window),
    .term               (cross_term),
    .held_term          (cross_held),
    .track_start        (update_start && selected_y),
    .magnitude          (cross_magnitude[3]),
    .busy               (path_busy[YO]),
    .feed_read          (odd_feed_read),
    .feed_address       (odd_address_pipe[1]),
    .exponent           (exponent_cross[1]),
    .feed_sample        (cross_sample[3]),
    .feed_delayed       (cross_delayed[3]),
    .feed_delayed_twice (cross_delayed_twice[3]),
    .bank_ce            (bank_ce[YO]),
    .bank_we            (bank_we[YO]),
    .bank_address       (bank_address[YO]),
    .bank_wdata         (bank_wdata[YO]),
    .bank_rdata         (bank_rdata[YO])
  );

  cne_noise_update u_noise_y (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .update_read    (selected_y && noise_read),
    .update_address (index_pipe[3]),
    .clear          (clear),
    .window         (window),
    .term_low       (noise_held),
    .term_high      (noise_term),
    .track_start    (update_start && selected_y),
    .magnitude      (noise_magnitude[1]),
    .busy           (path_busy[YN]),
    .feed_read      (noise_feed_read),
    .feed_address   (feed_address),
    .exponent       (exponent_noise[1]),
    .feed_low       (noise_low[1]),
    .feed_high      (noise_high[1]),
    .bank_ce        (bank_ce[YN]),
    .bank_we        (bank_we[YN]),
    .bank_address   (bank_address[YN]),
    .bank_wdata     (bank_wdata[YN]),
    .bank_rdata     (bank_rdata[YN])
  );

  assign busy = (bin_pipe != '0) || (path_busy != '0);

  // ==========================================================================
  // Block exponents
  // ==========================================================================

  // Least e with every value inside 14 bits after the shift
  function automatic logic [4:0] block_exponent(input logic [31:0] magnitude);
    block_exponent = 5'd0;
    for (int b = 13; b < 32; b++) begin
      if (magnitude[b]) begin
        block_exponent = 5'(b - 12);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (feed_start && !feed_noise) begin
      exponent_cross[0] <= block_exponent(cross_magnitude[0] | cross_magnitude[1]);
      exponent_cross[1] <= block_exponent(cross_magnitude[2] | cross_magnitude[3]);
      exponent_noise[0] <= block_exponent(noise_magnitude[0]);
      exponent_noise[1] <= block_exponent(noise_magnitude[1]);
    end
  end

  assign exponent_cross_x = exponent_cross[0];
  assign exponent_cross_y = exponent_cross[1];
  assign exponent_noise_x = exponent_noise[0];
  assign exponent_noise_y = exponent_noise[1];

  // ==========================================================================
  // First-stage samples
  // ==========================================================================

  // Cross pairs come from the even-bin bank in phases 0 and 1 and from the
  // odd-bin bank in phases 2 and 3. Noise bins have no imaginary part.
  logic [1:0] phase;

  assign phase      = phase_pipe[4];
  assign feed_valid = feed_cross ? feed_pipe[4] : feed_pipe[2];

  function automatic logic [55:0] cross_pair(
    input logic [1:0]  step,
    input logic [27:0] even_sample,
    input logic [27:0] even_delayed,
    input logic [27:0] even_delayed_twice,
    input logic [27:0] odd_sample,
    input logic [27:0] odd_delayed,
    input logic [27:0] odd_delayed_twice
  );
    case (step)
      2'd0    : cross_pair = {even_delayed, even_delayed_twice};
      2'd1    : cross_pair = {even_sample, even_delayed};
      2'd2    : cross_pair = {odd_delayed, odd_delayed_twice};
      default : cross_pair = {odd_sample, odd_delayed};
    endcase
  endfunction

  logic [55:0] pair_x;
  logic [55:0] pair_y;

  assign pair_x = feed_cross ? cross_pair(phase, cross_sample[0], cross_delayed[0], cross_delayed_twice[0],
                                          cross_sample[1], cross_delayed[1], cross_delayed_twice[1])
                             : {14'd0, noise_high[0], 14'd0, noise_low[0]};
  assign pair_y = feed_cross ? cross_pair(phase, cross_sample[2], cross_delayed[2], cross_delayed_twice[2],
                                          cross_sample[3], cross_delayed[3], cross_delayed_twice[3])
                             : {14'd0, noise_high[1], 14'd0, noise_low[1]};

  assign feed_x_top    = pair_x[27:0];
  assign feed_x_bottom = pair_x[55:28];
  assign feed_y_top    = pair_y[27:0];
  assign feed_y_bottom = pair_y[55:28];

  // ==========================================================================
  // Decision power
  // ==========================================================================

  // Settings copy, leak, then sum, as in the update paths
  logic power_leak;
  logic power_add;
  logic settings_clk;
  logic leak_clk;
  logic sum_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_leak <= 1'b0;
      power_add  <= 1'b0;
    end else begin
      power_leak <= power_update;
      power_add  <= power_leak;
    end
  end

  cne_clock_gate u_power_settings_gate (
    .clk     (clk),
    .enable  (power_update),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  cne_clock_gate u_power_leak_gate (
    .clk     (clk),
    .enable  (power_leak),
    .scan_en (scan_en),
    .gclk    (leak_clk)
  );

  cne_clock_gate u_power_sum_gate (
    .clk     (clk),
    .enable  (power_add),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  logic        power_clear;
  logic [3:0]  power_window;
  logic [31:0] power_difference_x;
  logic [31:0] power_difference_y;

  always_ff @(posedge settings_clk) begin
    power_clear  <= clear;
    power_window <= window;
  end

  always_ff @(posedge leak_clk) begin
    power_difference_x <= power_clear ? 32'd0 : power_acc_x - (power_acc_x >> power_window);
    power_difference_y <= power_clear ? 32'd0 : power_acc_y - (power_acc_y >> power_window);
  end

  always_ff @(posedge sum_clk) begin
    power_acc_x <= power_difference_x + {17'd0, power_x};
    power_acc_y <= power_difference_y + {17'd0, power_y};
  end

endmodule
