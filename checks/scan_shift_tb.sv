// Shift of a random pattern through the 20 scan chains of the netlist (Icarus)
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic clk;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  rce_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(clk),
    .hresetn(1'b1),
    .lookup_valid(1'b0),
    .lookup_ready(),
    .lookup_data(96'd0),
    .resp_valid(),
    .resp_ready(1'b0),
    .resp_data(),
    .winv_valid(1'b0),
    .winv_ready(),
    .winv_data(48'd0),
    .fread_valid(),
    .fread_ready(1'b0),
    .fread_data(),
    .fill_valid(1'b0),
    .fill_ready(),
    .fill_data(40'd0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(1'b0),
    .mbist_done(),
    .mbist_fail()
  );

  // Both clocks run together at the shift period, hclk's chain included.
  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
  end

  // scan_out is sampled, and the next scan_in bit driven, half a period
  // after each shifting edge. scan_shift.py judges the log.
  int cycles;
  int seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: +cycles is needed");
      $finish;
    end
    seed = 1;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = $random(seed);
      $display("SHIFT %0d %b %b", cycle, scan_out, scan_in);
    end
    $finish;
  end

endmodule
