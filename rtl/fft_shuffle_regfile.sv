// Serial bit exchange of time bits BIT and 0 (BIT 7 or 6) with the delay line in two register files.
// It works as the flop version: a sample with time bit BIT set and bit 0 clear leaves at once while
// the delay line writes back its own output. The delay of 2^BIT - 1 is a circular buffer of 2^BIT
// words, read two words ahead of the write because read data appears one cycle after its edge.
// Each word holds two paths.
module fft_shuffle_regfile #(
  parameter int BIT = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_first,
  input  logic [3:0][31:0] in_data,
  output logic             out_first,
  output logic [3:0][31:0] out_data
);

  localparam int DEPTH = (1 << BIT) - 1;

  logic [BIT:0]     count;
  logic [BIT:0]     index;
  logic             active;
  logic             exchange;
  logic [BIT-1:0]   write_address;
  logic [BIT-1:0]   read_address;
  logic [3:0][31:0] line_out;
  logic [3:0][31:0] line_in;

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
      write_address <= '0;
    end else begin
      count <= index + 1'b1;
      out_first <= active & (index == (BIT + 1)'(DEPTH));
      if (in_first) begin
        active <= 1'b1;
      end else if (index == (BIT + 1)'(DEPTH)) begin
        active <= 1'b0;
      end
      write_address <= write_address + 1'b1;
    end
  end

  // Delay line
  always_comb begin
    read_address = write_address + BIT'(2);
    if (exchange) begin
      line_in = line_out;
    end else begin
      line_in = in_data;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : gen_store
    if (BIT == 7) begin : gen_128
      regfile_128x64 store (
        .clk(clk),
        .write(1'b1),
        .write_address(write_address),
        .write_data(line_in[2*half+1:2*half]),
        .read(1'b1),
        .read_address(read_address),
        .read_data(line_out[2*half+1:2*half])
      );
    end else begin : gen_64
      regfile_64x64 store (
        .clk(clk),
        .write(1'b1),
        .write_address(write_address),
        .write_data(line_in[2*half+1:2*half]),
        .read(1'b1),
        .read_address(read_address),
        .read_data(line_out[2*half+1:2*half])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (exchange) begin
      out_data <= in_data;
    end else begin
      out_data <= line_out;
    end
  end

endmodule
