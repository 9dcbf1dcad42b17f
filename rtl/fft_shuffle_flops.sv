// Serial bit exchange of time bits BIT and 0 in a shift register of 2^BIT - 1 samples.
// A sample with time bit BIT set and bit 0 clear leaves at once, while the delay line takes back its
// own output (the partner sample, which so waits twice); all others pass through the delay. A carrier
// comes out 2^BIT - 1 cycles later with the two bits exchanged, and the drain of one carrier never
// meets an exchange of the next, so carriers may follow at any distance.
module fft_shuffle_flops #(
  parameter int BIT = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_first,
  input  logic [3:0][31:0] in_data,
  output logic             out_first,
  output logic [3:0][31:0] out_data
);

  localparam int DEPTH = (1 << BIT) - 1;

  logic [BIT:0]           count;
  logic [BIT:0]           index;
  logic                   active;
  logic                   exchange;
  logic [3:0][31:0]       line [DEPTH];
  logic [3:0][31:0]       line_in;

  // Time index of the input sample
  always_comb begin
    if (in_first) begin
      index = '0;
    end else begin
      index = count;
    end
    exchange = index[BIT] & ~index[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      active <= 1'b0;
      out_first <= 1'b0;
    end else begin
      count <= index + 1'b1;
      out_first <= active & (index == (BIT + 1)'(DEPTH));
      if (in_first) begin
        active <= 1'b1;
      end else if (index == (BIT + 1)'(DEPTH)) begin
        active <= 1'b0;
      end
    end
  end

  // Delay line
  always_comb begin
    if (exchange) begin
      line_in = line[DEPTH-1];
    end else begin
      line_in = in_data;
    end
  end

  always_ff @(posedge clk) begin
    line[0] <= line_in;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
    if (exchange) begin
      out_data <= in_data;
    end else begin
      out_data <= line[DEPTH-1];
    end
  end

endmodule
