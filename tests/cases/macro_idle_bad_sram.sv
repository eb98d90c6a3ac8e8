// Bad case for the macro-idle check: a PLRU macro wrapper with its enable
// tied high, so every bank reads its PLRU macro in every cycle
module rce_sram_64x28 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  fakeram7_64x28 u_sram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we & ce),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (1'b1)
  );

endmodule
