// Second top level beside the bench: every change of the 22 macro enables
`timescale 1ns / 1ps

module macro_idle_monitor;

  wire [21:0] enables = {
    rce_tb.dut.u_stream.u_table1.u_sram.ce_in,
    rce_tb.dut.u_stream.u_table0.u_sram.ce_in,
    rce_tb.dut.u_bank3.u_plru_ram.u_sram.ce_in,
    rce_tb.dut.u_bank3.g_tag[3].u_ram.u_sram.ce_in,
    rce_tb.dut.u_bank3.g_tag[2].u_ram.u_sram.ce_in,
    rce_tb.dut.u_bank3.g_tag[1].u_ram.u_sram.ce_in,
    rce_tb.dut.u_bank3.g_tag[0].u_ram.u_sram.ce_in,
    rce_tb.dut.u_bank2.u_plru_ram.u_sram.ce_in,
    rce_tb.dut.u_bank2.g_tag[3].u_ram.u_sram.ce_in,
    rce_tb.dut.u_bank2.g_tag[2].u_ram.u_sram.ce_in,
    rce_tb.dut.u_bank2.g_tag[1].u_ram.u_sram.ce_in,
    rce_tb.dut.u_bank2.g_tag[0].u_ram.u_sram.ce_in,
    rce_tb.dut.u_bank1.u_plru_ram.u_sram.ce_in,
    rce_tb.dut.u_bank1.g_tag[3].u_ram.u_sram.ce_in,
    rce_tb.dut.u_bank1.g_tag[2].u_ram.u_sram.ce_in,
    rce_tb.dut.u_bank1.g_tag[1].u_ram.u_sram.ce_in,
    rce_tb.dut.u_bank1.g_tag[0].u_ram.u_sram.ce_in,
    rce_tb.dut.u_bank0.u_plru_ram.u_sram.ce_in,
    rce_tb.dut.u_bank0.g_tag[3].u_ram.u_sram.ce_in,
    rce_tb.dut.u_bank0.g_tag[2].u_ram.u_sram.ce_in,
    rce_tb.dut.u_bank0.g_tag[1].u_ram.u_sram.ce_in,
    rce_tb.dut.u_bank0.g_tag[0].u_ram.u_sram.ce_in
  };

  always @(enables) begin
    $display("MACRO_CE %0d %b", longint'($realtime * 1000.0), enables);
  end

endmodule
