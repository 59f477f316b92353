// ============================================================================
// cne_pkg.sv : shared constants of zorilla-cne
// ============================================================================

package cne_pkg;

  // Tap link
  localparam int TAP_BEATS      = 96;
  localparam int TAP_ROUND_TRIP = 6;

  // Transform sizes
  localparam int FFT_POINTS     = 256;
  localparam int FFT_STAGES     = 8;
  localparam int SAMPLE_BITS    = 14;
  localparam int TWIDDLE_BITS   = 12;

  // Window exponent range
  localparam int WINDOW_MIN     = 4;
  localparam int WINDOW_MAX     = 15;
  localparam int WINDOW_RESET   = 4;

  // Records
  localparam int RECORD_SAMPLES = 64;
  localparam int PART_RECORD_BEATS = 66;
  localparam int TOP_RECORD_BEATS  = 34;

  // Register map
  localparam logic [3:0] REG_CONTROL = 4'd0;
  localparam logic [3:0] REG_WINDOW  = 4'd1;

endpackage
