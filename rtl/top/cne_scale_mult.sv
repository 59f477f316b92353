// ============================================================================
// cne_scale_mult.sv : two-stage sample scaling multiplier
// ============================================================================

module cne_scale_mult (
  input  logic        clk,
  input  logic        enable,
  input  logic [15:0] sample,
  input  logic [15:0] factor,
  output logic [15:0] scaled
);

  localparam logic signed [32:0] ROUNDING = 33'sd16384;
  localparam logic signed [17:0] MAXIMUM  = 18'sd32767;
  localparam logic signed [17:0] MINIMUM  = -18'sd32768;

  logic signed [24:0] product_low;
  logic signed [24:0] product_high;
  logic signed [32:0] total;
  logic signed [17:0] shifted;

  // partial products by factor byte
  always_ff @(posedge clk) begin
    if (enable) begin
      product_low  <= $signed(sample) * $signed({1'b0, factor[7:0]});
      product_high <= $signed(sample) * $signed({1'b0, factor[15:8]});
    end
  end

  // sum, round and saturate
  assign total   = (33'(product_high) <<< 8) + 33'(product_low) + ROUNDING;
  assign shifted = 18'(total >>> 15);

  always_ff @(posedge clk) begin
    if (enable) begin
      if (shifted > MAXIMUM) begin
        scaled <= 16'h7fff;
      end else if (shifted < MINIMUM) begin
        scaled <= 16'h8000;
      end else begin
        scaled <= shifted[15:0];
      end
    end
  end

endmodule
