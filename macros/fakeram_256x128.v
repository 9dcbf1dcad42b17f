// Simulation model of fakeram_256x128 with the pins of its LEF. A read returns the word as it was before a write in
// the same cycle, and the output is unknown after any edge that does not read, as in the kit's model.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [7:0] addr_in,
  input  [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
