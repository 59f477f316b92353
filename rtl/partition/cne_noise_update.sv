// ============================================================================
// cne_noise_update.sv : noise-power bank update and readout
// ============================================================================

module cne_noise_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bin updates, bins k and k + 128 in one word
  input  logic        update_read,
  input  logic [6:0]  update_address,
  input  logic        clear,
  input  logic [3:0]  window,
  input  logic [19:0] term_low,
  input  logic [19:0] term_high,
  input  logic        track_start,
  output logic [31:0] magnitude,
  output logic        busy,

  // Window-end reads
  input  logic        feed_read,
  input  logic [6:0]  feed_address,
  input  logic [4:0]  exponent,
  output logic [13:0] feed_low,
  output logic [13:0] feed_high,

  // Bank
  output logic        bank_ce,
  output logic        bank_we,
  output logic [6:0]  bank_address,
  output logic [63:0] bank_wdata,
  input  logic [63:0] bank_rdata
);

  // ==========================================================================
  // Read-modify-write control
  // ==========================================================================

  logic       update_present;
  logic       update_difference;
  logic       update_sum;
  logic       update_track;
  logic       update_write;
  logic       feed_present;
  logic       feed_shift;
  logic [6:0] address_pipe [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_present    <= 1'b0;
      update_difference <= 1'b0;
      update_sum        <= 1'b0;
      update_track      <= 1'b0;
      update_write      <= 1'b0;
      feed_present      <= 1'b0;
      feed_shift        <= 1'b0;
    end else begin
      update_present    <= update_read;
      update_difference <= update_present;
      update_sum        <= update_difference;
      update_track      <= update_sum;
      update_write      <= update_track;
      feed_present      <= feed_read;
      feed_shift        <= feed_present;
    end
  end

  assign busy = update_present || update_difference || update_sum || update_track || update_write;

  logic pipe_clk;

  cne_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (update_read || busy),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    address_pipe[0] <= update_address;
    for (int i = 1; i < 5; i++) begin
      address_pipe[i] <= address_pipe[i-1];
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  // One clock gate per register group, each opened only in the cycle its
  // group loads
  logic acc_clk;
  logic difference_clk;
  logic sum_clk;
  logic track_clk;
  logic feed_clk;

  cne_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (update_present || feed_present),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  cne_clock_gate u_difference_gate (
    .clk     (clk),
    .enable  (update_difference),
    .scan_en (scan_en),
    .gclk    (difference_clk)
  );

  cne_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (update_sum),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  cne_clock_gate u_track_gate (
    .clk     (clk),
    .enable  (update_track || track_start),
    .scan_en (scan_en),
    .gclk    (track_clk)
  );

  cne_clock_gate u_feed_gate (
    .clk     (clk),
    .enable  (feed_shift),
    .scan_en (scan_en),
    .gclk    (feed_clk)
  );

  // Local copies of the block settings keep their fanout inside the path
  logic [31:0] acc_low;
  logic [31:0] acc_high;
  logic        clear_local;
  logic [3:0]  window_local;
  logic [31:0] difference_low;
  logic [31:0] difference_high;
  logic [31:0] sum_low;
  logic [31:0] sum_high;

  always_ff @(posedge acc_clk) begin
    acc_low      <= bank_rdata[31:0];
    acc_high     <= bank_rdata[63:32];
    clear_local  <= clear;
    window_local <= window;
  end

  // The leak is taken off first, so the carry of the second add is a true
  // overflow of the accumulator. The value wraps, and the carry is kept as
  // a named net for the saturating change of the next stepping.
  always_ff @(posedge difference_clk) begin
    difference_low  <= clear_local ? 32'd0 : acc_low - (acc_low >> window_local);
    difference_high <= clear_local ? 32'd0 : acc_high - (acc_high >> window_local);
  end

  (* keep *) logic [1:0] noise_sum_carry;
  logic [31:0] next_low;
  logic [31:0] next_high;

  assign {noise_sum_carry[0], next_low}  = {1'b0, difference_low} + {13'd0, term_low};
  assign {noise_sum_carry[1], next_high} = {1'b0, difference_high} + {13'd0, term_high};

  always_ff @(posedge sum_clk) begin
    sum_low  <= next_low;
    sum_high <= next_high;
  end

  // ==========================================================================
  // Block exponent tracking
  // ==========================================================================

  always_ff @(posedge track_clk) begin
    if (track_start) begin
      magnitude <= '0;
    end else begin
      magnitude <= magnitude | sum_low | sum_high;
    end
  end

  // ==========================================================================
  // Window-end readout
  // ==========================================================================

  logic [31:0] shifted_low;
  logic [31:0] shifted_high;

  assign shifted_low  = acc_low >> exponent;
  assign shifted_high = acc_high >> exponent;

  always_ff @(posedge feed_clk) begin
    feed_low  <= shifted_low[13:0];
    feed_high <= shifted_high[13:0];
  end

  // ==========================================================================
  // Bank port
  // ==========================================================================

  assign bank_ce      = update_read || feed_read || update_write;
  assign bank_we      = update_write;
  assign bank_address = update_write ? address_pipe[4] : (update_read ? update_address : feed_address);
  assign bank_wdata   = {sum_high, sum_low};

  // Checks start once the reset has been low for 16 cycles in a row. From a
  // random start state the reset distribution can pulse rst_n low before the
  // port's reset arrives, while this module's state is still random.
  logic [4:0] reset_cycles     = 5'd0;
  logic       assertions_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= 5'd0;
    end else if (reset_cycles != 5'd16) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
    if (reset_cycles == 5'd16) begin
      assertions_armed <= 1'b1;
    end
  end

  property no_collision;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !assertions_armed)
      $onehot0({update_read, feed_read, update_write});
  endproperty

  assert property (no_collision);

endmodule
