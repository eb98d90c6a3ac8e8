// AHB-Lite slave response check against the register timing of the specification
`timescale 1ns / 1ps
module rce_tb_ahb_check (
  input logic hclk,
  input logic active,
  input logic hsel,
  input logic [11:0] haddr,
  input logic [1:0] htrans,
  input logic hwrite,
  input logic [2:0] hsize,
  input logic hready,
  input logic hreadyout,
  input logic hresp,
  output int violations
);

  logic in_data_phase;
  logic phase_write;
  logic phase_count;
  int phase_cycles;
  logic error_seen;

  initial violations = 0;

  task automatic violation(string msg);
    violations++;
    $display("BENCH FAIL [ahb] %s", msg);
  endtask

  always @(posedge hclk) begin
    if (!active) begin
      in_data_phase <= 1'b0;
      phase_cycles <= 0;
      error_seen <= 1'b0;
    end else begin
      if ($isunknown({hreadyout, hresp})) violation("hreadyout or hresp unknown");

      // data phase of the previous transfer
      if (in_data_phase) begin
        if (hresp && !hreadyout) begin
          if (error_seen || phase_cycles != 0) violation("ERROR response not in its first data cycle");
          error_seen <= 1'b1;
        end else if (hresp && hreadyout && !error_seen) begin
          violation("ERROR response without its first cycle");
        end else if (!hresp && error_seen) begin
          violation("ERROR response cut short");
        end else if (!hresp && hreadyout) begin
          if (phase_write && phase_cycles != 0) violation($sformatf("write took %0d wait states", phase_cycles));
          // a COUNT read waits for a snapshot in progress
          if (!phase_write && (phase_count ? phase_cycles < 1 : phase_cycles != 1))
            violation($sformatf("read of %s took %0d wait states", phase_count ? "COUNT" : "a register", phase_cycles));
        end
        if (!hreadyout) phase_cycles <= phase_cycles + 1;
      end else if (!hreadyout || hresp) begin
        violation("wait state or ERROR with no transfer in its data phase");
      end

      // address phase accepted at this edge
      if (hready) begin
        in_data_phase <= hsel && htrans[1];
        phase_write <= hwrite;
        phase_count <= haddr >= 12'h100 && haddr < 12'h140;
        phase_cycles <= 0;
        error_seen <= 1'b0;
      end
    end
  end

endmodule
