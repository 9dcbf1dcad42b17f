// Downlink pass-through, exactly two core cycles. No reset, so a core reset leaves the bus running.
module dl_pass #(
  parameter int WIDTH = 264
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] dl_in,
  output logic [WIDTH-1:0] dl_out
);

  logic [WIDTH-1:0] dl_stage;

  always_ff @(posedge clk) begin
    dl_stage <= dl_in;
    dl_out <= dl_stage;
  end

endmodule
