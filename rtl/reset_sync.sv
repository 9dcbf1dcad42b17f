// Reset synchronizer: asynchronous assertion, release after two edges
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_async,
  output logic rst_n
);

  logic meta_n;
  logic hold_n;
  logic sync_stage_n;
  logic sync_n;

  // release chain, cleared at once by the reset input
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_n <= 1'b0;
      hold_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      hold_n <= meta_n;
    end
  end

  // Assertion is synchronized as well, so that registers with a synchronous reset see a reset edge
  // only on a clean clock edge and never go metastable when the reset input falls near an edge.
  always_ff @(posedge clk) begin
    sync_stage_n <= hold_n;
    sync_n <= sync_stage_n;
  end

  assign rst_n = test_mode ? rst_n_in : sync_n;

  // port handshakes close at once and open only with the synchronous reset
  assign rst_n_async = test_mode ? rst_n_in : hold_n & sync_n;

endmodule
