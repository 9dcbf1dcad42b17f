// Lane group stage of the ring read: 4:1 select of the group's rings into one registered word
module ring_read_group (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            capture,
  input  logic [1:0]      select,
  input  logic [3:0][255:0] read_data,
  output logic [255:0]    word
);

  logic gated_clk;

  // The ring's output is valid only in the cycle after its read, so the word is taken then even
  // while the pipeline behind it is stalled.
  clock_gate gate (
    .clk(clk),
    .enable(capture),
    .reset(!rst_n),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    word <= read_data[select];
  end

endmodule
