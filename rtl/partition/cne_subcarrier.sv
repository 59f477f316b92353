// ============================================================================
// cne_subcarrier.sv : subcarrier partition top
// ============================================================================

module cne_subcarrier #(
  parameter int NUM_ENGINES = 2
) (
  input  logic         clk_dsp,
  input  logic         rst_dsp_n,

  // Tap link
  input  logic [127:0] tap_data,
  input  logic         tap_valid,
  output logic         tap_ready,

  // Configuration
  input  logic         cfg_write,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_data,

  // Results
  output logic [31:0]  res_data,
  output logic         res_valid,
  output logic         res_last,
  input  logic         res_ready,
  output logic [15:0]  status,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Reset distribution
  // ==========================================================================

  // Boundary flop, then one flop per unit. The registers take the boundary
  // stage itself and see cfg_* one flop late, so a write in the first cycle
  // after reset is not lost.
  logic rst_boundary_n;
  logic rst_capture_n;
  logic rst_reader_n;
  logic rst_engine_n;
  logic rst_spectra_n;
  logic rst_sequencer_n;

  always_ff @(posedge clk_dsp) begin
    rst_boundary_n  <= rst_dsp_n;
    rst_capture_n   <= rst_boundary_n;
    rst_reader_n    <= rst_boundary_n;
    rst_engine_n    <= rst_boundary_n;
    rst_spectra_n   <= rst_boundary_n;
    rst_sequencer_n <= rst_boundary_n;
  end

  // ==========================================================================
  // Configuration boundary
  // ==========================================================================

  logic        cfg_write_boundary;
  logic [3:0]  cfg_addr_boundary;
  logic [31:0] cfg_data_boundary;

  always_ff @(posedge clk_dsp) begin
    cfg_write_boundary <= cfg_write;
    cfg_addr_boundary  <= cfg_addr;
    cfg_data_boundary  <= cfg_data;
  end

  // Scan chains are stitched in the layout flow
  assign scan_out = 8'h00;

  // ==========================================================================
  // Capture and registers
  // ==========================================================================

  logic         run;
  logic [3:0]   window_req;
  logic         framing_error;
  logic         window_end;
  logic [3:0]   window_active;
  logic         burst_ready;
  logic         burst_half;
  logic         burst_stale;
  logic [14:0]  power_ax;
  logic [14:0]  power_ay;
  logic [14:0]  power_bx;
  logic [14:0]  power_by;
  logic         burst_release;
  logic         rd_req;
  logic [7:0]   rd_addr;
  logic         rd_ack;
  logic [127:0] rd_data;

  cne_capture u_capture (
    .clk           (clk_dsp),
    .rst_n         (rst_capture_n),
    .scan_en       (scan_en),
    .tap_data      (tap_data),
    .tap_valid     (tap_valid),
    .tap_ready     (tap_ready),
    .run           (run),
    .framing_error (framing_error),
    .burst_ready   (burst_ready),
    .burst_half    (burst_half),
    .burst_stale   (burst_stale),
    .power_ax      (power_ax),
    .power_ay      (power_ay),
    .power_bx      (power_bx),
    .power_by      (power_by),
    .burst_release (burst_release),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_ack        (rd_ack),
    .rd_data       (rd_data)
  );

  cne_regs u_regs (
    .clk           (clk_dsp),
    .rst_n         (rst_boundary_n),
    .cfg_write     (cfg_write_boundary),
    .cfg_addr      (cfg_addr_boundary),
    .cfg_data      (cfg_data_boundary),
    .run           (run),
    .window_req    (window_req),
    .framing_error (framing_error),
    .window_end    (window_end),
    .window_active (window_active),
    .status        (status)
  );

  // ==========================================================================
  // First-stage reads
  // ==========================================================================

  logic        reader_start;
  logic        reader_half;
  logic        reader_block;
  logic        reader_polarization;
  logic        reader_done;
  logic        reader_valid;
  logic [27:0] reader_error_top;
  logic [27:0] reader_error_bottom;
  logic [27:0] reader_decision_top;
  logic [27:0] reader_decision_bottom;

  cne_block_reader u_reader (
    .clk             (clk_dsp),
    .rst_n           (rst_reader_n),
    .scan_en         (scan_en),
    .start           (reader_start),
    .half            (reader_half),
    .block           (reader_block),
    .polarization    (reader_polarization),
    .done            (reader_done),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_ack          (rd_ack),
    .rd_data         (rd_data),
    .feed_valid      (reader_valid),
    .error_top       (reader_error_top),
    .error_bottom    (reader_error_bottom),
    .decision_top    (reader_decision_top),
    .decision_bottom (reader_decision_bottom)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  // Engine E transforms the error and the X accumulators, engine D the
  // decisions and the Y accumulators. Both run the same commands.
  logic        stage_start;
  logic [2:0]  stage_number;
  logic        stage_parity;
  logic        stage_inverse;
  logic        feed_from_spectra;
  logic        last_start;
  logic        last_inverse;
  logic        last_noise;
  logic        last_parity;
  logic        result_read_error;
  logic        result_read_decision;
  logic [4:0]  result_address;
  logic        result_parity;

  logic        spectra_feed_valid;
  logic [27:0] spectra_x_top;
  logic [27:0] spectra_x_bottom;
  logic [27:0] spectra_y_top;
  logic [27:0] spectra_y_bottom;

  logic [1:0]  stage_done;
  logic [1:0]  last_done;
  logic        bin_read;
  logic [6:0]  bin_index;
  logic [27:0] error_low;
  logic [27:0] error_high;
  logic [27:0] decision_low;
  logic [27:0] decision_high;
  logic [55:0] result_word_error;
  logic [55:0] result_word_decision;

  logic        engine_feed_valid;

  assign engine_feed_valid = feed_from_spectra ? spectra_feed_valid : reader_valid;

  // Transform banks E0, E1, D0, D1
  logic [3:0]  transform_ce;
  logic [3:0]  transform_we;
  logic [6:0]  transform_address [4];
  logic [63:0] transform_wdata [4];
  logic [63:0] transform_rdata [4];

  cne_fft_engine u_engine_error (
    .clk            (clk_dsp),
    .rst_n          (rst_engine_n),
    .scan_en        (scan_en),
    .stage_start    (stage_start),
    .stage_number   (stage_number),
    .stage_parity   (stage_parity),
    .inverse        (stage_inverse),
    .stage_done     (stage_done[0]),
    .feed_valid     (engine_feed_valid),
    .feed_top       (feed_from_spectra ? spectra_x_top : reader_error_top),
    .feed_bottom    (feed_from_spectra ? spectra_x_bottom : reader_error_bottom),
    .last_start     (last_start),
    .last_inverse   (last_inverse),
    .last_noise     (last_noise),
    .last_parity    (last_parity),
    .last_done      (last_done[0]),
    .bin_read       (bin_read),
    .bin_index      (bin_index),
    .bin_low        (error_low),
    .bin_high       (error_high),
    .result_read    (result_read_error),
    .result_address (result_address),
    .result_parity  (result_parity),
    .result_word    (result_word_error),
    .bank0_ce       (transform_ce[0]),
    .bank0_we       (transform_we[0]),
    .bank0_address  (transform_address[0]),
    .bank0_wdata    (transform_wdata[0]),
    .bank0_rdata    (transform_rdata[0]),
    .bank1_ce       (transform_ce[1]),
    .bank1_we       (transform_we[1]),
    .bank1_address  (transform_address[1]),
    .bank1_wdata    (transform_wdata[1]),
    .bank1_rdata    (transform_rdata[1])
  );

  cne_fft_engine u_engine_decision (
    .clk            (clk_dsp),
    .rst_n          (rst_engine_n),
    .scan_en        (scan_en),
    .stage_start    (stage_start),
    .stage_number   (stage_number),
    .stage_parity   (stage_parity),
    .inverse        (stage_inverse),
    .stage_done     (stage_done[1]),
    .feed_valid     (engine_feed_valid),
    .feed_top       (feed_from_spectra ? spectra_y_top : reader_decision_top),
    .feed_bottom    (feed_from_spectra ? spectra_y_bottom : reader_decision_bottom),
    .last_start     (last_start),
    .last_inverse   (last_inverse),
    .last_noise     (last_noise),
    .last_parity    (last_parity),
    .last_done      (last_done[1]),
    .bin_read       (),
    .bin_index      (),
    .bin_low        (decision_low),
    .bin_high       (decision_high),
    .result_read    (result_read_decision),
    .result_address (result_address),
    .result_parity  (result_parity),
    .result_word    (result_word_decision),
    .bank0_ce       (transform_ce[2]),
    .bank0_we       (transform_we[2]),
    .bank0_address  (transform_address[2]),
    .bank0_wdata    (transform_wdata[2]),
    .bank0_rdata    (transform_rdata[2]),
    .bank1_ce       (transform_ce[3]),
    .bank1_we       (transform_we[3]),
    .bank1_address  (transform_address[3]),
    .bank1_wdata    (transform_wdata[3]),
    .bank1_rdata    (transform_rdata[3])
  );

  // ==========================================================================
  // Spectra
  // ==========================================================================

  logic        update_start;
  logic        update_polarization;
  logic        update_clear;
  logic [3:0]  update_window;
  logic        power_update;
  logic [14:0] power_x;
  logic [14:0] power_y;
  logic        spectra_busy;
  logic        feed_start;
  logic        feed_noise;
  logic [4:0]  exponent_cross_x;
  logic [4:0]  exponent_cross_y;
  logic [4:0]  exponent_noise_x;
  logic [4:0]  exponent_noise_y;
  logic [31:0] power_acc_x;
  logic [31:0] power_acc_y;

  // Accumulator banks XE, XO, XN, YE, YO, YN
  logic [5:0]  spectra_ce;
  logic [5:0]  spectra_we;
  logic [6:0]  spectra_address [6];
  logic [63:0] spectra_wdata [6];
  logic [63:0] spectra_rdata [6];

  cne_spectra u_spectra (
    .clk              (clk_dsp),
    .rst_n            (rst_spectra_n),
    .scan_en          (scan_en),
    .update_start     (update_start),
    .polarization     (update_polarization),
    .clear            (update_clear),
    .window           (update_window),
    .bin_read         (bin_read),
    .bin_index        (bin_index),
    .error_low        (error_low),
    .error_high       (error_high),
    .decision_low     (decision_low),
    .decision_high    (decision_high),
    .busy             (spectra_busy),
    .power_update     (power_update),
    .power_x          (power_x),
    .power_y          (power_y),
    .power_acc_x      (power_acc_x),
    .power_acc_y      (power_acc_y),
    .feed_start       (feed_start),
    .feed_noise       (feed_noise),
    .feed_valid       (spectra_feed_valid),
    .feed_x_top       (spectra_x_top),
    .feed_x_bottom    (spectra_x_bottom),
    .feed_y_top       (spectra_y_top),
    .feed_y_bottom    (spectra_y_bottom),
    .exponent_cross_x (exponent_cross_x),
    .exponent_cross_y (exponent_cross_y),
    .exponent_noise_x (exponent_noise_x),
    .exponent_noise_y (exponent_noise_y),
    .bank_ce          (spectra_ce),
    .bank_we          (spectra_we),
    .bank_address     (spectra_address),
    .bank_wdata       (spectra_wdata),
    .bank_rdata       (spectra_rdata)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  cne_sequencer u_sequencer (
    .clk                  (clk_dsp),
    .rst_n                (rst_sequencer_n),
    .scan_en              (scan_en),
    .run                  (run),
    .window_req           (window_req),
    .window_end           (window_end),
    .window_active        (window_active),
    .burst_ready          (burst_ready),
    .burst_half           (burst_half),
    .burst_stale          (burst_stale),
    .power_ax             (power_ax),
    .power_ay             (power_ay),
    .power_bx             (power_bx),
    .power_by             (power_by),
    .burst_release        (burst_release),
    .reader_start         (reader_start),
    .reader_half          (reader_half),
    .reader_block         (reader_block),
    .reader_polarization  (reader_polarization),
    .reader_done          (reader_done),
    .stage_start          (stage_start),
    .stage_number         (stage_number),
    .stage_parity         (stage_parity),
    .stage_inverse        (stage_inverse),
    .stage_done           (stage_done[0]),
    .feed_from_spectra    (feed_from_spectra),
    .last_start           (last_start),
    .last_inverse         (last_inverse),
    .last_noise           (last_noise),
    .last_parity          (last_parity),
    .last_done            (last_done[0]),
    .result_read_error    (result_read_error),
    .result_read_decision (result_read_decision),
    .result_address       (result_address),
    .result_parity        (result_parity),
    .result_word_error    (result_word_error),
    .result_word_decision (result_word_decision),
    .update_start         (update_start),
    .update_polarization  (update_polarization),
    .update_clear         (update_clear),
    .update_window        (update_window),
    .power_update         (power_update),
    .power_x              (power_x),
    .power_y              (power_y),
    .spectra_busy         (spectra_busy),
    .feed_start           (feed_start),
    .feed_noise           (feed_noise),
    .exponent_cross_x     (exponent_cross_x),
    .exponent_cross_y     (exponent_cross_y),
    .exponent_noise_x     (exponent_noise_x),
    .exponent_noise_y     (exponent_noise_y),
    .power_acc_x          (power_acc_x),
    .power_acc_y          (power_acc_y),
    .res_data             (res_data),
    .res_valid            (res_valid),
    .res_last             (res_last),
    .res_ready            (res_ready)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  // The capture buffer sits inside cne_capture
  cne_sram_128x64 u_bank_e0 (
    .clk   (clk_dsp),
    .ce    (transform_ce[0]),
    .we    (transform_we[0]),
    .addr  (transform_address[0]),
    .wdata (transform_wdata[0]),
    .rdata (transform_rdata[0])
  );

  cne_sram_128x64 u_bank_e1 (
    .clk   (clk_dsp),
    .ce    (transform_ce[1]),
    .we    (transform_we[1]),
    .addr  (transform_address[1]),
    .wdata (transform_wdata[1]),
    .rdata (transform_rdata[1])
  );

  cne_sram_128x64 u_bank_d0 (
    .clk   (clk_dsp),
    .ce    (transform_ce[2]),
    .we    (transform_we[2]),
    .addr  (transform_address[2]),
    .wdata (transform_wdata[2]),
    .rdata (transform_rdata[2])
  );

  cne_sram_128x64 u_bank_d1 (
    .clk   (clk_dsp),
    .ce    (transform_ce[3]),
    .we    (transform_we[3]),
    .addr  (transform_address[3]),
    .wdata (transform_wdata[3]),
    .rdata (transform_rdata[3])
  );

  cne_sram_128x64 u_bank_xe (
    .clk   (clk_dsp),
    .ce    (spectra_ce[0]),
    .we    (spectra_we[0]),
    .addr  (spectra_address[0]),
    .wdata (spectra_wdata[0]),
    .rdata (spectra_rdata[0])
  );

  cne_sram_128x64 u_bank_xo (
    .clk   (clk_dsp),
    .ce    (spectra_ce[1]),
    .we    (spectra_we[1]),
    .addr  (spectra_address[1]),
    .wdata (spectra_wdata[1]),
    .rdata (spectra_rdata[1])
  );

  cne_sram_128x64 u_bank_xn (
    .clk   (clk_dsp),
    .ce    (spectra_ce[2]),
    .we    (spectra_we[2]),
    .addr  (spectra_address[2]),
    .wdata (spectra_wdata[2]),
    .rdata (spectra_rdata[2])
  );

  cne_sram_128x64 u_bank_ye (
    .clk   (clk_dsp),
    .ce    (spectra_ce[3]),
    .we    (spectra_we[3]),
    .addr  (spectra_address[3]),
    .wdata (spectra_wdata[3]),
    .rdata (spectra_rdata[3])
  );

  cne_sram_128x64 u_bank_yo (
    .clk   (clk_dsp),
    .ce    (spectra_ce[4]),
    .we    (spectra_we[4]),
    .addr  (spectra_address[4]),
    .wdata (spectra_wdata[4]),
    .rdata (spectra_rdata[4])
  );

  cne_sram_128x64 u_bank_yn (
    .clk   (clk_dsp),
    .ce    (spectra_ce[5]),
    .we    (spectra_we[5]),
    .addr  (spectra_address[5]),
    .wdata (spectra_wdata[5]),
    .rdata (spectra_rdata[5])
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks start once the reset has been low for 16 cycles in a row. From a
  // random start state the reset distribution can pulse rst_engine_n low
  // before the port's reset arrives, while the state is still random.
  logic [4:0] reset_cycles     = 5'd0;
  logic       assertions_armed = 1'b0;

  always_ff @(posedge clk_dsp) begin
    if (rst_engine_n !== 1'b0) begin
      reset_cycles <= 5'd0;
    end else if (reset_cycles != 5'd16) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
    if (reset_cycles == 5'd16) begin
      assertions_armed <= 1'b1;
    end
  end

  // Only the two-engine schedule is built
  property engine_count;
    @(posedge clk_dsp) NUM_ENGINES == 2;
  endproperty

  assert property (engine_count);

  // Both engines run the same schedule
  property engines_in_step;
    @(posedge clk_dsp) disable iff (rst_engine_n !== 1'b1 || !assertions_armed)
      (stage_done[0] == stage_done[1]) && (last_done[0] == last_done[1]);
  endproperty

  assert property (engines_in_step);

endmodule
