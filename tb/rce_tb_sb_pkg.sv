// Bench scoreboard: port transactions against the reference model
package rce_tb_sb_pkg;
  import rce_tb_model_pkg::*;

  typedef enum int {
    H_LOOKUP,
    H_INVAL,
    H_REJECT
  } host_kind_e;

  typedef struct {
    host_kind_e kind;
    longint cycle;
    logic [23:0] id;
    logic [33:0] la;
    logic [5:0] ns;
    logic [7:0] set;
    logic [23:0] tag;
    logic [7:0] mask;
    bit alloc;
  } host_op_t;

  typedef struct {
    longint cycle;
    int entry;
    logic [7:0] sectors;
    logic [1:0] status;
    logic [21:0] check;
  } fill_op_t;

  typedef struct {
    longint cycle;
    logic [33:0] la;
    logic [5:0] ns;
    logic [7:0] set;
    logic [23:0] tag;
    int distance;
    bit maybe;
  } probe_op_t;

  // a fill that the flash controller owes the design
  typedef struct {
    int bank;
    int entry;
    logic [7:0] sectors;
    logic [21:0] check;
    logic [33:0] la;
    logic [5:0] ns;
    bit spec;
    longint cycle;
  } obligation_t;

  // an invalidate that a later completion may still have overtaken
  typedef struct {
    longint cycle;
    logic [7:0] set;
    logic [23:0] tag;
    logic [5:0] ns;
    longint limit;
    bit hit;
    bit cancel;
  } inval_record_t;

  class rce_tb_scoreboard;
    rce_tb_bank bank [4];
    rce_tb_bank scratch [4];
    rce_tb_stream stream;
    rce_tb_stream peek_stream;
    host_op_t hq [4][$];
    fill_op_t fq [4][$];
    probe_op_t pq [4][$];
    longint alloc_cycles [4][$];
    longint free_cycles [4][$];
    inval_record_t inval_records [4][$];
    obligation_t obligations [$];

    // configuration as the core sees it
    bit pf_en;
    logic [2:0] pf_dist;
    logic [1:0] pf_conf;
    logic [4:0] window;

    longint count_lo [NUM_COUNTERS];
    longint count_hi [NUM_COUNTERS];
    bit stream_counts_known;

    // namespaces trained while training drops may occur: strides are known, stream state is not
    int legal_strides [64][$];
    bit tainted [64];
    // host ops older than this many cycles do not block a probe; -1 keeps every op in flight blocking
    int host_settle;
    bit probes_maybe;

    int outstanding [int];
    resp_t answered [int];
    int expected_status [int];

    // Bench assumption: a completion accepted this many cycles before a host op has reached its bank first,
    // because fills have the arbiter's first priority.
    int fill_deadline;
    string context_name;
    int errors;
    int max_errors;

    // statistics
    int n_lookups;
    int n_responses;
    int n_freads;
    int n_probes_predicted;
    int n_probes_bank_dropped;
    int n_probes_unexplained;
    int n_ambiguous;

    function new();
      for (int b = 0; b < 4; b++) begin
        bank[b] = new(b);
        scratch[b] = new(b);
      end
      stream = new();
      peek_stream = new();
      fill_deadline = 64;
      host_settle = -1;
      max_errors = 10;
      context_name = "init";
      errors = 0;
      ahb_reset();
      core_reset();
    endfunction

    function void fail(string msg);
      errors++;
      $display("BENCH FAIL [%s] %s", context_name, msg);
      if (errors >= max_errors) begin
        $display("BENCH FAIL too many errors");
        $error("bench stopped after %0d errors", errors);
        $finish;
      end
    endfunction

    function void ahb_reset();
      set_ctrl(32'h0000_1025);
    endfunction

    function void set_ctrl(logic [31:0] v);
      pf_en = v[0];
      pf_dist = v[3:1];
      pf_conf = v[5:4];
      window = v[12:8];
    endfunction

    function logic [31:0] ctrl_value();
      return {19'd0, window, 2'd0, pf_conf, pf_dist, pf_en};
    endfunction

    function void core_reset();
      for (int b = 0; b < 4; b++) begin
        bank[b].clear_all();
        hq[b].delete();
        fq[b].delete();
        pq[b].delete();
        alloc_cycles[b].delete();
        free_cycles[b].delete();
        inval_records[b].delete();
      end
      stream.clear();
      obligations.delete();
      outstanding.delete();
      for (int n = 0; n < 64; n++) begin
        tainted[n] = 0;
        legal_strides[n].delete();
      end
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        count_lo[i] = 0;
        count_hi[i] = 0;
      end
      stream_counts_known = 1;
      probes_maybe = 0;
    endfunction

    function void count(logic [15:0] ev);
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        count_lo[i] += ev[i];
        count_hi[i] += ev[i];
      end
    endfunction

    function void count_range(logic [15:0] lo, logic [15:0] hi);
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        count_lo[i] += lo[i];
        count_hi[i] += hi[i];
      end
    endfunction

    // host ops
    function bit probe_blocks(int b, logic [7:0] s);
      foreach (pq[b][i]) if (pq[b][i].set == s) return 1;
      return 0;
    endfunction

    function bit host_blocks(int b, logic [7:0] s, longint now = 0);
      foreach (hq[b][i])
        if (hq[b][i].set == s && (host_settle < 0 || hq[b][i].cycle + host_settle >= now)) return 1;
      return 0;
    endfunction

    function void on_winv(longint now, logic [47:0] d);
      host_op_t op;
      logic [9:0] h;
      op.kind = H_INVAL;
      op.cycle = now;
      op.id = '0;
      op.la = d[33:0];
      op.ns = d[39:34];
      op.mask = d[47:40];
      op.alloc = 0;
      h = line_hash(op.la, op.ns);
      op.set = h[9:2];
      op.tag = op.la[33:10];
      if (probe_blocks(h[1:0], op.set))
        fail($sformatf("bench rule: invalidate of %09h ns %0d meets an unresolved probe in its set", op.la, op.ns));
      hq[h[1:0]].push_back(op);
      flush_invals(h[1:0]);
    endfunction

    function void on_lookup(longint now, logic [95:0] d);
      host_op_t op;
      logic [9:0] h;
      logic [9:0] th;
      logic [33:0] target;
      logic [15:0] remaining;
      bit fetched;
      bit good;
      probe_op_t p;
      int b;
      op.cycle = now;
      op.la = d[33:0];
      op.ns = d[39:34];
      op.mask = d[47:40];
      op.id = d[71:48];
      remaining = d[87:72];
      op.alloc = d[88];
      good = lookup_parity(d[89:0]) == d[95:90];
      op.kind = good ? H_LOOKUP : H_REJECT;
      h = line_hash(op.la, op.ns);
      b = h[1:0];
      op.set = h[9:2];
      op.tag = op.la[33:10];
      n_lookups++;
      if (outstanding.exists(int'(op.id))) fail($sformatf("bench rule: id %06h reused while outstanding", op.id));
      if (probe_blocks(b, op.set))
        fail($sformatf("bench rule: lookup of %09h ns %0d meets an unresolved probe in its set", op.la, op.ns));
      outstanding[int'(op.id)] = b;
      hq[b].push_back(op);

      // training
      if (!good || !d[89]) return;
      if (tainted[op.ns]) begin
        stream_counts_known = 0;
        if (pf_en && {13'd0, pf_dist} > remaining) begin
          foreach (legal_strides[op.ns][i]) begin
            p.cycle = now;
            p.la = op.la + sext_stride(8'(legal_strides[op.ns][i])) * 34'(pf_dist);
            p.ns = op.ns;
            p.distance = pf_dist;
            p.maybe = 1;
            add_probe(p);
          end
        end
        return;
      end
      if (stream.train(op.la, op.ns, remaining, window, pf_en, pf_dist, pf_conf, target, fetched)) begin
        p.cycle = now;
        p.la = target;
        p.ns = op.ns;
        p.distance = pf_dist;
        p.maybe = probes_maybe;
        add_probe(p);
      end
      count_lo[C_ROW_FETCHES] += fetched;
      count_hi[C_ROW_FETCHES] += fetched;
    endfunction

    function void add_probe(probe_op_t p);
      logic [9:0] h;
      h = line_hash(p.la, p.ns);
      p.set = h[9:2];
      p.tag = p.la[33:10];
      n_probes_predicted++;
      if (host_blocks(h[1:0], p.set, p.cycle))
        fail($sformatf("bench rule: probe of %09h ns %0d meets an unresolved host op in its set", p.la, p.ns));
      pq[h[1:0]].push_back(p);
    endfunction

    function void on_fill(longint now, logic [39:0] d);
      fill_op_t f;
      f.cycle = now;
      f.entry = d[7:2];
      f.sectors = d[15:8];
      f.status = d[17:16];
      f.check = d[39:18];
      fq[d[1:0]].push_back(f);
    endfunction

    // commit helpers
    // An invalidate still waiting in its host queue can be overtaken by a completion that arrived later. The
    // tag state is the same either way, but the invalidate may then find nothing to cancel, so the counters
    // get a wider lower bound.
    function void commit_fill(int b);
      fill_op_t f;
      pft_t e;
      way_t w;
      logic [15:0] ev;
      f = fq[b].pop_front();
      if (f.entry >= PFT_ENTRIES) begin
        count(16'(1) << C_FILL_STRAYS);
        return;
      end
      e = bank[b].pft[f.entry];
      w = bank[b].ways[e.set][e.way];
      ev = bank[b].fill(f.entry, f.sectors, f.status, f.check);
      count(ev);
      if (!ev[C_FILLS_DONE]) return;
      if (!bank[b].pft[f.entry].live) begin
        free_cycles[b].push_back(f.cycle);
        if (free_cycles[b].size() > 64) void'(free_cycles[b].pop_front());
      end
      foreach (inval_records[b][i]) begin
        if (inval_records[b][i].cycle < f.cycle && (inval_records[b][i].limit < 0 || f.cycle < inval_records[b][i].limit) &&
            inval_records[b][i].set == e.set && inval_records[b][i].tag == w.tag && inval_records[b][i].ns == w.ns) begin
          if (inval_records[b][i].cancel) count_lo[C_CANCELS]--;
          if (inval_records[b][i].hit) count_lo[C_INVAL_HITS]--;
          inval_records[b][i].cancel = 0;
          inval_records[b][i].hit = 0;
        end
      end
    endfunction

    function void scratch_fills(int b, int k);
      for (int j = 0; j < k; j++)
        if (fq[b][j].entry < PFT_ENTRIES) void'(scratch[b].fill(fq[b][j].entry, fq[b][j].sectors, fq[b][j].status, fq[b][j].check));
    endfunction

    // Invalidates commute with fills in tag state, so they are applied at once. Only the counters can tell the
    // order, and they get a range.
    function void flush_invals(int b);
      host_op_t op;
      logic [15:0] ev;
      logic [15:0] lo;
      logic [15:0] hi;
      while (hq[b].size() > 0 && hq[b][0].kind == H_INVAL) begin
        op = hq[b].pop_front();
        lo = '1;
        hi = '0;
        for (int k = 0; k <= fq[b].size(); k++) begin
          scratch[b].copy_set(bank[b], op.set);
          scratch_fills(b, k);
          ev = scratch[b].inval(op.set, op.tag, op.ns, op.mask);
          lo &= ev;
          hi |= ev;
        end
        if (lo != hi) n_ambiguous++;
        void'(bank[b].inval(op.set, op.tag, op.ns, op.mask));
        count_range(lo, hi);
        inval_records[b].push_back('{cycle: op.cycle, limit: -1, set: op.set, tag: op.tag, ns: op.ns, hit: lo[C_INVAL_HITS],
                                     cancel: lo[C_CANCELS]});
      end
    endfunction

    function int fills_before(int b, longint limit);
      int k;
      k = 0;
      while (k < fq[b].size() && fq[b][k].cycle < limit) k++;
      return k;
    endfunction

    function void on_resp(longint now, logic [63:0] d);
      resp_t got;
      resp_t want;
      resp_t first;
      host_op_t op;
      logic [15:0] ev;
      int b;
      int kmin;
      int kmax;
      int chosen;
      int reserved;
      int taken [$];
      int explained [$];
      int explained_reserve [$];
      got = resp_fields(d);
      n_responses++;
      if (d[62] != ^d[30:0] || d[63] != ^d[61:31]) fail($sformatf("response parity wrong: %016h", d));
      if (!outstanding.exists(int'(got.id))) begin
        fail($sformatf("response with no outstanding lookup: %s", resp_text(got)));
        return;
      end
      b = outstanding[int'(got.id)];
      outstanding.delete(int'(got.id));
      flush_invals(b);
      if (hq[b].size() == 0 || hq[b][0].id != got.id) begin
        fail($sformatf("bank %0d answered id %06h out of order", b, got.id));
        foreach (hq[b][i]) if (hq[b][i].id == got.id && hq[b][i].kind != H_INVAL) begin
          hq[b].delete(i);
          break;
        end
        return;
      end
      op = hq[b].pop_front();

      if (op.kind == H_REJECT) begin
        want = bank[b].reject(op.id, op.set, ev);
        count(ev);
        if (want != got) fail($sformatf("reject: want %s, got %s", resp_text(want), resp_text(got)));
        record(got);
        flush_invals(b);
        return;
      end

      // Earliest and latest fill positions that the timing allows, and how many unseen probes may have taken
      // fill entries first. The first candidate that explains the response is taken.
      kmin = fills_before(b, op.cycle - fill_deadline + 1);
      kmax = fills_before(b, now);
      chosen = -1;
      reserved = 0;
      for (int k = kmin; k <= kmax; k++) begin
        for (int q = 0; q <= pq[b].size(); q++) begin
          scratch[b].copy_set(bank[b], op.set);
          scratch_fills(b, k);
          if (!scratch[b].reserve(q, taken)) break;
          want = scratch[b].lookup(op.set, op.tag, op.ns, op.mask, op.alloc, op.la[21:0], -1, ev);
          want.id = op.id;
          if (k == kmin && q == 0) first = want;
          if (want == got) begin
            if (chosen < 0) begin
              chosen = k;
              reserved = q;
            end
            explained.push_back(k);
            explained_reserve.push_back(q);
            break;
          end
        end
      end
      if (chosen < 0) begin
        fail($sformatf("lookup %09h ns %0d mask %02h alloc %0d: want %s, got %s", op.la, op.ns, op.mask, op.alloc,
                       resp_text(first), resp_text(got)));
        chosen = kmin;
      end else if (chosen > kmin || reserved > 0) begin
        n_ambiguous++;
      end
      if (explained.size() > 1) check_same_outcome(b, op, explained, explained_reserve);
      for (int k = 0; k < chosen; k++) commit_fill(b);
      void'(bank[b].reserve(reserved, taken));
      want = bank[b].lookup(op.set, op.tag, op.ns, op.mask, op.alloc, op.la[21:0], got.entry, ev);
      bank[b].release_entries(taken);
      count(ev);
      // the invalidates recorded so far came before this lookup, so no completion accepted from now on passes them
      foreach (inval_records[b][i]) if (inval_records[b][i].limit < 0) inval_records[b][i].limit = now;
      while (inval_records[b].size() > 0 && inval_records[b][0].limit >= 0 &&
             (fq[b].size() == 0 || fq[b][0].cycle >= inval_records[b][0].limit))
        void'(inval_records[b].pop_front());
      if (want.status == S_ALLOC) begin
        obligations.push_back('{bank: b, entry: int'(want.entry), sectors: want.pmask, check: op.la[21:0], la: op.la,
                                ns: op.ns, spec: 1'b0, cycle: now});
        alloc_cycles[b].push_back(op.cycle);
        if (alloc_cycles[b].size() > 64) void'(alloc_cycles[b].pop_front());
      end
      record(got);
      flush_invals(b);
    endfunction

    // Two fill positions that give the same response must also leave the same state; otherwise the bench
    // could not tell them apart later, and its traffic has to avoid the case.
    function void check_same_outcome(int b, host_op_t op, int explained [$], int reserved [$]);
      logic [511:0] outcome [$];
      logic [15:0] ev;
      int last;
      int taken [$];
      last = explained[explained.size() - 1];
      foreach (explained[i]) begin
        scratch[b].copy_set(bank[b], op.set);
        scratch_fills(b, explained[i]);
        void'(scratch[b].reserve(reserved[i], taken));
        void'(scratch[b].lookup(op.set, op.tag, op.ns, op.mask, op.alloc, op.la[21:0], -1, ev));
        scratch[b].release_entries(taken);
        for (int j = explained[i]; j < last; j++)
          if (fq[b][j].entry < PFT_ENTRIES) void'(scratch[b].fill(fq[b][j].entry, fq[b][j].sectors, fq[b][j].status, fq[b][j].check));
        outcome.push_back(scratch[b].set_state(op.set));
      end
      foreach (outcome[i])
        if (outcome[i] != outcome[0])
          fail($sformatf("bench rule: lookup id %06h of %09h ns %0d answers alike before and after a completion but leaves different states",
                         op.id, op.la, op.ns));
    endfunction

    function void record(resp_t got);
      answered[int'(got.id)] = got;
      if (expected_status.exists(int'(got.id))) begin
        if (got.status != expected_status[int'(got.id)])
          fail($sformatf("id %06h: case expects status %0d, got %s", got.id, expected_status[int'(got.id)], resp_text(got)));
        expected_status.delete(int'(got.id));
      end
    endfunction

    function void retire_probe(int b, probe_op_t p);
      bit bank_drop;
      bank_drop = bank[b].find(p.set, p.tag, p.ns) >= 0 || bank[b].free_entries() <= 4 || bank[b].victim(p.set) < 0;
      if (bank_drop) n_probes_bank_dropped++;
      else if (!p.maybe) n_probes_unexplained++;
      count_hi[C_PROBES_DROPPED]++;
      if (!p.maybe) count_lo[C_PROBES_DROPPED]++;
    endfunction

    function void on_fread(longint now, logic [63:0] d);
      logic [33:0] la;
      logic [5:0] ns;
      logic [2:0] way;
      logic [7:0] set;
      logic [1:0] slot_bank;
      int entry;
      int distance;
      logic [9:0] h;
      int b;
      int index;
      int kmin;
      int kmax;
      int chosen;
      int recent;
      string why;
      probe_op_t p;
      n_freads++;
      la = d[33:0];
      ns = d[39:34];
      way = d[42:40];
      set = d[50:43];
      slot_bank = d[52:51];
      entry = d[58:53];
      distance = d[61:59];
      if (d[62] != ^d[30:0] || d[63] != ^d[61:31]) fail($sformatf("fread parity wrong: %016h", d));
      h = line_hash(la, ns);
      b = h[1:0];
      if ({set, slot_bank} != h) fail($sformatf("fread %09h ns %0d names slot %0d/%02h, hash gives %0d/%02h", la, ns,
                                               slot_bank, set, h[1:0], h[9:2]));
      index = -1;
      foreach (pq[b][i]) if (index < 0 && pq[b][i].la == la && pq[b][i].ns == ns && pq[b][i].distance == distance) index = i;
      if (index < 0) begin
        fail($sformatf("fread of %09h ns %0d distance %0d explained no predicted probe", la, ns, distance));
        return;
      end
      for (int i = 0; i < index; i++) retire_probe(b, pq[b].pop_front());
      p = pq[b].pop_front();

      // find a fill position under which the probe allocates this way and entry
      kmin = fills_before(b, p.cycle - fill_deadline + 1);
      kmax = fills_before(b, now);
      recent = 0;
      foreach (alloc_cycles[b][i]) if (alloc_cycles[b][i] + 512 >= p.cycle) recent++;
      chosen = -1;
      why = "";
      for (int k = kmin; k <= kmax && chosen < 0; k++) begin
        scratch[b].copy_set(bank[b], h[9:2]);
        scratch_fills(b, k);
        if (scratch[b].find(p.set, p.tag, p.ns) >= 0) why = "line already present";
        else if (scratch[b].free_entries() + recent <= 4) why = "four or fewer free entries";
        else if (scratch[b].victim(p.set) != int'(way)) why = $sformatf("victim is way %0d", scratch[b].victim(p.set));
        else if (entry >= PFT_ENTRIES || scratch[b].pft[entry].live) why = $sformatf("entry %0d is live", entry);
        else if (scratch[b].free_below(entry) > freed_since(b, p.cycle))
          why = $sformatf("entry %0d taken with %0d lower entries free", entry, scratch[b].free_below(entry));
        else chosen = k;
      end
      if (chosen < 0) begin
        fail($sformatf("fread %09h ns %0d way %0d entry %0d: %s", la, ns, way, entry, why));
        chosen = kmin;
      end else if (chosen > kmin) begin
        n_ambiguous++;
      end
      for (int k = 0; k < chosen; k++) commit_fill(b);
      if (entry < PFT_ENTRIES) bank[b].allocate_probe(p.set, p.tag, p.ns, la[21:0], way, entry);
      count(16'(1) << C_PROBES_ISSUED);
      obligations.push_back('{bank: b, entry: entry, sectors: 8'hff, check: la[21:0], la: la, ns: ns, spec: 1'b1,
                              cycle: now});
    endfunction

    // Fills older than the deadline are committed once no unresolved op could still have gone ahead of them.
    function void tick(longint now);
      for (int b = 0; b < 4; b++) begin
        flush_invals(b);
        while (fq[b].size() > 0 && fq[b][0].cycle + fill_deadline <= now &&
               (hq[b].size() == 0 || hq[b][0].cycle >= fq[b][0].cycle + fill_deadline) &&
               !fill_meets_probe(b, fq[b][0]))
          commit_fill(b);
      end
    endfunction

    // entries freed by completions that may have landed after a probe was made
    function int freed_since(int b, longint since);
      int n;
      n = 0;
      foreach (free_cycles[b][i]) if (free_cycles[b][i] + fill_deadline > since) n++;
      return n;
    endfunction

    function bit fill_meets_probe(int b, fill_op_t f);
      if (pq[b].size() == 0) return 0;
      if (bank[b].free_entries() <= 8) return 1;
      if (f.entry >= PFT_ENTRIES || !bank[b].pft[f.entry].live) return 0;
      foreach (pq[b][i])
        if (pq[b][i].cycle < f.cycle + fill_deadline && pq[b][i].set == bank[b].pft[f.entry].set) return 1;
      return 0;
    endfunction

    // quiescent point: every op has reached its bank
    function void sync();
      for (int b = 0; b < 4; b++) begin
        flush_invals(b);
        while (hq[b].size() > 0) begin
          fail($sformatf("bank %0d never answered lookup id %06h (%09h ns %0d)", b, hq[b][0].id, hq[b][0].la,
                         hq[b][0].ns));
          outstanding.delete(int'(hq[b][0].id));
          void'(hq[b].pop_front());
          flush_invals(b);
        end
        while (fq[b].size() > 0) commit_fill(b);
        while (pq[b].size() > 0) retire_probe(b, pq[b].pop_front());
        inval_records[b].delete();
      end
    endfunction

    function void mbist_start();
      probes_maybe = 1;
      for (int b = 0; b < 4; b++) foreach (pq[b][i]) pq[b][i].maybe = 1;
    endfunction

    function void mbist_done();
      sync();
      for (int b = 0; b < 4; b++) begin
        if (bank[b].live_entries() != 0)
          fail($sformatf("MBIST finished while bank %0d had %0d live fill entries", b, bank[b].live_entries()));
        bank[b].clear_all();
      end
      stream.clear();
      for (int n = 0; n < 64; n++) begin
        tainted[n] = 0;
        legal_strides[n].delete();
      end
      probes_maybe = 0;
    endfunction

    // a way that reads with a parity error from now on, or no longer does
    function void tag_fault(int b, int s, int w, bit on);
      bank[b].parity_bad[s][w] = on;
    endfunction

    // the stream detector state of these namespaces is unknown from here on
    function void taint(int ns, int stride);
      tainted[ns] = 1;
      stream_counts_known = 0;
      if (stride != 0) legal_strides[ns].push_back(stride);
    endfunction

    function bit check_counter(int i, logic [31:0] value);
      if ((i == C_TRAIN_DROPS || i == C_ROW_FETCHES) && !stream_counts_known) return 1;
      if (longint'(value) < count_lo[i] || longint'(value) > count_hi[i]) begin
        fail($sformatf("counter %0d reads %0d, model allows %0d to %0d", i, value, count_lo[i], count_hi[i]));
        return 0;
      end
      return 1;
    endfunction

    function bit idle();
      for (int b = 0; b < 4; b++) if (hq[b].size() > 0) return 0;
      return 1;
    endfunction

    function int outstanding_lookups();
      return outstanding.num();
    endfunction

    function bit peek_probe(logic [33:0] la, logic [5:0] ns, logic [15:0] remaining, output logic [33:0] target);
      bit fetched;
      if (tainted[ns]) begin
        target = la + sext_stride(legal_strides[ns].size() > 0 ? 8'(legal_strides[ns][0]) : 8'd1) * 34'(pf_dist);
        return pf_en && {13'd0, pf_dist} > remaining;
      end
      peek_stream.rows[ns] = stream.rows[ns];
      return peek_stream.train(la, ns, remaining, window, pf_en, pf_dist, pf_conf, target, fetched);
    endfunction

    function void report();
      $display("SCOREBOARD lookups %0d responses %0d freads %0d probes_predicted %0d probes_bank_dropped %0d probes_other_dropped %0d ambiguous_orders %0d",
               n_lookups, n_responses, n_freads, n_probes_predicted, n_probes_bank_dropped, n_probes_unexplained,
               n_ambiguous);
    endfunction
  endclass

endpackage
