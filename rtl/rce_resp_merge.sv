// Response merge: a buffer per bank, emptied round-robin into a two-entry output stage that drives resp_.
// The stage takes a response whenever its skid entry is empty, which is a register, so the bank buffers,
// the round-robin pointer and the credits never wait on resp_ready. Only the output register, the skid
// valid flag and the registered accept follow resp_ready.
module rce_resp_merge
  import rce_pkg::*;
#(
  parameter int BUFFER_DEPTH = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  init_busy,
  input  logic [NUM_BANKS-1:0]                  bank_resp_valid,
  input  logic [NUM_BANKS-1:0][RESP_WIDTH-1:0]  bank_resp_data,
  output logic                                  resp_valid,
  input  logic                                  resp_ready,
  output logic [RESP_WIDTH-1:0]                 resp_data,
  output logic [NUM_BANKS-1:0]                  credit_return,
  output logic [NUM_BANKS-1:0]                  accepted,
  output logic                                  active
);

  logic [NUM_BANKS-1:0]                 buffer_empty;
  logic [NUM_BANKS-1:0][RESP_WIDTH-1:0] buffer_head;
  logic [NUM_BANKS-1:0]                 waiting;
  logic [NUM_BANKS-1:0][RESP_WIDTH-1:0] waiting_data;
  logic [NUM_BANKS-1:0]                 pop;
  logic [NUM_BANKS-1:0]                 bypass;

  // bank buffers
  // The entry gates open on every response from the bank, bypassed or not, to keep the grant out of their
  // enables. Credits in rce_dispatch keep every buffer from overflowing. A response that finds its buffer
  // empty may go straight to the output stage, which brings the credit loop down to the bank's own rate of
  // one op every second cycle.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_buffer
    rce_fifo #(
      .WIDTH(RESP_WIDTH),
      .DEPTH(BUFFER_DEPTH)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .init_busy  (init_busy),
      .push       (bank_resp_valid[bank] & !bypass[bank]),
      .load       (bank_resp_valid[bank]),
      .push_data  (bank_resp_data[bank]),
      .pop        (pop[bank] & !buffer_empty[bank]),
      .flush      (1'b0),
      .head       (buffer_head[bank]),
      .empty      (buffer_empty[bank]),
      .full       ()
    );

    assign waiting[bank] = !buffer_empty[bank] | bank_resp_valid[bank];
    assign waiting_data[bank] = buffer_empty[bank] ? bank_resp_data[bank] : buffer_head[bank];
    assign bypass[bank] = pop[bank] & buffer_empty[bank];
  end

  // round-robin grant
  logic [1:0]           last_bank;
  logic [NUM_BANKS-1:0] grant;
  logic [1:0]           grant_bank;
  logic                 any_waiting;

  // the nearest waiting bank after the last one served wins
  always_comb begin
    grant_bank = last_bank;
    for (int offset = NUM_BANKS; offset >= 1; offset--) begin
      if (waiting[2'(last_bank + 2'(offset))]) begin
        grant_bank = 2'(last_bank + 2'(offset));
      end
    end
  end

  assign any_waiting = |waiting;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      grant[bank] = any_waiting & (grant_bank == 2'(bank));
    end
  end

  logic [RESP_WIDTH-1:0] granted_head;

  always_comb begin
    granted_head = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      granted_head = granted_head | (grant[bank] ? waiting_data[bank] : '0);
    end
  end

  // entry into the output stage
  // The stage has room while its skid entry is empty. The credit goes back in the cycle the response
  // enters the stage, so a credit can be used on the bank's next issue slot.
  logic skid_valid;
  logic enter;

  assign enter = !skid_valid & any_waiting;
  assign pop = enter ? grant : '0;
  assign credit_return = pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank <= 2'd3;
    end else if (enter) begin
      last_bank <= grant_bank;
    end
  end

  // skid entry
  // It loads on every entry while the output register is full, whether or not that word leaves in the
  // same cycle, so that resp_ready stays out of its gate.
  logic                  skid_clk;
  logic [RESP_WIDTH-1:0] skid_data;
  logic [1:0]            skid_bank;

  rce_clock_gate u_gate_skid (
    .clk        (clk),
    .enable     ((enter & resp_valid) | !rst_n | init_busy),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= granted_head;
    skid_bank <= grant_bank;
  end

  // output register
  // Its gate opens whenever a word could load, and resp_ready only selects between the new word and the
  // held one, so the port reaches no gate enable.
  logic                  advance;
  logic                  out_clk;
  logic [1:0]            out_bank;
  logic                  transferred;
  logic [1:0]            transferred_bank;

  assign advance = !resp_valid | resp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      skid_valid <= 1'b0;
      transferred <= 1'b0;
    end else begin
      resp_valid <= !advance | skid_valid | enter;
      skid_valid <= !advance & (skid_valid | enter);
      transferred <= resp_valid & resp_ready;
    end
  end

  rce_clock_gate u_gate_out (
    .clk        (clk),
    .enable     (enter | skid_valid | !rst_n | init_busy),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      resp_data <= '0;
      out_bank <= 2'd0;
    end else if (advance) begin
      resp_data <= skid_valid ? skid_data : granted_head;
      out_bank <= skid_valid ? skid_bank : grant_bank;
    end
  end

  // registered accept, for the release rule of the speculative reads
  always_ff @(posedge clk) begin
    transferred_bank <= out_bank;
  end

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      accepted[bank] = transferred & (transferred_bank == 2'(bank));
    end
  end

  assign active = any_waiting | resp_valid | skid_valid | transferred;

endmodule
