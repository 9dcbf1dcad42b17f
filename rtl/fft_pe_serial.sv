// Serial-commutator stage: a half butterfly on adjacent cycles, then the stage's twiddle per path.
// Each path keeps the even sample, adds the odd one as it arrives and subtracts it in the next
// cycle, so the pair leaves in order two cycles after it entered. Odd stages halve with rounding,
// even stages saturate. The rotators are allocated per path from the twiddle table of the
// specification: the time bits of the sample give the angle, and the path fixes the rest.
module fft_pe_serial #(
  parameter int STAGE = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_first,
  input  logic [3:0][31:0] in_data,
  output logic             next_first,
  output logic             out_first,
  output logic [3:0][31:0] out_data
);

  import fft_pkg::*;

  localparam bit HALVE = STAGE % 2 == 1;
  localparam int ROTATOR_CYCLES = STAGE == 10 ? 0 : STAGE == 6 ? 1 : STAGE == 5 || STAGE == 7 ? 2 : 3;
  localparam int LATENCY = 2 + ROTATOR_CYCLES;

  logic [7:0]          count;
  logic [7:0]          index;
  logic [7:0]          index_pipe [1:4];
  logic [LATENCY-1:0]  first_pipe;

  // Time index of the input sample
  always_comb begin
    if (in_first) begin
      index = '0;
    end else begin
      index = count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      first_pipe <= '0;
    end else begin
      count <= index + 1'b1;
      first_pipe <= {first_pipe[LATENCY-2:0], in_first};
    end
  end

  always_ff @(posedge clk) begin
    index_pipe[1] <= index;
    index_pipe[2] <= index_pipe[1];
    index_pipe[3] <= index_pipe[2];
    index_pipe[4] <= index_pipe[3];
  end

  assign next_first = first_pipe[LATENCY-2];
  assign out_first = first_pipe[LATENCY-1];

  // Twiddle angle of a sample, in units of its path's rotator (W4, W8, W16 or W32)
  function automatic logic [3:0] angle_of(input int path, input logic [7:0] i);
    logic [3:0] base;
    logic       on;
    case (STAGE)
      3: begin
        on = i[7];
        case (path)
          0: base = {3'd0, i[0]};
          1: base = {2'd0, i[0], 1'b1};
          2: base = {1'b0, i[0], 2'b01};
          default: base = {1'b0, i[0], 2'b11};
        endcase
      end
      4: begin
        on = i[6];
        case (path)
          0: base = {2'd0, i[0], i[7]};
          1: base = {1'b0, i[0], i[7], 1'b1};
          2: base = {i[0], i[7], 2'b01};
          default: base = {i[0], i[7], 2'b11};
        endcase
      end
      6: begin
        on = i[4];
        base = {3'd0, i[0]};
      end
      7: begin
        on = i[3];
        base = {2'd0, i[0], i[4]};
      end
      8: begin
        on = i[2];
        base = {1'b0, i[0], i[3], i[4]};
      end
      default: begin
        on = i[1];
        base = {i[0], i[2], i[3], i[4]};
      end
    endcase
    if (on) begin
      return base;
    end
    return 4'd0;
  endfunction

  for (genvar path = 0; path < 4; path++) begin : gen_path
    localparam logic [1:0] PATH = 2'(path);

    logic [3:0]         angle;
    logic [3:0]         angle_late;
    logic [3:0]         angle_last;
    logic signed [15:0] sample_re;
    logic signed [15:0] sample_im;
    logic signed [15:0] held_re;
    logic signed [15:0] held_im;
    logic signed [15:0] partner_re;
    logic signed [15:0] partner_im;
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    logic signed [16:0] next_re;
    logic signed [16:0] next_im;
    logic signed [16:0] butterfly_re;
    logic signed [16:0] butterfly_im;
    logic signed [15:0] rotated_re;
    logic signed [15:0] rotated_im;

    assign sample_re = in_data[path][31:16];
    assign sample_im = in_data[path][15:0];

    // Half butterfly
    always_ff @(posedge clk) begin
      if (index[0]) begin
        partner_re <= sample_re;
        partner_im <= sample_im;
      end else begin
        held_re <= sample_re;
        held_im <= sample_im;
      end
    end

    always_comb begin
      if (index[0]) begin
        sum_re = 17'(held_re) + 17'(sample_re);
        sum_im = 17'(held_im) + 17'(sample_im);
      end else begin
        sum_re = 17'(held_re) - 17'(partner_re);
        sum_im = 17'(held_im) - 17'(partner_im);
      end
      if (HALVE) begin
        next_re = 17'((18'(sum_re) + 18'sd1) >>> 1);
        next_im = 17'((18'(sum_im) + 18'sd1) >>> 1);
      end else begin
        next_re = 17'(saturate(20'(sum_re)));
        next_im = 17'(saturate(20'(sum_im)));
      end
    end

    if (HALVE) begin : gen_halved
      always_ff @(posedge clk) begin
        butterfly_re <= next_re;
        butterfly_im <= next_im;
      end
    end else begin : gen_saturated
      logic signed [15:0] narrow_re;
      logic signed [15:0] narrow_im;

      always_ff @(posedge clk) begin
        narrow_re <= next_re[15:0];
        narrow_im <= next_im[15:0];
      end

      assign butterfly_re = 17'(narrow_re);
      assign butterfly_im = 17'(narrow_im);
    end

    // Twiddle
    assign angle = angle_of(path, index_pipe[2]);
    assign angle_late = angle_of(path, index_pipe[3]);
    assign angle_last = angle_of(path, index_pipe[4]);

    if (STAGE == 10) begin : gen_none
      assign rotated_re = butterfly_re[15:0];
      assign rotated_im = butterfly_im[15:0];
    end else begin : gen_twiddle
      localparam bit TRIVIAL = STAGE == 6 || (STAGE == 3 && path == 0);
      localparam bit W8 = STAGE == 7 || (STAGE == 3 && path == 1) || (STAGE == 4 && path == 0);
      localparam bit W16 = STAGE == 8 || STAGE == 3 || (STAGE == 4 && path == 1);
      localparam int CYCLES = STAGE == 5 || W8 ? 2 : TRIVIAL ? 1 : 3;

      logic signed [15:0] turned_re;
      logic signed [15:0] turned_im;

      if (STAGE == 5) begin : gen_general
        localparam int STEP_BITS = path == 0 ? 2 : path == 1 ? 1 : 0;
        logic [4:0]            position;
        logic [4:0]            frequency;
        logic [9:0]            product;
        logic [9-STEP_BITS:0]  product_held;
        logic signed [15:0]    cosine;
        logic signed [15:0]    sine;

        // Angle (p mod 32) x K5 of the sample entering the stage, ready with the butterfly
        always_comb begin
          position = index[5:1];
          frequency = {index[0], index[6], index[7], PATH[0], PATH[1]};
          product = 10'(position) * 10'(frequency);
        end

        always_ff @(posedge clk) begin
          product_held <= product[9:STEP_BITS];
        end

        fft_twiddle_rom rom (
          .clk(clk),
          .angle(10'(product_held) << STEP_BITS),
          .cosine(cosine),
          .sine(sine)
        );

        fft_rotator_general rotator (
          .clk(clk),
          .cosine(cosine),
          .sine(sine),
          .in_re(butterfly_re),
          .in_im(butterfly_im),
          .out_re(turned_re),
          .out_im(turned_im)
        );
      end else if (TRIVIAL) begin : gen_trivial
        fft_rotator_trivial rotator (
          .clk(clk),
          .rotate(angle[0]),
          .in_re(butterfly_re),
          .in_im(butterfly_im),
          .out_re(turned_re),
          .out_im(turned_im)
        );
      end else if (W8) begin : gen_w8
        fft_rotator_w8 rotator (
          .clk(clk),
          .angle(angle[1:0]),
          .angle_late(angle_late[1:0]),
          .in_re(butterfly_re),
          .in_im(butterfly_im),
          .out_re(turned_re),
          .out_im(turned_im)
        );
      end else if (W16) begin : gen_w16
        fft_rotator_const #(
          .LENGTH(16),
          .OCTANTS(STAGE == 8 ? 5'b00111 : 5'b00011)
        ) rotator (
          .clk(clk),
          .angle(angle),
          .angle_late(angle_late),
          .angle_last(angle_last),
          .in_re(butterfly_re),
          .in_im(butterfly_im),
          .out_re(turned_re),
          .out_im(turned_im)
        );
      end else begin : gen_w32
        fft_rotator_const #(
          .LENGTH(32),
          .OCTANTS(STAGE == 9 ? 5'b11111 : 5'b01011)
        ) rotator (
          .clk(clk),
          .angle({1'b0, angle}),
          .angle_late({1'b0, angle_late}),
          .angle_last({1'b0, angle_last}),
          .in_re(butterfly_re),
          .in_im(butterfly_im),
          .out_re(turned_re),
          .out_im(turned_im)
        );
      end

      // Shorter rotators wait for the stage's longest
      if (CYCLES < ROTATOR_CYCLES) begin : gen_wait
        logic [ROTATOR_CYCLES-CYCLES-1:0][31:0] waiting;

        always_ff @(posedge clk) begin
          waiting[0] <= {turned_re, turned_im};
          for (int k = 1; k < ROTATOR_CYCLES - CYCLES; k++) begin
            waiting[k] <= waiting[k-1];
          end
        end

        assign {rotated_re, rotated_im} = waiting[ROTATOR_CYCLES-CYCLES-1];
      end else begin : gen_ready
        assign rotated_re = turned_re;
        assign rotated_im = turned_im;
      end
    end

    assign out_data[path] = {rotated_re, rotated_im};
  end

endmodule
