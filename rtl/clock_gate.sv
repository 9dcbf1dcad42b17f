// Integrated clock gate; reset opens the gate so gated registers see their reset
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R gate (
    .CLK(clk),
    .ENA(enable | reset),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
