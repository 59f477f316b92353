// ============================================================================
// cne_butterfly.sv : radix-2 butterfly with twiddle product
// ============================================================================

module cne_butterfly (
  input  logic        clk,
  input  logic        inverse,
  input  logic [27:0] top_in,
  input  logic [27:0] bottom_in,
  input  logic [11:0] cosine,
  input  logic [10:0] sine,
  output logic [27:0] top_out,
  output logic [27:0] bottom_out
);

  // ==========================================================================
  // Sum and difference
  // ==========================================================================

  logic signed [13:0] top_re;
  logic signed [13:0] top_im;
  logic signed [13:0] bottom_re;
  logic signed [13:0] bottom_im;
  logic signed [14:0] sum_re;
  logic signed [14:0] sum_im;

  assign top_re    = top_in[13:0];
  assign top_im    = top_in[27:14];
  assign bottom_re = bottom_in[13:0];
  assign bottom_im = bottom_in[27:14];

  // Carry-in of one gives the rounding of (a + b + 1) >>> 1
  assign sum_re = top_re + bottom_re + 15'sd1;
  assign sum_im = top_im + bottom_im + 15'sd1;

  logic        [27:0] half_sum_m1;
  logic signed [14:0] diff_re_m1;
  logic signed [14:0] diff_im_m1;
  logic        [11:0] cosine_m1;
  logic        [10:0] sine_m1;

  always_ff @(posedge clk) begin
    half_sum_m1 <= {sum_im[14:1], sum_re[14:1]};
    diff_re_m1  <= top_re - bottom_re;
    diff_im_m1  <= top_im - bottom_im;
    cosine_m1   <= cosine;
    sine_m1     <= sine;
  end

  // ==========================================================================
  // Half products
  // ==========================================================================

  // Each twiddle part is split at bit 6, so one cycle forms four 15 x 6
  // products per part and the next cycle adds them.
  logic signed [6:0] cosine_low;
  logic signed [5:0] cosine_high;
  logic signed [6:0] sine_low;
  logic signed [5:0] sine_high;

  assign cosine_low  = {1'b0, cosine_m1[5:0]};
  assign cosine_high = cosine_m1[11:6];
  assign sine_low    = {1'b0, sine_m1[5:0]};
  assign sine_high   = {1'b0, sine_m1[10:6]};

  logic        [27:0] half_sum_m2;
  logic signed [21:0] re_cos_low;
  logic signed [21:0] re_cos_high;
  logic signed [21:0] im_sin_low;
  logic signed [21:0] im_sin_high;
  logic signed [21:0] im_cos_low;
  logic signed [21:0] im_cos_high;
  logic signed [21:0] re_sin_low;
  logic signed [21:0] re_sin_high;

  always_ff @(posedge clk) begin
    half_sum_m2 <= half_sum_m1;
    re_cos_low  <= diff_re_m1 * cosine_low;
    re_cos_high <= diff_re_m1 * cosine_high;
    im_sin_low  <= diff_im_m1 * sine_low;
    im_sin_high <= diff_im_m1 * sine_high;
    im_cos_low  <= diff_im_m1 * cosine_low;
    im_cos_high <= diff_im_m1 * cosine_high;
    re_sin_low  <= diff_re_m1 * sine_low;
    re_sin_high <= diff_re_m1 * sine_high;
  end

  // ==========================================================================
  // Product sums with rounding
  // ==========================================================================

  // Forward:  re = dr cos + di sin, im = di cos - dr sin
  // Inverse:  re = dr cos - di sin, im = di cos + dr sin
  // A subtracted term enters inverted, and its +1 joins the rounding constant.
  logic signed [27:0] re_cos;
  logic signed [27:0] re_cos_part;
  logic signed [27:0] im_sin;
  logic signed [27:0] im_sin_part;
  logic signed [27:0] im_cos;
  logic signed [27:0] im_cos_part;
  logic signed [27:0] re_sin;
  logic signed [27:0] re_sin_part;
  logic signed [27:0] re_round;
  logic signed [27:0] im_round;
  logic signed [27:0] re_value;
  logic signed [27:0] im_value;

  always_comb begin
    re_cos      = 28'(re_cos_high) <<< 6;
    re_cos_part = 28'(re_cos_low);
    im_cos      = 28'(im_cos_high) <<< 6;
    im_cos_part = 28'(im_cos_low);
    im_sin      = 28'(im_sin_high) <<< 6;
    im_sin_part = 28'(im_sin_low);
    re_sin      = 28'(re_sin_high) <<< 6;
    re_sin_part = 28'(re_sin_low);

    if (inverse) begin
      im_sin      = ~im_sin;
      im_sin_part = ~im_sin_part;
      re_round    = 28'sd1026;
      im_round    = 28'sd1024;
    end else begin
      re_sin      = ~re_sin;
      re_sin_part = ~re_sin_part;
      re_round    = 28'sd1024;
      im_round    = 28'sd1026;
    end

    re_value = re_cos + re_cos_part + im_sin + im_sin_part + re_round;
    im_value = im_cos + im_cos_part + re_sin + re_sin_part + im_round;
  end

  function automatic logic [13:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd8191) begin
      saturate = 14'h1fff;
    end else if (value < -17'sd8192) begin
      saturate = 14'h2000;
    end else begin
      saturate = value[13:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    top_out    <= half_sum_m2;
    bottom_out <= {saturate(im_value[27:11]), saturate(re_value[27:11])};
  end

endmodule
