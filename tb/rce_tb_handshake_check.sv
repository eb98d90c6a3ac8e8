// Valid/ready rule check on one outgoing link
`timescale 1ns / 1ps
module rce_tb_handshake_check #(
  parameter int WIDTH = 64,
  parameter string NAME = "link"
) (
  input logic clk,
  input logic active,
  input logic valid,
  input logic ready,
  input logic [WIDTH-1:0] data,
  output int violations
);

  logic held;
  logic [WIDTH-1:0] held_data;

  initial violations = 0;

  always @(posedge clk) begin
    if (!active) begin
      held <= 1'b0;
    end else begin
      if ($isunknown(valid)) begin
        violations <= violations + 1;
        $display("BENCH FAIL [%s] valid is unknown", NAME);
      end else if (valid && $isunknown(data)) begin
        violations <= violations + 1;
        $display("BENCH FAIL [%s] data is unknown while valid", NAME);
      end

      // a pending transfer must stay offered with the same data
      if (held && !valid) begin
        violations <= violations + 1;
        $display("BENCH FAIL [%s] valid dropped before the transfer", NAME);
      end else if (held && valid && data !== held_data) begin
        violations <= violations + 1;
        $display("BENCH FAIL [%s] data changed before the transfer: %h -> %h", NAME, held_data, data);
      end
      held <= valid && !ready;
      held_data <= data;
    end
  end

endmodule
