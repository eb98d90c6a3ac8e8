// Reset register for a reset released synchronously to its clock
module rce_reset_reg (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // AHB-Lite releases HRESETn just after a rising edge of HCLK, so one
  // register suffices and the slave is out of reset at the next edge.
  logic release_q;

  always_ff @(posedge clk) begin
    release_q <= rst_n_in;
  end

  // scan controls reset directly in test mode
  assign rst_n_out = test_mode ? rst_n_in : release_q;

endmodule
