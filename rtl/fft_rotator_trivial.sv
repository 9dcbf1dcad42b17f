// Rotation by -j on request, saturated to 16 bits; one cycle
module fft_rotator_trivial (
  input  logic               clk,
  input  logic               rotate,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  import fft_pkg::*;

  logic signed [16:0] turned_re;
  logic signed [16:0] turned_im;

  always_comb begin
    if (rotate) begin
      turned_re = in_im;
      turned_im = -in_re;
    end else begin
      turned_re = in_re;
      turned_im = in_im;
    end
  end

  always_ff @(posedge clk) begin
    out_re <= saturate(20'(turned_re));
    out_im <= saturate(20'(turned_im));
  end

endmodule
