// Reset synchronizer with test-mode bypass
module rce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  // The kit has no scan flop with an asynchronous reset, so both edges of
  // the reset pass through the two flops while the clock runs.
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    sync <= meta;
  end

  // scan controls reset directly in test mode
  assign rst_n_out = test_mode ? rst_n_in : sync;

endmodule
