// General complex rotator of radius 16,384, in two cycles after the coefficients.
// The first cycle forms the eight partial products of the sample with the high (signed) and low
// (unsigned) bytes of cos and sin. The second adds them with the specification's rounding, shifts by
// 14 and saturates.
module fft_rotator_general (
  input  logic               clk,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  import fft_pkg::*;

  logic signed [7:0]  cosine_high;
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  sine_low;
  logic signed [22:0] re_cos_high;
  logic signed [23:0] re_cos_low;
  logic signed [22:0] im_sin_high;
  logic signed [23:0] im_sin_low;
  logic signed [22:0] im_cos_high;
  logic signed [23:0] im_cos_low;
  logic signed [22:0] re_sin_high;
  logic signed [23:0] re_sin_low;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;

  // Byte split of the coefficients
  always_comb begin
    cosine_high = cosine[15:8];
    cosine_low = signed'({1'b0, cosine[7:0]});
    sine_high = sine[15:8];
    sine_low = signed'({1'b0, sine[7:0]});
  end

  // Partial products
  always_ff @(posedge clk) begin
    re_cos_high <= 23'(in_re) * 23'(cosine_high);
    re_cos_low <= 24'(in_re) * 24'(cosine_low);
    im_sin_high <= 23'(in_im) * 23'(sine_high);
    im_sin_low <= 24'(in_im) * 24'(sine_low);
    im_cos_high <= 23'(in_im) * 23'(cosine_high);
    im_cos_low <= 24'(in_im) * 24'(cosine_low);
    re_sin_high <= 23'(in_re) * 23'(sine_high);
    re_sin_low <= 24'(in_re) * 24'(sine_low);
  end

  // Sums, rounding and saturation
  always_comb begin
    sum_re = ((32'(re_cos_high) + 32'(im_sin_high)) <<< 8) + 32'(re_cos_low) + 32'(im_sin_low) + 32'sd8192;
    sum_im = ((32'(im_cos_high) - 32'(re_sin_high)) <<< 8) + 32'(im_cos_low) - 32'(re_sin_low) + 32'sd8192;
  end

  always_ff @(posedge clk) begin
    out_re <= saturate(20'(sum_re >>> 14));
    out_im <= saturate(20'(sum_im >>> 14));
  end

endmodule
