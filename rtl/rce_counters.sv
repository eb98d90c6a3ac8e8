// Event counters in the core clock domain, with the snapshot that the AHB side reads
module rce_counters
  import rce_pkg::*;
#(
  parameter int NUM_COUNTERS = 16
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 init_busy,
  input  logic                                 init_end,
  input  logic [NUM_BANKS-1:0][BANK_EVENTS-1:0] bank_event,
  input  logic                                 ev_train_drop,
  input  logic                                 ev_row_fetch,
  input  logic                                 ev_probe_drop,
  input  logic                                 snapshot_take,
  output logic [NUM_COUNTERS-1:0][31:0]        snapshot,
  output logic                                 active
);

  // counter numbers that are not bank events
  localparam int CNT_TRAIN_DROPS = 14;
  localparam int CNT_ROW_FETCHES = 15;

  logic [NUM_BANKS*BANK_EVENTS-1:0] event_bits;
  logic [NUM_COUNTERS-1:0][2:0]     increment_next;
  logic [NUM_COUNTERS-1:0][2:0]     increment;
  logic [NUM_COUNTERS-1:0][31:0]    count;

  assign event_bits = bank_event;

  // events this cycle, up to five for probe drops
  always_comb begin
    increment_next = '0;
    for (int counter = 0; counter < BANK_EVENTS; counter++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        increment_next[counter] = increment_next[counter] + 3'(event_bits[bank * BANK_EVENTS + counter]);
      end
    end
    increment_next[EV_PROBE_DROPPED] = increment_next[EV_PROBE_DROPPED] + 3'(ev_probe_drop);
    increment_next[CNT_TRAIN_DROPS] = 3'(ev_train_drop);
    increment_next[CNT_ROW_FETCHES] = 3'(ev_row_fetch);
  end

  logic increment_clk;

  rce_clock_gate u_gate_increment (
    .clk        (clk),
    .enable     ((|increment_next) | (|increment) | !rst_n | init_busy),
    .test_enable(scan_en),
    .gated_clk  (increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= increment_next;
    end
  end

  // counters, each clocked only when it moves
  for (genvar counter = 0; counter < NUM_COUNTERS; counter++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    rce_clock_gate u_gate (
      .clk        (clk),
      .enable     ((increment[counter] != 3'd0) | !rst_n | init_busy),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'(increment[counter]);
      end
    end

    assign count[counter] = value;
  end

  // snapshot
  // The held copy stays still through a core reset and the initialization,
  // because the hclk side may still read it until its status synchronizer
  // sees the reset. It takes the cleared counters when the initialization ends.
  logic snapshot_clk;

  rce_clock_gate u_gate_snapshot (
    .clk        (clk),
    .enable     (snapshot_take | init_end),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count;
  end

  assign active = (|bank_event) | ev_train_drop | ev_row_fetch | ev_probe_drop | (|increment);

endmodule
