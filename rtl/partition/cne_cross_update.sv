// ============================================================================
// cne_cross_update.sv : cross-spectrum bank update and readout
// ============================================================================

module cne_cross_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bin updates
  input  logic        update_read,
  input  logic [6:0]  update_address,
  input  logic        update_second,
  input  logic        clear,
  input  logic [3:0]  window,
  input  logic [31:0] term,
  input  logic [31:0] held_term,
  input  logic        track_start,
  output logic [31:0] magnitude,
  output logic        busy,

  // Window-end reads
  input  logic        feed_read,
  input  logic [6:0]  feed_address,
  input  logic [4:0]  exponent,
  output logic [27:0] feed_sample,
  output logic [27:0] feed_delayed,
  output logic [27:0] feed_delayed_twice,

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

  // Reads fall on every other cycle, so the write of a bin goes out five
  // cycles after its read, between two later reads.
  logic       update_present;
  logic       update_difference;
  logic       update_sum;
  logic       update_track;
  logic       update_write;
  logic       feed_present;
  logic       feed_shift;
  logic [6:0] address_pipe [5];
  logic [2:0] second_pipe;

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
    second_pipe <= {second_pipe[1:0], update_second};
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
  logic signed [31:0] acc_re;
  logic signed [31:0] acc_im;
  logic               clear_local;
  logic        [3:0]  window_local;
  logic signed [31:0] difference_re;
  logic signed [31:0] difference_im;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;
  logic        [31:0] applied_term;

  always_ff @(posedge acc_clk) begin
    acc_re       <= bank_rdata[31:0];
    acc_im       <= bank_rdata[63:32];
    clear_local  <= clear;
    window_local <= window;
  end

  // A cleared block writes the new term alone
  always_ff @(posedge difference_clk) begin
    difference_re <= clear_local ? 32'sd0 : acc_re - (acc_re >>> window_local);
    difference_im <= clear_local ? 32'sd0 : acc_im - (acc_im >>> window_local);
  end

  assign applied_term = second_pipe[2] ? held_term : term;

  always_ff @(posedge sum_clk) begin
    sum_re <= difference_re + 32'(signed'(applied_term[15:0]));
    sum_im <= difference_im + 32'(signed'(applied_term[31:16]));
  end

  // ==========================================================================
  // Block exponent tracking
  // ==========================================================================

  // OR of v (v >= 0) or ~v (v < 0) over the block's new values. Its top set
  // bit gives the smallest shift that brings every value into 14 bits.
  always_ff @(posedge track_clk) begin
    if (track_start) begin
      magnitude <= '0;
    end else begin
      magnitude <= magnitude | (sum_re ^ {32{sum_re[31]}}) | (sum_im ^ {32{sum_im[31]}});
    end
  end

  // ==========================================================================
  // Window-end readout
  // ==========================================================================

  logic signed [31:0] shifted_re;
  logic signed [31:0] shifted_im;

  assign shifted_re = acc_re >>> exponent;
  assign shifted_im = acc_im >>> exponent;

  always_ff @(posedge feed_clk) begin
    feed_sample        <= {shifted_im[13:0], shifted_re[13:0]};
    feed_delayed       <= feed_sample;
    feed_delayed_twice <= feed_delayed;
  end

  // ==========================================================================
  // Bank port
  // ==========================================================================

  assign bank_ce      = update_read || feed_read || update_write;
  assign bank_we      = update_write;
  assign bank_address = update_write ? address_pipe[4] : (update_read ? update_address : feed_address);
  assign bank_wdata   = {sum_im, sum_re};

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
