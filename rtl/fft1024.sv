// Four-path 1,024-point FFT, decimation in frequency, radix-2^5 x 2^5, serial-commutator stages.
// Path p carries x[256p + t/2 + 128 (t mod 2)] in cycle t of a carrier, so stages 1 and 2 pair
// across paths and stage 3 pairs adjacent cycles. Stages 4 to 10 first exchange time bits 7 down to
// 1 with bit 0. Bin 4m + j leaves in cycle bitrev8(m) on path j with bits 0 and 1 of j crossed
// (bin 4m + 1 on path 2, 4m + 2 on path 1). Every register runs on a clock gated by advance, so a
// stall holds the whole pipeline as it is.
module fft1024 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             advance,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic [3:0][31:0] in_data,
  output logic             out_first_next,
  output logic             out_first,
  output logic [3:0][31:0] out_data
);

  logic                   reset;
  logic [8:0]             gated_clk;
  logic [10:0]            first;
  logic [10:0][3:0][31:0] data;
  logic [10:4]            shuffled_first;
  logic [10:4][3:0][31:0] shuffled_data;

  assign reset = ~rst_n;

  for (genvar group = 0; group < 9; group++) begin : gen_gate
    clock_gate gate (
      .clk(clk),
      .enable(advance),
      .reset(reset),
      .test_enable(test_enable),
      .gated_clk(gated_clk[group])
    );
  end

  // Input register
  always_ff @(posedge gated_clk[0]) begin
    if (!rst_n) begin
      first[0] <= 1'b0;
    end else begin
      first[0] <= in_valid & in_first;
    end
  end

  always_ff @(posedge gated_clk[0]) begin
    data[0] <= in_data;
  end

  // Stages 1 and 2, across paths
  for (genvar stage = 1; stage <= 2; stage++) begin : gen_cross
    fft_pe_cross #(
      .STAGE(stage)
    ) pe (
      .clk(gated_clk[0]),
      .rst_n(rst_n),
      .in_first(first[stage-1]),
      .in_data(data[stage-1]),
      .out_first(first[stage]),
      .out_data(data[stage])
    );
  end

  // Stage 3, adjacent cycles
  fft_pe_serial #(
    .STAGE(3)
  ) pe3 (
    .clk(gated_clk[1]),
    .rst_n(rst_n),
    .in_first(first[2]),
    .in_data(data[2]),
    .next_first(),
    .out_first(first[3]),
    .out_data(data[3])
  );

  // Stages 4 to 10, each behind its bit exchange
  for (genvar stage = 4; stage <= 10; stage++) begin : gen_serial
    localparam int BIT = 11 - stage;

    if (BIT >= 6) begin : gen_regfile
      fft_shuffle_regfile #(
        .BIT(BIT)
      ) shuffle (
        .clk(gated_clk[stage-2]),
        .rst_n(rst_n),
        .in_first(first[stage-1]),
        .in_data(data[stage-1]),
        .out_first(shuffled_first[stage]),
        .out_data(shuffled_data[stage])
      );
    end else begin : gen_flops
      fft_shuffle_flops #(
        .BIT(BIT)
      ) shuffle (
        .clk(gated_clk[stage-2]),
        .rst_n(rst_n),
        .in_first(first[stage-1]),
        .in_data(data[stage-1]),
        .out_first(shuffled_first[stage]),
        .out_data(shuffled_data[stage])
      );
    end

    if (stage == 10) begin : gen_last
      fft_pe_serial #(
        .STAGE(stage)
      ) pe (
        .clk(gated_clk[stage-2]),
        .rst_n(rst_n),
        .in_first(shuffled_first[stage]),
        .in_data(shuffled_data[stage]),
        .next_first(out_first_next),
        .out_first(first[stage]),
        .out_data(data[stage])
      );
    end else begin : gen_inner
      fft_pe_serial #(
        .STAGE(stage)
      ) pe (
        .clk(gated_clk[stage-2]),
        .rst_n(rst_n),
        .in_first(shuffled_first[stage]),
        .in_data(shuffled_data[stage]),
        .next_first(),
        .out_first(first[stage]),
        .out_data(data[stage])
      );
    end
  end

  assign out_first = first[10];
  assign out_data = data[10];

endmodule
