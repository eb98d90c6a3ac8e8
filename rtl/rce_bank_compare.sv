// Bank read register (B2) and tag compare (B3)
//
// B2 captures the words of the macros that B1 read, each macro behind its own gate. B3 checks the parity of all eight
// ways, compares tag and namespace, applies the sector rules of the op to the selected way, picks the PLRU victim among
// ways with no pending sector, and builds the new entry. Everything B4 and B5 need is registered here,
// and that record holds for both stages because ops issue at most every second cycle.
module rce_bank_compare
  import rce_pkg::*;
(
  input  logic                      clk,
  input  logic                      clear,
  input  logic                      scan_en,

  input  logic                      b2_valid,
  input  logic                      b3_valid,
  input  logic                      b2_lookup,
  input  logic                      b2_inval,
  input  logic                      b2_fill,
  input  logic                      b2_probe,
  input  logic                      b2_reject,
  input  logic                      b2_bist,
  input  logic [7:0]                b2_set,
  input  logic [23:0]               b2_tag,
  input  logic [5:0]                b2_ns,
  input  logic [7:0]                b2_mask,
  input  logic [23:0]               b2_aux,
  input  logic                      b2_alloc,
  input  logic [2:0]                b2_fill_way,
  input  logic [7:0]                b2_fill_rest,
  input  logic                      b2_fill_spec,
  input  logic                      b2_fill_ok,
  input  logic                      b2_stray,
  input  logic                      b2_bist_read,
  input  logic                      b2_bist_expect,
  input  logic                      b2_bist_write,
  input  logic                      b2_bist_value,
  input  logic [3:0]                b2_tag_read,
  input  logic                      b2_plru_read,

  input  logic [3:0][127:0]         tag_rdata,
  input  logic [27:0]               plru_rdata,

  input  logic                      pft_free_any,
  input  logic [PFT_INDEX_BITS-1:0] pft_free_index,
  input  logic                      pft_probe_room,

  output logic [3:0][127:0]         tag_word,
  output logic [27:0]               plru_word,

  output logic                      b4_response,
  output logic                      b4_fread,
  output logic                      b4_probe,
  output logic                      b4_bist_error,
  output logic [BANK_EVENTS-1:0]    b4_events,
  output logic [7:0]                b4_set,
  output logic [23:0]               b4_tag,
  output logic [5:0]                b4_ns,
  output logic [23:0]               b4_aux,
  output logic [2:0]                b4_status,
  output logic [7:0]                b4_valid_mask,
  output logic [7:0]                b4_pending_mask,
  output logic                      b4_sel_bist,
  output logic                      b4_sel_fill,
  output logic                      b4_sel_hit,
  output logic                      b4_sel_new,
  output logic [2:0]                b4_fill_way,
  output logic [7:0]                b4_hit_way,
  output logic [7:0]                b4_new_way,
  output logic                      b4_tag_write,
  output logic [61:0]               b4_entry,
  output logic                      b4_bist_value,
  output logic                      b4_touch,
  output logic                      b4_bist_plru,
  output logic                      b4_pft_alloc,
  output logic                      b4_pft_update,
  output logic [PFT_INDEX_BITS-1:0] b4_pft_index,
  output logic                      b4_pft_spec
);

  // B2 read register
  for (genvar k = 0; k < 4; k++) begin : g_read
    logic         read_clk;
    logic [127:0] word;

    rce_clock_gate u_read_gate (
      .clk         (clk),
      .enable      ((b2_valid && b2_tag_read[k]) || clear),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      word <= tag_rdata[k];
    end

    assign tag_word[k] = word;
  end

  logic plru_read_clk;

  rce_clock_gate u_plru_read_gate (
    .clk         (clk),
    .enable      ((b2_valid && b2_plru_read) || clear),
    .test_enable (scan_en),
    .gated_clk   (plru_read_clk)
  );

  always_ff @(posedge plru_read_clk) begin
    plru_word <= plru_rdata;
  end

  // per-way state
  logic [63:0] entry [8];
  logic [7:0]  parity_ok;
  logic [7:0]  present;
  logic [7:0]  match;
  logic [7:0]  eligible;
  logic [7:0]  empty;

  for (genvar w = 0; w < 8; w++) begin : g_way
    assign entry[w] = tag_word[w / 2][(w % 2) * 64 +: 64];
    assign parity_ok[w] = !((^entry[w][29:0]) ^ entry[w][TE_PARITY_LSB])
                          && !((^entry[w][61:30]) ^ entry[w][TE_PARITY_LSB + 1]);
    assign present[w] = parity_ok[w] && (|(entry[w][TE_VALID_LSB +: 8] | entry[w][TE_PEND_LSB +: 8]));
    assign match[w] = present[w] && entry[w][29:0] == {b2_ns, b2_tag};
    assign eligible[w] = !parity_ok[w] || entry[w][TE_PEND_LSB +: 8] == 8'd0;
  end

  assign empty = ~present;

  // selected way: the fill's own way, else the hit
  logic [7:0]  fill_select;
  logic [7:0]  select;
  logic [61:0] base;
  logic [7:0]  base_valid;
  logic [7:0]  base_pref;
  logic [7:0]  base_pend;
  logic [7:0]  base_canc;

  assign fill_select = 8'd1 << b2_fill_way;
  assign select = b2_fill ? fill_select : match;

  always_comb begin
    base = '0;
    for (int w = 0; w < 8; w++) begin
      base |= {62{select[w]}} & entry[w][61:0];
    end
  end

  assign base_valid = base[TE_VALID_LSB +: 8];
  assign base_pref = base[TE_PREF_LSB +: 8];
  assign base_pend = base[TE_PEND_LSB +: 8];
  assign base_canc = base[TE_CANC_LSB +: 8];

  // PLRU field of the set and victim
  logic [6:0] tree;
  logic [7:0] victim;
  logic       victim_any;

  always_comb begin
    case (b2_set[7:6])
      2'd0: tree = plru_word[6:0];
      2'd1: tree = plru_word[13:7];
      2'd2: tree = plru_word[20:14];
      default: tree = plru_word[27:21];
    endcase
  end

  rce_plru u_plru (
    .tree       (tree),
    .eligible   (eligible),
    .empty      (empty),
    .victim     (victim),
    .victim_any (victim_any)
  );

  // lookup rules
  logic       hit;
  logic [7:0] absent;
  logic       want_cancelled;
  logic       want_valid;
  logic       want_pending;
  logic       lookup_stale;
  logic       lookup_hit;
  logic       lookup_pending;
  logic       lookup_grow;
  logic       lookup_new;
  logic       lookup_alloc;
  logic       pref_used;

  assign hit = |match;
  assign absent = b2_mask & ~base_valid;
  assign want_cancelled = |(b2_mask & base_pend & base_canc);
  assign want_valid = absent == 8'd0;
  assign want_pending = |(b2_mask & base_pend);

  assign lookup_stale = hit && want_cancelled;
  assign lookup_hit = hit && !want_cancelled && want_valid;
  assign lookup_pending = hit && !want_cancelled && !want_valid && want_pending;
  assign lookup_grow = hit && !want_cancelled && !want_valid && !want_pending && b2_alloc && pft_free_any;
  assign lookup_new = !hit && b2_alloc && b2_mask != 8'd0 && pft_free_any && victim_any;
  assign lookup_alloc = lookup_grow || lookup_new;
  assign pref_used = lookup_hit && (|(b2_mask & base_pref));

  // probe, invalidate and fill rules
  logic       probe_issue;
  logic [7:0] inval_cancel;
  logic [7:0] inval_drop;
  logic       inval_change;
  logic       fill_live;
  logic       fill_parity_ok;
  logic [7:0] fill_valid;

  assign probe_issue = !hit && pft_probe_room && victim_any;

  assign inval_cancel = b2_mask & base_pend;
  assign inval_drop = b2_mask & ~base_pend;
  assign inval_change = (|(inval_cancel & ~base_canc)) || (|(inval_drop & (base_valid | base_pref)));

  assign fill_live = b2_fill && !b2_stray;
  assign fill_parity_ok = |(fill_select & parity_ok);
  assign fill_valid = b2_mask & ~base_canc & {8{b2_fill_ok}};

  // PLRU touch, applied in B4
  logic touch_hit;
  logic touch_new;

  assign touch_hit = b2_lookup && (lookup_stale || lookup_hit || lookup_pending || lookup_grow);
  assign touch_new = (b2_lookup && lookup_new) || (b2_probe && probe_issue);

  // new entry
  logic       fresh;
  logic [7:0] new_valid;
  logic [7:0] new_pref;
  logic [7:0] new_pend;
  logic [7:0] new_canc;
  logic       tag_write;

  assign fresh = (b2_lookup || b2_probe) && !hit;

  always_comb begin
    if (fresh) begin
      new_valid = '0;
      new_pref = '0;
      new_pend = b2_probe ? 8'hFF : b2_mask;
      new_canc = '0;
    end else if (b2_fill) begin
      new_valid = (base_valid & ~b2_mask) | fill_valid;
      new_pref = (base_pref & ~b2_mask) | (fill_valid & {8{b2_fill_spec}});
      new_pend = base_pend & ~b2_mask;
      new_canc = base_canc & ~b2_mask;
    end else if (b2_inval) begin
      new_valid = base_valid & ~inval_drop;
      new_pref = base_pref & ~inval_drop;
      new_pend = base_pend;
      new_canc = base_canc | inval_cancel;
    end else begin
      new_valid = base_valid;
      new_pref = want_valid ? (base_pref & ~b2_mask) : base_pref;
      new_pend = base_pend | absent;
      new_canc = base_canc;
    end
  end

  // A fill into a way with a parity error is counted and leaves the word alone, as the way reads as empty.
  assign tag_write = (b2_lookup && (pref_used || lookup_alloc))
                     || (b2_probe && probe_issue)
                     || (b2_inval && hit && inval_change)
                     || (fill_live && fill_parity_ok)
                     || (b2_bist && b2_bist_write);

  // BIST compare
  logic bist_error;

  assign bist_error = b2_bist && b2_bist_read
                      && (tag_word != {512{b2_bist_expect}}
                          || (b2_plru_read && plru_word != {28{b2_bist_expect}}));

  // response fields
  logic [2:0] status;
  logic [7:0] valid_mask;
  logic [7:0] pending_mask;

  always_comb begin
    if (b2_reject) begin
      status = ST_ERROR;
    end else if (lookup_hit) begin
      status = ST_HIT;
    end else if (lookup_pending) begin
      status = ST_PENDING;
    end else if (lookup_alloc) begin
      status = ST_ALLOC;
    end else begin
      status = ST_MISS;
    end
  end

  assign valid_mask = (b2_lookup && hit) ? (base_valid & b2_mask) : 8'd0;

  // The pending mask also carries the PFT sectors of an allocation or of a completed fill.
  always_comb begin
    if (b2_probe) begin
      pending_mask = 8'hFF;
    end else if (b2_fill) begin
      pending_mask = b2_fill_rest;
    end else if (b2_lookup && lookup_pending) begin
      pending_mask = b2_mask & base_pend;
    end else if (b2_lookup && lookup_grow) begin
      pending_mask = absent;
    end else if (b2_lookup && lookup_new) begin
      pending_mask = b2_mask;
    end else begin
      pending_mask = '0;
    end
  end

  // events
  logic [BANK_EVENTS-1:0] events;

  always_comb begin
    events = '0;
    events[EV_LOOKUP] = b2_lookup;
    events[EV_HIT] = b2_lookup && lookup_hit;
    events[EV_MISS] = b2_lookup && !lookup_hit && !lookup_pending && !lookup_alloc;
    events[EV_ALLOC] = b2_lookup && lookup_alloc;
    events[EV_PENDING] = b2_lookup && lookup_pending;
    events[EV_INVAL_HIT] = b2_inval && hit;
    events[EV_CANCEL] = b2_inval && hit && (|inval_cancel);
    events[EV_FILL_DONE] = fill_live;
    events[EV_FILL_STRAY] = b2_fill && b2_stray;
    events[EV_PROBE_ISSUED] = b2_probe && probe_issue;
    events[EV_PROBE_DROPPED] = b2_probe && !probe_issue;
    events[EV_PREF_USED] = b2_lookup && pref_used;
    events[EV_TAG_PARITY] = ((b2_lookup || b2_inval || b2_probe) && !(&parity_ok))
                            || (fill_live && !fill_parity_ok);
    events[EV_REQ_ERROR] = b2_reject;
  end

  // B3 result record, serves B4 and B5
  logic result_clk;

  rce_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (b3_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    b4_response <= b2_lookup || b2_reject;
    b4_fread <= b2_probe && probe_issue;
    b4_probe <= b2_probe;
    b4_bist_error <= bist_error;
    b4_events <= events;
    b4_set <= b2_set;
    b4_tag <= b2_tag;
    b4_ns <= b2_ns;
    b4_aux <= b2_aux;
    b4_status <= status;
    b4_valid_mask <= valid_mask;
    b4_pending_mask <= pending_mask;
    b4_sel_bist <= b2_bist;
    b4_sel_fill <= fill_live;
    b4_sel_hit <= (b2_lookup || b2_inval) && hit;
    b4_sel_new <= touch_new;
    b4_fill_way <= b2_fill_way;
    b4_hit_way <= match;
    b4_new_way <= victim;
    b4_tag_write <= tag_write;
    b4_entry <= {new_canc, new_pend, new_pref, new_valid, (b2_fill ? base[29:0] : {b2_ns, b2_tag})};
    b4_bist_value <= b2_bist_value;
    b4_touch <= touch_hit || touch_new;
    b4_bist_plru <= b2_bist && b2_bist_write && b2_set[7:6] == 2'd0;
    b4_pft_alloc <= (b2_lookup && lookup_alloc) || (b2_probe && probe_issue);
    b4_pft_update <= fill_live;
    b4_pft_index <= b2_fill ? b2_aux[PFT_INDEX_BITS-1:0] : pft_free_index;
    b4_pft_spec <= b2_probe;
  end

endmodule
