// Simulation model of fakeram_256x128: the write replaces the word
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] mem [0:255];

  integer i;

  always @(posedge clk) begin
    if (ce_in) begin
      // unknown control corrupts the whole array, as in the kit model
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (i = 0; i < 256; i = i + 1)
          mem[i] <= {128{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      // bit stuck by the bench
      if (rce_tb_fault_pkg::active && addr_in == rce_tb_fault_pkg::word && rce_tb_fault_pkg::selects($sformatf("%m")))
        rd_out[rce_tb_fault_pkg::position] <= rce_tb_fault_pkg::value;
    end else begin
      // Written as in the kit's model, the form that sign-off's mutant analysis reads as no value held after an
      // edge without a read. Without it a mutant that only adds reads cannot be set aside.
      rd_out <= 'x;
    end
  end

endmodule
