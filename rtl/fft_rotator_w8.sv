// W8 rotator: quadrant turn and a shared x362 shift-and-add for the odd angles.
// The first cycle turns the sample by -j per quadrant and, for an odd angle, forms re + im and
// im - re. The second cycle scales those by 362/512 with the specification's rounding, so both
// products use one constant, then saturates.
module fft_rotator_w8 (
  input  logic               clk,
  input  logic [1:0]         angle,
  input  logic [1:0]         angle_late,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  import fft_pkg::*;

  logic signed [16:0] turned_re;
  logic signed [16:0] turned_im;
  logic signed [17:0] mixed_re;
  logic signed [17:0] mixed_im;
  logic signed [17:0] held_re;
  logic signed [17:0] held_im;
  logic signed [27:0] scaled_re;
  logic signed [27:0] scaled_im;
  logic signed [18:0] result_re;
  logic signed [18:0] result_im;

  // Quadrant turn: angle 2 is -j
  always_comb begin
    if (angle[1]) begin
      turned_re = in_im;
      turned_im = -in_re;
    end else begin
      turned_re = in_re;
      turned_im = in_im;
    end
  end

  // Odd angle: W8^1 applied after the turn
  always_comb begin
    if (angle[0]) begin
      mixed_re = 18'(turned_re) + 18'(turned_im);
      mixed_im = 18'(turned_im) - 18'(turned_re);
    end else begin
      mixed_re = 18'(turned_re);
      mixed_im = 18'(turned_im);
    end
  end

  always_ff @(posedge clk) begin
    held_re <= mixed_re;
    held_im <= mixed_im;
  end

  // 362 = 256 + 64 + 32 + 8 + 2
  always_comb begin
    scaled_re = (28'(held_re) <<< 8) + (28'(held_re) <<< 6) + (28'(held_re) <<< 5) + (28'(held_re) <<< 3)
              + (28'(held_re) <<< 1) + 28'sd256;
    scaled_im = (28'(held_im) <<< 8) + (28'(held_im) <<< 6) + (28'(held_im) <<< 5) + (28'(held_im) <<< 3)
              + (28'(held_im) <<< 1) + 28'sd256;
    if (angle_late[0]) begin
      result_re = scaled_re[27:9];
      result_im = scaled_im[27:9];
    end else begin
      result_re = 19'(held_re);
      result_im = 19'(held_im);
    end
  end

  always_ff @(posedge clk) begin
    out_re <= saturate(20'(result_re));
    out_im <= saturate(20'(result_im));
  end

endmodule
