// W16 or W32 rotator with constant coefficients of radius 512, in three cycles.
// The first cycle turns the sample by a power of -j, so that the rest is an angle of at most 45
// degrees, taken forwards (lower octant) or backwards (upper octant). The second forms the four
// products with that angle's cos and sin constants, and the third adds them with the specification's
// rounding and saturates. Per path the angle set is often one or two values, and the multipliers then
// reduce to a few shifted adds. OCTANTS marks the octant angles (0 to LENGTH/8) that occur on the
// path, so that the product registers hold no bit that is always zero or a copy of the sign.
module fft_rotator_const #(
  parameter int         LENGTH = 16,
  parameter logic [4:0] OCTANTS = 5'b11111
) (
  input  logic                      clk,
  input  logic [$clog2(LENGTH)-1:0] angle,
  input  logic [$clog2(LENGTH)-1:0] angle_late,
  input  logic [$clog2(LENGTH)-1:0] angle_last,
  input  logic signed [16:0]        in_re,
  input  logic signed [16:0]        in_im,
  output logic signed [15:0]        out_re,
  output logic signed [15:0]        out_im
);

  import fft_pkg::*;

  localparam int ANGLE_BITS = $clog2(LENGTH);
  localparam int QUARTER = LENGTH / 4;
  localparam int EIGHTH = LENGTH / 8;

  // Constants by octant angle, in 1/32 turns
  function automatic int cosine_of(input int octant_angle);
    case (octant_angle * (32 / LENGTH))
      0: return 512;
      1: return 502;
      2: return 473;
      3: return 426;
      default: return 362;
    endcase
  endfunction

  function automatic int sine_of(input int octant_angle);
    case (octant_angle * (32 / LENGTH))
      0: return 0;
      1: return 100;
      2: return 196;
      3: return 284;
      default: return 362;
    endcase
  endfunction

  function automatic int trailing_zeros(input int value);
    int count;
    count = 0;
    while (value % 2 == 0 && count < 9) begin
      value = value / 2;
      count++;
    end
    return count;
  endfunction

  // Zero bits below every product, and the width above them, for the octant angles in use
  function automatic int product_shift(input bit use_sine);
    int shift;
    shift = 9;
    for (int a = 0; a <= EIGHTH; a++) begin
      if (OCTANTS[a] && (use_sine ? sine_of(a) : cosine_of(a)) != 0) begin
        shift = trailing_zeros(use_sine ? sine_of(a) : cosine_of(a)) < shift
              ? trailing_zeros(use_sine ? sine_of(a) : cosine_of(a)) : shift;
      end
    end
    return shift;
  endfunction

  function automatic int product_width(input bit use_sine);
    int largest;
    largest = 1;
    for (int a = 0; a <= EIGHTH; a++) begin
      if (OCTANTS[a] && (use_sine ? sine_of(a) : cosine_of(a)) > largest) begin
        largest = use_sine ? sine_of(a) : cosine_of(a);
      end
    end
    return $clog2((32768 * largest >> product_shift(use_sine)) + 1) + 1;
  endfunction

  localparam int COSINE_SHIFT = product_shift(1'b0);
  localparam int SINE_SHIFT = product_shift(1'b1);
  localparam int COSINE_WIDTH = product_width(1'b0);
  localparam int SINE_WIDTH = product_width(1'b1);

  logic [ANGLE_BITS-3:0] rest;
  logic                  upper;
  logic [1:0]            turns;
  logic signed [16:0]    turned_re;
  logic signed [16:0]    turned_im;
  logic signed [16:0]    held_re;
  logic signed [16:0]    held_im;

  logic [ANGLE_BITS-3:0] rest_late;
  logic                  upper_late;
  logic [ANGLE_BITS-3:0] octant_angle;
  logic [9:0]            cosine;
  logic [9:0]            sine;
  logic signed [27:0]    full_re_cos;
  logic signed [27:0]    full_im_sin;
  logic signed [27:0]    full_im_cos;
  logic signed [27:0]    full_re_sin;
  logic signed [COSINE_WIDTH-1:0] product_re_cos;
  logic signed [SINE_WIDTH-1:0]   product_im_sin;
  logic signed [COSINE_WIDTH-1:0] product_im_cos;
  logic signed [SINE_WIDTH-1:0]   product_re_sin;
  logic                  upper_last;
  logic signed [27:0]    sum_re;
  logic signed [27:0]    sum_im;

  // Turn by -j once per quadrant, and once more for an upper octant
  always_comb begin
    rest = angle[ANGLE_BITS-3:0];
    upper = int'(rest) > EIGHTH;
    turns = angle[ANGLE_BITS-1:ANGLE_BITS-2] + 2'(upper);
    case (turns)
      2'd0: begin
        turned_re = in_re;
        turned_im = in_im;
      end
      2'd1: begin
        turned_re = in_im;
        turned_im = -in_re;
      end
      2'd2: begin
        turned_re = -in_re;
        turned_im = -in_im;
      end
      default: begin
        turned_re = -in_im;
        turned_im = in_re;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    held_re <= turned_re;
    held_im <= turned_im;
  end

  // Octant angle and its constants, round(512 cos) and round(512 sin)
  always_comb begin
    rest_late = angle_late[ANGLE_BITS-3:0];
    upper_late = int'(rest_late) > EIGHTH;
    if (upper_late) begin
      octant_angle = (ANGLE_BITS-2)'(QUARTER - int'(rest_late));
    end else begin
      octant_angle = rest_late;
    end
    cosine = 10'(cosine_of(int'(octant_angle)));
    sine = 10'(sine_of(int'(octant_angle)));
  end

  // Products, without their low zero bits
  always_comb begin
    full_re_cos = 28'(held_re) * 28'(signed'({1'b0, cosine}));
    full_im_sin = 28'(held_im) * 28'(signed'({1'b0, sine}));
    full_im_cos = 28'(held_im) * 28'(signed'({1'b0, cosine}));
    full_re_sin = 28'(held_re) * 28'(signed'({1'b0, sine}));
  end

  always_ff @(posedge clk) begin
    product_re_cos <= COSINE_WIDTH'(full_re_cos >>> COSINE_SHIFT);
    product_im_sin <= SINE_WIDTH'(full_im_sin >>> SINE_SHIFT);
    product_im_cos <= COSINE_WIDTH'(full_im_cos >>> COSINE_SHIFT);
    product_re_sin <= SINE_WIDTH'(full_re_sin >>> SINE_SHIFT);
  end

  // A forward octant angle uses (cos, sin), a backward one (cos, -sin)
  always_comb begin
    upper_last = int'(angle_last[ANGLE_BITS-3:0]) > EIGHTH;
    if (upper_last) begin
      sum_re = (28'(product_re_cos) <<< COSINE_SHIFT) - (28'(product_im_sin) <<< SINE_SHIFT) + 28'sd256;
      sum_im = (28'(product_im_cos) <<< COSINE_SHIFT) + (28'(product_re_sin) <<< SINE_SHIFT) + 28'sd256;
    end else begin
      sum_re = (28'(product_re_cos) <<< COSINE_SHIFT) + (28'(product_im_sin) <<< SINE_SHIFT) + 28'sd256;
      sum_im = (28'(product_im_cos) <<< COSINE_SHIFT) - (28'(product_re_sin) <<< SINE_SHIFT) + 28'sd256;
    end
  end

  always_ff @(posedge clk) begin
    out_re <= saturate(20'(sum_re >>> 9));
    out_im <= saturate(20'(sum_im >>> 9));
  end

endmodule
