// One carrier's ring store; a read takes the cycle and a write waits for the next free one
module ring_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  output logic         write_ready
);

  logic write;

  // no write is taken while the writer is in reset
  assign write_ready = !read_enable && rst_n;
  assign write = write_valid && write_ready;

  ram_ring store (
    .clk(clk),
    .enable(read_enable || write),
    .write(write),
    .address(read_enable ? read_address : write_address),
    .write_data(write_data),
    .read_data(read_data)
  );

endmodule
