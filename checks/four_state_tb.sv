// Four-state check of the top's control outputs after reset (Icarus)
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS = 1.111;
  localparam real HCLK_PERIOD_NS = 2.5;

  // Reset reaches the output registers after the synchronizer's two edges
  // and one more, which takes 7.5 ns on hclk, so the first eight core
  // cycles of power-up are not judged.
  localparam int SETTLE_CYCLES = 8;
  localparam int HCLK_RESET_GAP = 1000;
  localparam int READY_TIMEOUT = 20000;
  localparam int LOOKUPS = 6;
  localparam int TAIL_CYCLES = 400;

  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic lookup_valid;
  logic lookup_ready;
  logic [95:0] lookup_data;
  logic resp_valid;
  logic resp_ready;
  logic [63:0] resp_data;
  logic winv_valid;
  logic winv_ready;
  logic [47:0] winv_data;
  logic fread_valid;
  logic fread_ready;
  logic [63:0] fread_data;
  logic fill_valid;
  logic fill_ready;
  logic [39:0] fill_data;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic mbist_en;
  logic mbist_done;
  logic mbist_fail;

  rce_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_data(lookup_data),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .resp_data(resp_data),
    .winv_valid(winv_valid),
    .winv_ready(winv_ready),
    .winv_data(winv_data),
    .fread_valid(fread_valid),
    .fread_ready(fread_ready),
    .fread_data(fread_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  assign ahb_hready = 1'b1;

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.37;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // control outputs, sampled between edges
  string phase;
  bit judging;
  longint samples;
  longint unknown_samples;

  task automatic sample(input string clock_name);
    logic [8:0] controls;
    string names [9];
    controls = {lookup_ready, resp_valid, winv_ready, fread_valid, fill_ready,
                ahb_hreadyout, ahb_hresp, mbist_done, mbist_fail};
    names = '{"lookup_ready", "resp_valid", "winv_ready", "fread_valid", "fill_ready",
              "ahb_hreadyout", "ahb_hresp", "mbist_done", "mbist_fail"};
    samples++;
    for (int i = 0; i < 9; i++) begin
      if (controls[8 - i] !== 1'b0 && controls[8 - i] !== 1'b1) begin
        unknown_samples++;
        if (unknown_samples <= 20) begin
          $display("UNKNOWN %s = %b at %0.3f ns (%s, %s edge)", names[i], controls[8 - i], $realtime, phase, clock_name);
        end
      end
    end
  endtask

  always @(negedge clk) if (judging) sample("clk");
  always @(negedge hclk) if (judging) sample("hclk");

  // lookup word with its even parity over bits 0 to 89
  function automatic logic [95:0] lookup_word(input logic [33:0] line, input logic [5:0] namespace_id,
                                              input logic [23:0] id);
    logic [95:0] word;
    word = '0;
    word[33:0] = line;
    word[39:34] = namespace_id;
    word[47:40] = 8'hff;
    word[71:48] = id;
    word[88] = 1'b1;
    word[89] = 1'b1;
    for (int k = 0; k < 6; k++) begin
      for (int j = k; j < 90; j += 6) word[90 + k] = word[90 + k] ^ word[j];
    end
    return word;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  int responses;
  int freads;
  int failures;

  always @(posedge clk) begin
    if (resp_valid === 1'b1 && resp_ready === 1'b1) responses++;
    if (fread_valid === 1'b1 && fread_ready === 1'b1) freads++;
  end

  initial begin
    int waited;
    rst_n = 1'b0;
    hresetn = 1'b0;
    lookup_valid = 1'b0;
    lookup_data = '0;
    resp_ready = 1'b1;
    winv_valid = 1'b0;
    winv_data = '0;
    fread_ready = 1'b1;
    fill_valid = 1'b0;
    fill_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    failures = 0;

    // power-up, both resets held, no traffic
    phase = "power-up";
    cycles(SETTLE_CYCLES);
    judging = 1'b1;
    cycles(200);

    // core out of reset, AHB side still in reset
    phase = "hresetn held";
    rst_n = 1'b1;
    cycles(HCLK_RESET_GAP);
    @(negedge hclk);
    hresetn = 1'b1;

    // a trained lookup offered before the first ready cycle, then a short stream
    phase = "first lookups";
    for (int i = 0; i < LOOKUPS; i++) begin
      lookup_valid = 1'b1;
      lookup_data = lookup_word(34'h0_0040_0100 + 34'(i), 6'd9, 24'(i + 1));
      waited = 0;
      @(negedge clk);
      while (lookup_ready !== 1'b1 && waited < READY_TIMEOUT) begin
        waited++;
        @(negedge clk);
      end
      if (waited >= READY_TIMEOUT) begin
        $display("FAIL lookup %0d not accepted within %0d cycles", i, READY_TIMEOUT);
        failures++;
        break;
      end
      if (i == 0) $display("NOTE first lookup accepted %0d cycles after hresetn was released", waited);
      @(posedge clk);
      #0.1;
    end
    lookup_valid = 1'b0;

    phase = "after lookups";
    cycles(TAIL_CYCLES);
    judging = 1'b0;

    if (responses != LOOKUPS) begin
      $display("FAIL %0d responses to %0d lookups", responses, LOOKUPS);
      failures++;
    end
    $display("NOTE %0d samples, %0d responses, %0d speculative reads", samples, responses, freads);
    if (failures == 0 && unknown_samples == 0) begin
      $display("CHECK four_state PASS %0d 0", unknown_samples);
    end else begin
      $display("CHECK four_state FAIL %0d 0", unknown_samples);
    end
    $finish;
  end

endmodule
