// Second top level beside the bench: macro enables and root clock gates in the peak window
`timescale 1ns / 1ps

module peak_activity_monitor;

  longint cycles;
  longint tag [4];
  longint plru [4];
  longint bank_open [4];
  longint stream;
  longint top_open;

  wire [3:0] tag_enables [4];
  wire [3:0] plru_enables;
  wire [3:0] bank_enables;

  assign tag_enables[0] = {rce_tb.dut.u_bank0.g_tag[3].u_ram.u_sram.ce_in, rce_tb.dut.u_bank0.g_tag[2].u_ram.u_sram.ce_in,
                           rce_tb.dut.u_bank0.g_tag[1].u_ram.u_sram.ce_in, rce_tb.dut.u_bank0.g_tag[0].u_ram.u_sram.ce_in};
  assign tag_enables[1] = {rce_tb.dut.u_bank1.g_tag[3].u_ram.u_sram.ce_in, rce_tb.dut.u_bank1.g_tag[2].u_ram.u_sram.ce_in,
                           rce_tb.dut.u_bank1.g_tag[1].u_ram.u_sram.ce_in, rce_tb.dut.u_bank1.g_tag[0].u_ram.u_sram.ce_in};
  assign tag_enables[2] = {rce_tb.dut.u_bank2.g_tag[3].u_ram.u_sram.ce_in, rce_tb.dut.u_bank2.g_tag[2].u_ram.u_sram.ce_in,
                           rce_tb.dut.u_bank2.g_tag[1].u_ram.u_sram.ce_in, rce_tb.dut.u_bank2.g_tag[0].u_ram.u_sram.ce_in};
  assign tag_enables[3] = {rce_tb.dut.u_bank3.g_tag[3].u_ram.u_sram.ce_in, rce_tb.dut.u_bank3.g_tag[2].u_ram.u_sram.ce_in,
                           rce_tb.dut.u_bank3.g_tag[1].u_ram.u_sram.ce_in, rce_tb.dut.u_bank3.g_tag[0].u_ram.u_sram.ce_in};
  assign plru_enables = {rce_tb.dut.u_bank3.u_plru_ram.u_sram.ce_in, rce_tb.dut.u_bank2.u_plru_ram.u_sram.ce_in,
                         rce_tb.dut.u_bank1.u_plru_ram.u_sram.ce_in, rce_tb.dut.u_bank0.u_plru_ram.u_sram.ce_in};
  assign bank_enables = {rce_tb.dut.u_bank3.u_root_gate.enable, rce_tb.dut.u_bank2.u_root_gate.enable,
                         rce_tb.dut.u_bank1.u_root_gate.enable, rce_tb.dut.u_bank0.u_root_gate.enable};

  initial begin
    cycles = 0;
    stream = 0;
    top_open = 0;
    for (int b = 0; b < 4; b++) begin
      tag[b] = 0;
      plru[b] = 0;
      bank_open[b] = 0;
    end
  end

  always @(posedge rce_tb.clk) begin
    if (rce_tb.peak_window) begin
      cycles++;
      for (int b = 0; b < 4; b++) begin
        tag[b] += $countones(tag_enables[b]);
        plru[b] += plru_enables[b];
        bank_open[b] += bank_enables[b];
      end
      stream += rce_tb.dut.u_stream.u_table0.u_sram.ce_in + rce_tb.dut.u_stream.u_table1.u_sram.ce_in;
      top_open += rce_tb.dut.u_root_gate.enable;
    end
  end

  // per 1000 cycles; tag counts the four macros of a bank together
  always @(negedge rce_tb.peak_window) begin
    for (int b = 0; b < 4; b++)
      $display("ACTIVITY bank%0d tag_enables %0d plru_enables %0d clock_open %0d", b, tag[b] * 1000 / cycles,
               plru[b] * 1000 / cycles, bank_open[b] * 1000 / cycles);
    $display("ACTIVITY top stream_enables %0d clock_open %0d cycles %0d", stream * 1000 / cycles,
             top_open * 1000 / cycles, cycles);
  end

endmodule
