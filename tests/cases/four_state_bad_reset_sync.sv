// Bad case for the four-state check: a reset synchronizer that loses the
// reset in functional mode, so no clk-domain or hclk-domain flop is cleared
module rce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    meta <= 1'b1;
    sync <= meta;
  end

  assign rst_n_out = test_mode ? rst_n_in : sync;

endmodule
