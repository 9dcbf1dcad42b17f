// Stages 1 and 2: full butterflies between paths, then the stage's twiddle.
// Stage 1 pairs paths 0 and 2, 1 and 3 (position bit 9), halves, and turns path 3 by -j. Stage 2
// pairs paths 0 and 1, 2 and 3 (bit 8), saturates, and rotates the odd cycles of paths 1 to 3 by
// W8^2, W8^1 and W8^3.
module fft_pe_cross #(
  parameter int STAGE = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_first,
  input  logic [3:0][31:0] in_data,
  output logic             out_first,
  output logic [3:0][31:0] out_data
);

  import fft_pkg::*;

  localparam int DISTANCE = STAGE == 1 ? 2 : 1;
  localparam int LATENCY = STAGE == 1 ? 2 : 3;

  logic [LATENCY-1:0] first_pipe;
  logic               odd;
  logic               odd_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pipe <= '0;
    end else begin
      first_pipe <= {first_pipe[LATENCY-2:0], in_first};
    end
  end

  assign out_first = first_pipe[LATENCY-1];

  for (genvar path = 0; path < 4; path++) begin : gen_path
    localparam bit LOWER = (path / DISTANCE) % 2 == 1;
    localparam int PARTNER = LOWER ? path - DISTANCE : path + DISTANCE;

    logic signed [15:0] own_re;
    logic signed [15:0] own_im;
    logic signed [15:0] other_re;
    logic signed [15:0] other_im;
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    logic signed [15:0] rotated_re;
    logic signed [15:0] rotated_im;

    assign own_re = in_data[path][31:16];
    assign own_im = in_data[path][15:0];
    assign other_re = in_data[PARTNER][31:16];
    assign other_im = in_data[PARTNER][15:0];

    // Upper path takes the sum, lower path the difference
    always_comb begin
      if (LOWER) begin
        sum_re = 17'(other_re) - 17'(own_re);
        sum_im = 17'(other_im) - 17'(own_im);
      end else begin
        sum_re = 17'(own_re) + 17'(other_re);
        sum_im = 17'(own_im) + 17'(other_im);
      end
    end

    if (STAGE == 1) begin : gen_first
      logic signed [16:0] halved_re;
      logic signed [16:0] halved_im;

      always_ff @(posedge clk) begin
        halved_re <= 17'((18'(sum_re) + 18'sd1) >>> 1);
        halved_im <= 17'((18'(sum_im) + 18'sd1) >>> 1);
      end

      fft_rotator_trivial rotator (
        .clk(clk),
        .rotate(path == 3),
        .in_re(halved_re),
        .in_im(halved_im),
        .out_re(rotated_re),
        .out_im(rotated_im)
      );
    end else begin : gen_second
      logic signed [15:0] clipped_re;
      logic signed [15:0] clipped_im;

      always_ff @(posedge clk) begin
        clipped_re <= saturate(20'(sum_re));
        clipped_im <= saturate(20'(sum_im));
      end

      if (path == 0) begin : gen_plain
        logic signed [15:0] delayed_re;
        logic signed [15:0] delayed_im;

        always_ff @(posedge clk) begin
          delayed_re <= clipped_re;
          delayed_im <= clipped_im;
          rotated_re <= delayed_re;
          rotated_im <= delayed_im;
        end
      end else if (path == 1) begin : gen_trivial
        logic signed [15:0] turned_re;
        logic signed [15:0] turned_im;

        fft_rotator_trivial rotator (
          .clk(clk),
          .rotate(odd),
          .in_re(17'(clipped_re)),
          .in_im(17'(clipped_im)),
          .out_re(turned_re),
          .out_im(turned_im)
        );

        always_ff @(posedge clk) begin
          rotated_re <= turned_re;
          rotated_im <= turned_im;
        end
      end else begin : gen_w8
        fft_rotator_w8 rotator (
          .clk(clk),
          .angle({path == 3 && odd, odd}),
          .angle_late({path == 3 && odd_late, odd_late}),
          .in_re(17'(clipped_re)),
          .in_im(17'(clipped_im)),
          .out_re(rotated_re),
          .out_im(rotated_im)
        );
      end
    end

    assign out_data[path] = {rotated_re, rotated_im};
  end

  // Cycle parity of the samples at the rotator
  if (STAGE == 2) begin : gen_parity
    logic count_odd;
    logic input_odd;

    assign input_odd = count_odd & ~in_first;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_odd <= 1'b0;
      end else begin
        count_odd <= ~input_odd;
      end
    end

    always_ff @(posedge clk) begin
      odd <= input_odd;
      odd_late <= odd;
    end
  end else begin : gen_no_parity
    assign odd = 1'b0;
    assign odd_late = 1'b0;
  end

endmodule
