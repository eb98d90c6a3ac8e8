// Bad case for the power check: the root clock gates of the top and of every
// bank held open, as if their enables were stuck at 1
module power_root_gates_open;

  initial begin
    force rce_tb.dut.root_enable = 1'b1;
    force rce_tb.dut.u_bank0.\u_root_gate.enable = 1'b1;
    force rce_tb.dut.u_bank1.\u_root_gate.enable = 1'b1;
    force rce_tb.dut.u_bank2.\u_root_gate.enable = 1'b1;
    force rce_tb.dut.u_bank3.\u_root_gate.enable = 1'b1;
  end

endmodule
