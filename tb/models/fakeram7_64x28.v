// Simulation model of fakeram7_64x28: the write replaces the word
module fakeram7_64x28 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [27:0] rd_out;
  input [5:0] addr_in;
  input we_in;
  input [27:0] wd_in;
  input clk;
  input ce_in;

  reg [27:0] mem [0:63];

  integer i;

  always @(posedge clk) begin
    if (ce_in) begin
      // unknown control corrupts the whole array, as in the kit model
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (i = 0; i < 64; i = i + 1)
          mem[i] <= {28{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      // bit stuck by the bench
      if (rce_tb_fault_pkg::active && addr_in == rce_tb_fault_pkg::word && rce_tb_fault_pkg::selects($sformatf("%m")))
        rd_out[rce_tb_fault_pkg::position] <= rce_tb_fault_pkg::value;
    end else begin
      rd_out <= {28{1'bx}};
    end
  end

endmodule
