// Bad case for the power check: the top's root and unit clock gates and the
// root gate of every bank held open, as if their enables were stuck at 1
module power_root_gates_open;

  // The top's gates are forced at their cells' enable pins, since the
  // flattened netlist names their enable nets after the synthesis submodule.
  initial begin
    force rce_tb.dut.\u_root_gate.u_icg .ENA = 1'b1;
    force rce_tb.dut.\u_stream_gate.u_icg .ENA = 1'b1;
    force rce_tb.dut.\g_dispatch_gate[0].u_dispatch_gate.u_icg .ENA = 1'b1;
    force rce_tb.dut.\g_dispatch_gate[1].u_dispatch_gate.u_icg .ENA = 1'b1;
    force rce_tb.dut.\g_dispatch_gate[2].u_dispatch_gate.u_icg .ENA = 1'b1;
    force rce_tb.dut.\g_dispatch_gate[3].u_dispatch_gate.u_icg .ENA = 1'b1;
    force rce_tb.dut.u_bank0.\u_root_gate.enable = 1'b1;
    force rce_tb.dut.u_bank1.\u_root_gate.enable = 1'b1;
    force rce_tb.dut.u_bank2.\u_root_gate.enable = 1'b1;
    force rce_tb.dut.u_bank3.\u_root_gate.enable = 1'b1;
  end

endmodule
