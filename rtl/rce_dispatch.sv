// Per-bank dispatch: the host-op queue (lookups and invalidates in arrival order), the fill queue and the
// probe queue, and an arbiter that loads one op at a time into the request register facing the bank, fill
// first, then host op, then probe. A lookup or reject needs a response credit and a probe an fread credit,
// so the top's buffers always have room for what the bank returns, as the bank has no ready on them.
module rce_dispatch
  import rce_pkg::*;
#(
  parameter int HOST_DEPTH = 8,
  parameter int FILL_DEPTH = 4,
  parameter int PROBE_DEPTH = 2,
  parameter int RESP_CREDITS = 4,
  parameter int FREAD_CREDITS = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                init_busy,
  input  logic                                inval_push,
  input  logic [BREQ_WIDTH-1:0]               inval_word,
  input  logic                                lookup_push,
  input  logic [BREQ_WIDTH-1:0]               lookup_word,
  output logic                                host_space_one,
  output logic                                host_space_two,
  input  logic                                fill_push,
  input  logic [FILL_WIDTH-FL_ENTRY_LSB-1:0]  fill_word,
  output logic                                fill_space,
  input  logic                                probe_push,
  input  logic [BREQ_WIDTH-1:0]               probe_word,
  output logic                                probe_space,
  input  logic                                hold_host,
  input  logic                                hold_fills,
  input  logic                                flush_probes,
  input  logic                                resp_credit_return,
  input  logic                                fread_credit_return,
  input  logic                                probe_done,
  input  logic                                bank_fread_valid,
  output logic                                req_valid,
  input  logic                                req_ready,
  output logic [BREQ_WIDTH-1:0]               req_data,
  output logic                                empty,
  output logic                                credits_out
);

  localparam int FILL_WORD_WIDTH = FILL_WIDTH - FL_ENTRY_LSB;
  localparam int RESP_CREDIT_BITS = $clog2(RESP_CREDITS + 1);
  localparam int FREAD_CREDIT_BITS = $clog2(FREAD_CREDITS + 1);

  // fill_word fields (fill_data without its bank bits)
  localparam int FW_ENTRY_LSB = 0;
  localparam int FW_SECTORS_LSB = FL_SECTORS_LSB - FL_ENTRY_LSB;
  localparam int FW_STATUS_LSB = FL_STATUS_LSB - FL_ENTRY_LSB;
  localparam int FW_CHECK_LSB = FL_CHECK_LSB - FL_ENTRY_LSB;

  logic                       pick_fill;
  logic                       pick_host;
  logic                       pick_probe;
  logic                       request_load;
  logic                       request_free;

  // queues
  logic [BREQ_WIDTH-1:0]      host_head;
  logic                       host_empty;
  logic [FILL_WORD_WIDTH-1:0] fill_head;
  logic                       fill_empty;
  logic                       fill_full;
  logic [BREQ_WIDTH-1:0]      probe_head;
  logic                       probe_empty;
  logic                       probe_full;

  rce_host_queue #(
    .WIDTH(BREQ_WIDTH),
    .DEPTH(HOST_DEPTH)
  ) u_host_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .init_busy  (init_busy),
    .push_first (inval_push),
    .data_first (inval_word),
    .push_second(lookup_push),
    .data_second(lookup_word),
    .pop        (request_load & pick_host),
    .head       (host_head),
    .empty      (host_empty),
    .space_one  (host_space_one),
    .space_two  (host_space_two)
  );

  rce_fifo #(
    .WIDTH(FILL_WORD_WIDTH),
    .DEPTH(FILL_DEPTH)
  ) u_fill_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .init_busy  (init_busy),
    .push       (fill_push),
    .load       (fill_push),
    .push_data  (fill_word),
    .pop        (request_load & pick_fill),
    .flush      (1'b0),
    .head       (fill_head),
    .empty      (fill_empty),
    .full       (fill_full)
  );

  assign fill_space = !fill_full;

  // probes are dropped by the prefetcher when this queue is full and flushed while MBIST holds the bank
  rce_fifo #(
    .WIDTH(BREQ_WIDTH),
    .DEPTH(PROBE_DEPTH)
  ) u_probe_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .init_busy  (init_busy),
    .push       (probe_push),
    .load       (probe_push),
    .push_data  (probe_word),
    .pop        (request_load & pick_probe),
    .flush      (flush_probes),
    .head       (probe_head),
    .empty      (probe_empty),
    .full       (probe_full)
  );

  assign probe_space = !probe_full;

  // credits
  // A credit is checked when an op enters the request register but taken only when the bank accepts it,
  // which shortens the credit loop by the wait in the register. This is safe because the register holds
  // one op, and an op loaded in the cycle of a transfer sees the count after that transfer.
  logic [RESP_CREDIT_BITS-1:0]  resp_credits;
  logic [FREAD_CREDIT_BITS-1:0] fread_credits;
  logic                         request_resp_credit;
  logic                         request_fread_credit;
  logic                         request_transfer;
  logic                         resp_credit_take;
  logic                         fread_credit_take;
  logic                         resp_credit_left;
  logic                         fread_credit_left;
  logic                         host_needs_credit;
  logic                         probe_dropped;

  assign host_needs_credit = host_head[BQ_OP_LSB +: 3] != OP_INVAL;
  assign request_transfer = req_valid & req_ready;
  assign resp_credit_take = request_transfer & request_resp_credit;
  assign fread_credit_take = request_transfer & request_fread_credit;
  assign resp_credit_left = resp_credits > RESP_CREDIT_BITS'(resp_credit_take);
  assign fread_credit_left = fread_credits > FREAD_CREDIT_BITS'(fread_credit_take);
  assign probe_dropped = probe_done & !bank_fread_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_credits <= RESP_CREDIT_BITS'(RESP_CREDITS);
      fread_credits <= FREAD_CREDIT_BITS'(FREAD_CREDITS);
    end else begin
      resp_credits <= resp_credits
                    - RESP_CREDIT_BITS'(resp_credit_take)
                    + RESP_CREDIT_BITS'(resp_credit_return);
      fread_credits <= fread_credits
                     - FREAD_CREDIT_BITS'(fread_credit_take)
                     + FREAD_CREDIT_BITS'(fread_credit_return)
                     + FREAD_CREDIT_BITS'(probe_dropped);
    end
  end

  // arbiter
  logic fill_eligible;
  logic host_eligible;
  logic probe_eligible;

  assign fill_eligible = !fill_empty & !hold_fills;
  assign host_eligible = !host_empty & !hold_host & (!host_needs_credit | resp_credit_left);
  assign probe_eligible = !probe_empty & !flush_probes & fread_credit_left;

  assign pick_fill = fill_eligible;
  assign pick_host = !fill_eligible & host_eligible;
  assign pick_probe = !fill_eligible & !host_eligible & probe_eligible;

  assign request_free = !req_valid | req_ready;
  assign request_load = request_free & (fill_eligible | host_eligible | probe_eligible);

  // fill request word
  logic [BREQ_WIDTH-1:0] fill_request;

  always_comb begin
    fill_request = '0;
    fill_request[BQ_OP_LSB +: 3] = OP_FILL;
    fill_request[BQ_MASK_LSB +: 8] = fill_head[FW_SECTORS_LSB +: 8];
    fill_request[BQ_AUX_LSB + AUX_ENTRY_LSB +: 6] = fill_head[FW_ENTRY_LSB +: 6];
    fill_request[BQ_AUX_LSB + AUX_FSTATUS_LSB +: 2] = fill_head[FW_STATUS_LSB +: 2];
    fill_request[BQ_AUX_LSB + AUX_CHECK_LSB +: 22] = fill_head[FW_CHECK_LSB +: 22];
  end

  // request register
  logic request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      request_resp_credit <= 1'b0;
      request_fread_credit <= 1'b0;
    end else begin
      req_valid <= request_load | (req_valid & !req_ready);
      if (request_load) begin
        request_resp_credit <= pick_host & host_needs_credit;
        request_fread_credit <= pick_probe;
      end
    end
  end

  rce_clock_gate u_gate_request (
    .clk        (clk),
    .enable     (request_load | !rst_n | init_busy),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (pick_fill) begin
      req_data <= fill_request;
    end else if (pick_host) begin
      req_data <= host_head;
    end else begin
      req_data <= probe_head;
    end
  end

  assign empty = host_empty & fill_empty & probe_empty & !req_valid;

  // a response or speculative read of this bank is still to come back
  assign credits_out = (resp_credits != RESP_CREDIT_BITS'(RESP_CREDITS))
                     | (fread_credits != FREAD_CREDIT_BITS'(FREAD_CREDITS));

  // checks start after the first reset, because the power-up state before it is arbitrary
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // credit bounds
  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(resp_credit_return && !resp_credit_take && resp_credits == RESP_CREDIT_BITS'(RESP_CREDITS)))
        else $error("rce_dispatch: response credit returned above its limit");
      assert (!(resp_credit_take && resp_credits == '0))
        else $error("rce_dispatch: response credit taken with none left");
    end
  end

endmodule
