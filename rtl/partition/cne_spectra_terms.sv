// ============================================================================
// cne_spectra_terms.sv : cross and noise terms of one bin
// ============================================================================

module cne_spectra_terms (
  input  logic        clk,
  input  logic        select_high,
  input  logic [27:0] error_low,
  input  logic [27:0] error_high,
  input  logic [27:0] decision_low,
  input  logic [27:0] decision_high,
  output logic [31:0] cross_term,
  output logic [19:0] noise_term
);

  // ==========================================================================
  // Operands
  // ==========================================================================

  // The bin select and the wires from the engines end in a register, so
  // the half products start from flops.
  logic signed [13:0] error_re;
  logic signed [13:0] error_im;
  logic signed [13:0] decision_re;
  logic signed [13:0] decision_im;

  always_ff @(posedge clk) begin
    error_re    <= select_high ? error_high[13:0] : error_low[13:0];
    error_im    <= select_high ? error_high[27:14] : error_low[27:14];
    decision_re <= select_high ? decision_high[13:0] : decision_low[13:0];
    decision_im <= select_high ? decision_high[27:14] : decision_low[27:14];
  end

  // ==========================================================================
  // Half products
  // ==========================================================================

  // Second operands split at bit 7: a signed high part and an unsigned low part
  function automatic logic signed [7:0] low_part(input logic [13:0] value);
    low_part = {1'b0, value[6:0]};
  endfunction

  function automatic logic signed [7:0] high_part(input logic [13:0] value);
    high_part = {value[13], value[13:7]};
  endfunction

  logic signed [21:0] rr_low;
  logic signed [21:0] rr_high;
  logic signed [21:0] ii_low;
  logic signed [21:0] ii_high;
  logic signed [21:0] ir_low;
  logic signed [21:0] ir_high;
  logic signed [21:0] ri_low;
  logic signed [21:0] ri_high;
  logic signed [21:0] ee_low;
  logic signed [21:0] ee_high;
  logic signed [21:0] ff_low;
  logic signed [21:0] ff_high;

  always_ff @(posedge clk) begin
    rr_low  <= error_re * low_part(decision_re);
    rr_high <= error_re * high_part(decision_re);
    ii_low  <= error_im * low_part(decision_im);
    ii_high <= error_im * high_part(decision_im);
    ir_low  <= error_im * low_part(decision_re);
    ir_high <= error_im * high_part(decision_re);
    ri_low  <= error_re * low_part(decision_im);
    ri_high <= error_re * high_part(decision_im);
    ee_low  <= error_re * low_part(error_re);
    ee_high <= error_re * high_part(error_re);
    ff_low  <= error_im * low_part(error_im);
    ff_high <= error_im * high_part(error_im);
  end

  // ==========================================================================
  // Sums, rounding and limit
  // ==========================================================================

  // re = Er Dr + Ei Di and im = Ei Dr - Er Di, each (v + 2^12) >>> 13. The
  // subtracted products enter inverted, and their two +1 join the constant.
  logic signed [29:0] cross_re;
  logic signed [29:0] cross_im;
  logic signed [29:0] power;
  logic        [20:0] power_scaled;

  assign cross_re = (30'(rr_high) <<< 7) + 30'(rr_low) + (30'(ii_high) <<< 7) + 30'(ii_low)
                  + 30'sd4096;
  assign cross_im = (30'(ir_high) <<< 7) + 30'(ir_low) + ~(30'(ri_high) <<< 7) + ~30'(ri_low)
                  + 30'sd4098;
  assign power    = (30'(ee_high) <<< 7) + 30'(ee_low) + (30'(ff_high) <<< 7) + 30'(ff_low);

  assign power_scaled = power[27:7];

  always_ff @(posedge clk) begin
    cross_term <= {cross_im[28:13], cross_re[28:13]};
    noise_term <= power_scaled[20] ? 20'hfffff : power_scaled[19:0];
  end

endmodule
