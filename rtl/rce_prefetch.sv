// Prefetch probe issue from confirmed streams
module rce_prefetch
  import rce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cand_valid,
  input  logic [33:0]           cand_la,
  input  logic [5:0]            cand_ns,
  input  logic [7:0]            cand_stride,
  input  logic [1:0]            cand_conf,
  input  logic [15:0]           cand_remaining,
  input  logic                  cfg_pf_en,
  input  logic [2:0]            cfg_pf_dist,
  input  logic [1:0]            cfg_pf_conf,
  input  logic                  enable,
  output logic [NUM_BANKS-1:0]  probe_push,
  output logic [BREQ_WIDTH-1:0] probe_data,
  input  logic [NUM_BANKS-1:0]  probe_space,
  output logic                  ev_probe_drop,
  output logic [NUM_BANKS-1:0]  probe_wake,
  output logic                  active
);

  // qualify
  logic qualified;

  assign qualified = cand_valid
                   & enable
                   & cfg_pf_en
                   & (cand_conf >= cfg_pf_conf)
                   & ({13'd0, cfg_pf_dist} > cand_remaining);

  // offset stage
  logic signed [7:0]  stride;
  logic signed [3:0]  distance;
  logic               offset_valid;
  logic signed [10:0] offset;
  logic [33:0]        base_la;
  logic [5:0]         offset_ns;
  logic [2:0]         offset_dist;
  logic               offset_clk;

  assign stride = cand_stride;
  assign distance = {1'b0, cfg_pf_dist};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= qualified;
    end
  end

  rce_clock_gate u_gate_offset (
    .clk        (clk),
    .enable     (!rst_n | qualified),
    .test_enable(scan_en),
    .gated_clk  (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset <= stride * distance;
    base_la <= cand_la;
    offset_ns <= cand_ns;
    offset_dist <= cfg_pf_dist;
  end

  // target stage
  // The target's bank is registered with it, so that the dispatch gates see a flop.
  logic        target_valid;
  logic [33:0] target_la;
  logic [5:0]  target_ns;
  logic [2:0]  target_dist;
  logic [1:0]  target_bank;
  logic [33:0] target_la_next;
  logic [9:0]  target_hash_next;
  logic        target_clk;

  assign target_la_next = base_la + {{23{offset[10]}}, offset};
  assign target_hash_next = line_hash(target_la_next, offset_ns);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
    end else begin
      target_valid <= offset_valid & enable;
    end
  end

  rce_clock_gate u_gate_target (
    .clk        (clk),
    .enable     (!rst_n | offset_valid),
    .test_enable(scan_en),
    .gated_clk  (target_clk)
  );

  always_ff @(posedge target_clk) begin
    target_la <= target_la_next;
    target_ns <= offset_ns;
    target_dist <= offset_dist;
    target_bank <= target_hash_next[1:0];
  end

  // probe word and push
  logic [9:0] target_hash;
  logic       issue;

  assign target_hash = line_hash(target_la, target_ns);
  assign issue = target_valid & enable;

  always_comb begin
    probe_data = '0;
    probe_data[BQ_OP_LSB +: 3] = OP_PROBE;
    probe_data[BQ_SET_LSB +: 8] = target_hash[9:2];
    probe_data[BQ_TAG_LSB +: 24] = target_la[33:10];
    probe_data[BQ_NS_LSB +: 6] = target_ns;
    probe_data[BQ_MASK_LSB +: 8] = 8'hFF;
    probe_data[BQ_AUX_LSB + AUX_DIST_LSB +: 3] = target_dist;
    probe_data[BQ_ALLOC_BIT] = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      probe_push[b] = issue & (target_bank == b[1:0]) & probe_space[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_probe_drop <= 1'b0;
    end else begin
      ev_probe_drop <= issue & !probe_space[target_bank];
    end
  end

  // for the unit clock gates
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      probe_wake[bank] = target_valid & (target_bank == 2'(bank));
    end
  end

  assign active = offset_valid | target_valid | ev_probe_drop;

endmodule
