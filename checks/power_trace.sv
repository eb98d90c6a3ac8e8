// Second top level beside the bench: waves of the design in one window
`timescale 1ns / 1ps

module power_trace;

  string file;
  longint from_ns;
  longint to_ns;

  // The run ends when the window closes, because Verilator's waves ignore $dumpoff.
  initial begin
    if ($value$plusargs("trace_file=%s", file)) begin
      if (!$value$plusargs("trace_from_ns=%d", from_ns) || !$value$plusargs("trace_to_ns=%d", to_ns)) begin
        $display("power_trace: +trace_from_ns and +trace_to_ns are needed with +trace_file");
        $fatal(1);
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, rce_tb.dut);
      #(to_ns - from_ns);
      $display("power_trace: window %0d to %0d ns written", from_ns, to_ns);
      $finish;
    end
  end

endmodule
