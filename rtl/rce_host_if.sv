// Host port registers, lookup parity, line hash and the push into the per-bank host queues. A lookup and an
// invalidate taken in one cycle travel as a pair through a head register with a skid register behind it, so
// both readies come from one flop and the order between the two ports is kept. The head pushes its
// invalidate before its lookup and waits until every queue it needs has room. A lookup with a parity error
// goes to its bank as a reject. The port registers run on port_clk, the ungated clock, through their own
// gates, so they capture while the top's root gate is still closed. The head keeps the bank of each op in
// flops beside its data, so that a dispatch's clock gate sees only flops.
module rce_host_if
  import rce_pkg::*;
(
  input  logic                    clk,
  input  logic                    port_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    init_busy,
  input  logic                    accept_enable,
  input  logic                    lookup_valid,
  output logic                    lookup_ready,
  input  logic [LOOKUP_WIDTH-1:0] lookup_data,
  input  logic                    winv_valid,
  output logic                    winv_ready,
  input  logic [WINV_WIDTH-1:0]   winv_data,
  input  logic [NUM_BANKS-1:0]    host_space_one,
  input  logic [NUM_BANKS-1:0]    host_space_two,
  output logic [NUM_BANKS-1:0]    inval_push,
  output logic [BREQ_WIDTH-1:0]   inval_word,
  output logic [NUM_BANKS-1:0]    lookup_push,
  output logic [BREQ_WIDTH-1:0]   lookup_word,
  output logic                    train_valid,
  output logic [33:0]             train_la,
  output logic [5:0]              train_ns,
  output logic [15:0]             train_remaining,
  output logic                    empty,
  output logic                    active,
  output logic                    wake,
  output logic [NUM_BANKS-1:0]    bank_wake
);

  logic                    port_ready;
  logic                    port_ready_next;
  logic                    lookup_take;
  logic                    inval_take;
  logic                    head_lookup_valid;
  logic                    head_inval_valid;
  logic                    skid_lookup_valid;
  logic                    skid_inval_valid;
  logic [LOOKUP_WIDTH-1:0] head_lookup;
  logic [WINV_WIDTH-1:0]   head_inval;
  logic [LOOKUP_WIDTH-1:0] skid_lookup;
  logic [WINV_WIDTH-1:0]   skid_inval;
  logic                    head_full;
  logic                    skid_full;
  logic                    head_pop;
  logic                    head_free;
  logic                    head_from_skid;
  logic                    head_from_port;
  logic                    skid_from_port;

  assign lookup_take = lookup_valid & port_ready;
  assign inval_take = winv_valid & port_ready;
  assign head_full = head_lookup_valid | head_inval_valid;
  assign skid_full = skid_lookup_valid | skid_inval_valid;

  // hash and queue room
  logic [9:0] lookup_hash;
  logic [9:0] inval_hash;
  logic [1:0] lookup_bank;
  logic [1:0] inval_bank;
  logic       inval_fits;
  logic       lookup_fits;
  logic       pair_fits;

  assign lookup_hash = line_hash(head_lookup[LK_LA_LSB +: 34], head_lookup[LK_NS_LSB +: 6]);
  assign inval_hash = line_hash(head_inval[WI_LA_LSB +: 34], head_inval[WI_NS_LSB +: 6]);

  assign inval_fits = !head_inval_valid | host_space_one[inval_bank];
  assign lookup_fits = !head_lookup_valid | host_space_one[lookup_bank];
  assign pair_fits = !(head_inval_valid & head_lookup_valid & (inval_bank == lookup_bank))
                   | host_space_two[inval_bank];

  assign head_pop = head_full & inval_fits & lookup_fits & pair_fits;
  assign head_free = !head_full | head_pop;

  // head and skid moves
  // port_ready is only 1 while the skid is empty, so a transfer never meets a full skid
  assign head_from_skid = head_free & skid_full;
  assign head_from_port = head_free & !skid_full & (lookup_take | inval_take);
  assign skid_from_port = !head_free & (lookup_take | inval_take);

  // port control gate
  // With no valid at the ports and the head and skid empty, only a change of accept_enable moves these flops.
  logic control_enable;
  logic control_clk;

  assign control_enable = lookup_valid
                        | winv_valid
                        | head_full
                        | skid_full
                        | (port_ready != accept_enable)
                        | !rst_n
                        | init_busy;

  rce_clock_gate u_gate_control (
    .clk        (port_clk),
    .enable     (control_enable),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      head_lookup_valid <= 1'b0;
      head_inval_valid <= 1'b0;
      skid_lookup_valid <= 1'b0;
      skid_inval_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      if (head_from_skid) begin
        head_lookup_valid <= skid_lookup_valid;
        head_inval_valid <= skid_inval_valid;
      end else if (head_from_port) begin
        head_lookup_valid <= lookup_take;
        head_inval_valid <= inval_take;
      end else if (head_pop) begin
        head_lookup_valid <= 1'b0;
        head_inval_valid <= 1'b0;
      end
      if (head_from_skid) begin
        skid_lookup_valid <= 1'b0;
        skid_inval_valid <= 1'b0;
      end else if (skid_from_port) begin
        skid_lookup_valid <= lookup_take;
        skid_inval_valid <= inval_take;
      end
      port_ready <= port_ready_next;
    end
  end

  assign port_ready_next = accept_enable & !skid_from_port & !(skid_full & !head_from_skid);

  assign lookup_ready = port_ready;
  assign winv_ready = port_ready;

  // port data registers
  logic head_lookup_load;
  logic head_inval_load;
  logic skid_lookup_load;
  logic skid_inval_load;
  logic head_lookup_clk;
  logic head_inval_clk;
  logic skid_lookup_clk;
  logic skid_inval_clk;

  assign head_lookup_load = (head_from_skid & skid_lookup_valid) | (head_from_port & lookup_take);
  assign head_inval_load = (head_from_skid & skid_inval_valid) | (head_from_port & inval_take);
  assign skid_lookup_load = skid_from_port & lookup_take;
  assign skid_inval_load = skid_from_port & inval_take;

  rce_clock_gate u_gate_head_lookup (
    .clk        (port_clk),
    .enable     (head_lookup_load | !rst_n | init_busy),
    .test_enable(scan_en),
    .gated_clk  (head_lookup_clk)
  );

  rce_clock_gate u_gate_head_inval (
    .clk        (port_clk),
    .enable     (head_inval_load | !rst_n | init_busy),
    .test_enable(scan_en),
    .gated_clk  (head_inval_clk)
  );

  rce_clock_gate u_gate_skid_lookup (
    .clk        (port_clk),
    .enable     (skid_lookup_load | !rst_n | init_busy),
    .test_enable(scan_en),
    .gated_clk  (skid_lookup_clk)
  );

  rce_clock_gate u_gate_skid_inval (
    .clk        (port_clk),
    .enable     (skid_inval_load | !rst_n | init_busy),
    .test_enable(scan_en),
    .gated_clk  (skid_inval_clk)
  );

  // head words and their banks
  logic [LOOKUP_WIDTH-1:0] head_lookup_next;
  logic [WINV_WIDTH-1:0]   head_inval_next;
  logic [9:0]              lookup_hash_next;
  logic [9:0]              inval_hash_next;

  assign head_lookup_next = skid_full ? skid_lookup : lookup_data;
  assign head_inval_next = skid_full ? skid_inval : winv_data;
  assign lookup_hash_next = line_hash(head_lookup_next[LK_LA_LSB +: 34], head_lookup_next[LK_NS_LSB +: 6]);
  assign inval_hash_next = line_hash(head_inval_next[WI_LA_LSB +: 34], head_inval_next[WI_NS_LSB +: 6]);

  always_ff @(posedge head_lookup_clk) begin
    head_lookup <= head_lookup_next;
    lookup_bank <= lookup_hash_next[1:0];
  end

  always_ff @(posedge head_inval_clk) begin
    head_inval <= head_inval_next;
    inval_bank <= inval_hash_next[1:0];
  end

  always_ff @(posedge skid_lookup_clk) begin
    skid_lookup <= lookup_data;
  end

  always_ff @(posedge skid_inval_clk) begin
    skid_inval <= winv_data;
  end

  // parity: bit k covers data bits j < 90 with j mod 6 == k
  logic [5:0] parity_sum;
  logic       parity_error;

  always_comb begin
    parity_sum = '0;
    for (int bit_index = 0; bit_index < LK_PARITY_LSB; bit_index++) begin
      parity_sum[bit_index % 6] = parity_sum[bit_index % 6] ^ head_lookup[bit_index];
    end
  end

  assign parity_error = parity_sum != head_lookup[LK_PARITY_LSB +: 6];

  // bank request words
  always_comb begin
    lookup_word = '0;
    lookup_word[BQ_OP_LSB +: 3] = parity_error ? OP_REJECT : OP_LOOKUP;
    lookup_word[BQ_SET_LSB +: 8] = lookup_hash[9:2];
    lookup_word[BQ_TAG_LSB +: 24] = head_lookup[LK_LA_LSB + 10 +: 24];
    lookup_word[BQ_NS_LSB +: 6] = head_lookup[LK_NS_LSB +: 6];
    lookup_word[BQ_MASK_LSB +: 8] = head_lookup[LK_MASK_LSB +: 8];
    lookup_word[BQ_AUX_LSB + AUX_ID_LSB +: 24] = head_lookup[LK_ID_LSB +: 24];
    lookup_word[BQ_ALLOC_BIT] = head_lookup[LK_ALLOC_BIT];
  end

  always_comb begin
    inval_word = '0;
    inval_word[BQ_OP_LSB +: 3] = OP_INVAL;
    inval_word[BQ_SET_LSB +: 8] = inval_hash[9:2];
    inval_word[BQ_TAG_LSB +: 24] = head_inval[WI_LA_LSB + 10 +: 24];
    inval_word[BQ_NS_LSB +: 6] = head_inval[WI_NS_LSB +: 6];
    inval_word[BQ_MASK_LSB +: 8] = head_inval[WI_MASK_LSB +: 8];
  end

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      inval_push[bank] = head_pop & head_inval_valid & (inval_bank == 2'(bank));
      lookup_push[bank] = head_pop & head_lookup_valid & (lookup_bank == 2'(bank));
    end
  end

  // training events
  logic train_load;
  logic train_clk;

  assign train_load = head_pop & head_lookup_valid & !parity_error & head_lookup[LK_TRAIN_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_valid <= 1'b0;
    end else begin
      train_valid <= train_load;
    end
  end

  rce_clock_gate u_gate_train (
    .clk        (clk),
    .enable     (train_load | !rst_n | init_busy),
    .test_enable(scan_en),
    .gated_clk  (train_clk)
  );

  always_ff @(posedge train_clk) begin
    train_la <= head_lookup[LK_LA_LSB +: 34];
    train_ns <= head_lookup[LK_NS_LSB +: 6];
    train_remaining <= head_lookup[LK_REMAIN_LSB +: 16];
  end

  assign empty = !head_full & !skid_full;
  // flops only, because this feeds the top's root gate
  assign active = head_full | skid_full | train_valid;

  // port registers only, for the top's root gate
  assign wake = head_full | skid_full;

  // the head holds an op for the bank, for the dispatch gates
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_wake[bank] = (head_inval_valid & (inval_bank == 2'(bank)))
                      | (head_lookup_valid & (lookup_bank == 2'(bank)));
    end
  end

endmodule
