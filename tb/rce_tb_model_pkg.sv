// Bench reference model of the tag banks and the stream detector
package rce_tb_model_pkg;

  // Kept equal to rce_pkg::PFT_ENTRIES by hand, because netlist runs of the bench have no design package.
  localparam int PFT_ENTRIES = 48;
  localparam int NUM_COUNTERS = 16;

  // counter and event indices
  localparam int C_LOOKUPS = 0;
  localparam int C_HITS = 1;
  localparam int C_MISSES = 2;
  localparam int C_ALLOCS = 3;
  localparam int C_PENDING = 4;
  localparam int C_INVAL_HITS = 5;
  localparam int C_CANCELS = 6;
  localparam int C_FILLS_DONE = 7;
  localparam int C_FILL_STRAYS = 8;
  localparam int C_PROBES_ISSUED = 9;
  localparam int C_PROBES_DROPPED = 10;
  localparam int C_PREFETCH_USED = 11;
  localparam int C_TAG_PARITY = 12;
  localparam int C_REQ_ERRORS = 13;
  localparam int C_TRAIN_DROPS = 14;
  localparam int C_ROW_FETCHES = 15;

  // response status codes
  localparam logic [2:0] S_MISS = 3'd0;
  localparam logic [2:0] S_HIT = 3'd1;
  localparam logic [2:0] S_ALLOC = 3'd2;
  localparam logic [2:0] S_PENDING = 3'd3;
  localparam logic [2:0] S_ERROR = 3'd4;

  typedef struct packed {
    logic [23:0] tag;
    logic [5:0] ns;
    logic [7:0] valid;
    logic [7:0] pref;
    logic [7:0] pend;
    logic [7:0] canc;
  } way_t;

  typedef struct packed {
    logic live;
    logic [7:0] set;
    logic [2:0] way;
    logic [7:0] sectors;
    logic [21:0] check;
    logic spec;
  } pft_t;

  typedef struct packed {
    logic [23:0] id;
    logic [2:0] status;
    logic [7:0] vmask;
    logic [7:0] pmask;
    logic [1:0] bank;
    logic [7:0] set;
    logic [2:0] way;
    logic [5:0] entry;
  } resp_t;

  typedef struct packed {
    logic [33:0] last;
    logic [7:0] stride;
    logic [1:0] conf;
    logic valid;
    logic reanchor;
    logic [2:0] age;
  } stream_t;

  // hash and field helpers
  function automatic logic [9:0] line_hash(logic [33:0] la, logic [5:0] ns);
    return la[9:0] ^ la[19:10] ^ la[29:20] ^ {la[33:30], ns};
  endfunction

  function automatic logic [33:0] line_address(logic [1:0] bank, logic [7:0] set, logic [23:0] tag, logic [5:0] ns);
    logic [33:0] la;
    la[33:10] = tag;
    la[9:0] = {set, bank} ^ la[19:10] ^ la[29:20] ^ {la[33:30], ns};
    return la;
  endfunction

  function automatic logic [5:0] lookup_parity(logic [89:0] d);
    logic [5:0] p;
    p = '0;
    for (int j = 0; j < 90; j++) p[j % 6] ^= d[j];
    return p;
  endfunction

  function automatic logic [63:0] resp_word(resp_t r);
    logic [63:0] d;
    d = '0;
    d[23:0] = r.id;
    d[26:24] = r.status;
    d[34:27] = r.vmask;
    d[42:35] = r.pmask;
    d[45:43] = r.way;
    d[53:46] = r.set;
    d[55:54] = r.bank;
    d[61:56] = r.entry;
    d[62] = ^d[30:0];
    d[63] = ^d[61:31];
    return d;
  endfunction

  function automatic resp_t resp_fields(logic [63:0] d);
    resp_t r;
    r.id = d[23:0];
    r.status = d[26:24];
    r.vmask = d[34:27];
    r.pmask = d[42:35];
    r.way = d[45:43];
    r.set = d[53:46];
    r.bank = d[55:54];
    r.entry = d[61:56];
    return r;
  endfunction

  function automatic string resp_text(resp_t r);
    return $sformatf("id=%06h status=%0d valid=%02h pending=%02h bank=%0d set=%02h way=%0d entry=%0d",
                     r.id, r.status, r.vmask, r.pmask, r.bank, r.set, r.way, r.entry);
  endfunction

  function automatic logic [33:0] sext_stride(logic [7:0] s);
    return {{26{s[7]}}, s};
  endfunction

  // one tag bank with its PLRU state and pending-fill table
  class rce_tb_bank;
    int index;
    way_t ways [256][8];
    logic [6:0] plru [256];
    pft_t pft [PFT_ENTRIES];
    // ways that read with a parity error, a fault of the macro and not of the stored word
    logic [7:0] parity_bad [256];

    function new(int index);
      this.index = index;
      for (int s = 0; s < 256; s++) parity_bad[s] = '0;
      clear_all();
    endfunction

    function void clear_all();
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 8; w++) ways[s][w] = '0;
        plru[s] = '0;
      end
      clear_pft();
    endfunction

    function void clear_pft();
      for (int e = 0; e < PFT_ENTRIES; e++) pft[e] = '0;
    endfunction

    // Candidate evaluation copies only the set under test and the PFT, because an op reads nothing else.
    function void copy_set(rce_tb_bank from, int s);
      for (int w = 0; w < 8; w++) ways[s][w] = from.ways[s][w];
      plru[s] = from.plru[s];
      parity_bad[s] = from.parity_bad[s];
      for (int e = 0; e < PFT_ENTRIES; e++) pft[e] = from.pft[e];
    endfunction

    // a way with a parity error never matches and reads as empty
    function bit present(int s, int w);
      return !parity_bad[s][w] && (ways[s][w].valid | ways[s][w].pend) != 0;
    endfunction

    function int find(int s, logic [23:0] tag, logic [5:0] ns);
      for (int w = 0; w < 8; w++)
        if (present(s, w) && ways[s][w].tag == tag && ways[s][w].ns == ns) return w;
      return -1;
    endfunction

    function int free_entries();
      int n;
      n = 0;
      for (int e = 0; e < PFT_ENTRIES; e++) if (!pft[e].live) n++;
      return n;
    endfunction

    function int lowest_free();
      for (int e = 0; e < PFT_ENTRIES; e++) if (!pft[e].live) return e;
      return -1;
    endfunction

    function int live_entries();
      return PFT_ENTRIES - free_entries();
    endfunction

    function void touch(int s, int w);
      logic [6:0] b;
      b = plru[s];
      b[0] = (w < 4);
      if (w < 4) begin
        b[1] = (w < 2);
        if (w < 2) b[3] = (w == 0);
        else b[4] = (w == 2);
      end else begin
        b[2] = (w < 6);
        if (w < 6) b[5] = (w == 4);
        else b[6] = (w == 6);
      end
      plru[s] = b;
    endfunction

    function bit eligible(int s, int w);
      return parity_bad[s][w] || ways[s][w].pend == 0;
    endfunction

    function bit any_eligible(int s, int first, int count);
      for (int w = first; w < first + count; w++) if (eligible(s, w)) return 1;
      return 0;
    endfunction

    // pick the pointed half unless it has no eligible way
    function int pick(int s, int first, int count, bit pointer);
      int half;
      half = count / 2;
      if (pointer) return any_eligible(s, first + half, half) ? first + half : first;
      return any_eligible(s, first, half) ? first : first + half;
    endfunction

    function int victim(int s);
      logic [6:0] b;
      int base;
      int pair;
      b = plru[s];
      for (int w = 0; w < 8; w++) if (!present(s, w)) return w;
      if (!any_eligible(s, 0, 8)) return -1;
      base = pick(s, 0, 8, b[0]);
      pair = pick(s, base, 4, base == 0 ? b[1] : b[2]);
      case (pair)
        0: return pick(s, 0, 2, b[3]);
        2: return pick(s, 2, 2, b[4]);
        4: return pick(s, 4, 2, b[5]);
        default: return pick(s, 6, 2, b[6]);
      endcase
    endfunction

    // A new entry is the lowest-numbered free one. The design's own choice is taken when it is free, because a
    // probe that the bench has not seen yet may hold the lower entries; the scoreboard checks how far it may be.
    function int take_entry(int dut_entry);
      if (dut_entry >= 0 && dut_entry < PFT_ENTRIES && !pft[dut_entry].live) return dut_entry;
      return lowest_free();
    endfunction

    // Marks the lowest free entries as taken, as probes that the bench has not seen yet would have done. Those
    // probes may have come before lookups that are already applied, so their four-entry reserve is not checked.
    function bit reserve(int count, output int taken [$]);
      taken.delete();
      for (int i = 0; i < count; i++) begin
        if (free_entries() == 0) return 0;
        taken.push_back(lowest_free());
        pft[taken[i]].live = 1'b1;
      end
      return 1;
    endfunction

    function void release_entries(int taken [$]);
      foreach (taken[i]) pft[taken[i]] = '0;
    endfunction

    // tag and PLRU state of one set, for comparing candidate orders
    function logic [511:0] set_state(int s);
      logic [511:0] v;
      v = '0;
      for (int w = 0; w < 8; w++) v[64 * w +: 62] = ways[s][w];
      v[511 -: 7] = plru[s];
      return v;
    endfunction

    function int free_below(int entry);
      int n;
      n = 0;
      for (int e = 0; e < entry && e < PFT_ENTRIES; e++) if (!pft[e].live) n++;
      return n;
    endfunction

    // The way is touched in every outcome but the final MISS of a present line.
    function resp_t lookup(logic [7:0] s, logic [23:0] tag, logic [5:0] ns, logic [7:0] m, bit alloc,
                           logic [21:0] check, int dut_entry, output logic [15:0] ev);
      resp_t r;
      int w;
      int e;
      way_t x;
      r = '0;
      r.bank = index[1:0];
      r.set = s;
      ev = '0;
      ev[C_LOOKUPS] = 1;
      ev[C_TAG_PARITY] = parity_bad[s] != 0;
      w = find(s, tag, ns);
      if (w >= 0) begin
        x = ways[s][w];
        r.way = w[2:0];
        r.vmask = x.valid & m;
        if ((m & x.pend & x.canc) != 0) begin
          r.status = S_MISS;
          touch(s, w);
        end else if ((m & ~x.valid) == 0) begin
          r.status = S_HIT;
          if ((x.pref & m) != 0) ev[C_PREFETCH_USED] = 1;
          x.pref &= ~m;
          ways[s][w] = x;
          touch(s, w);
        end else if ((m & x.pend) != 0) begin
          r.status = S_PENDING;
          r.pmask = x.pend & m;
          touch(s, w);
        end else if (alloc && free_entries() > 0) begin
          e = take_entry(dut_entry);
          r.status = S_ALLOC;
          r.pmask = m & ~x.valid;
          r.entry = e[5:0];
          x.pend |= r.pmask;
          ways[s][w] = x;
          pft[e] = '{live: 1'b1, set: s, way: w[2:0], sectors: r.pmask, check: check, spec: 1'b0};
          touch(s, w);
        end else begin
          r.status = S_MISS;
        end
      end else begin
        w = victim(s);
        if (alloc && m != 0 && free_entries() > 0 && w >= 0) begin
          e = take_entry(dut_entry);
          r.status = S_ALLOC;
          r.way = w[2:0];
          r.pmask = m;
          r.entry = e[5:0];
          ways[s][w] = '{tag: tag, ns: ns, valid: 8'h00, pref: 8'h00, pend: m, canc: 8'h00};
          pft[e] = '{live: 1'b1, set: s, way: w[2:0], sectors: m, check: check, spec: 1'b0};
          touch(s, w);
        end else begin
          r.status = S_MISS;
        end
      end
      case (r.status)
        S_HIT: ev[C_HITS] = 1;
        S_MISS: ev[C_MISSES] = 1;
        S_ALLOC: ev[C_ALLOCS] = 1;
        default: ev[C_PENDING] = 1;
      endcase
      return r;
    endfunction

    function resp_t reject(logic [23:0] id, logic [7:0] s, output logic [15:0] ev);
      resp_t r;
      r = '0;
      r.id = id;
      r.status = S_ERROR;
      r.bank = index[1:0];
      r.set = s;
      ev = '0;
      ev[C_REQ_ERRORS] = 1;
      return r;
    endfunction

    function logic [15:0] inval(logic [7:0] s, logic [23:0] tag, logic [5:0] ns, logic [7:0] m);
      logic [15:0] ev;
      int w;
      way_t x;
      ev = '0;
      ev[C_TAG_PARITY] = parity_bad[s] != 0;
      w = find(s, tag, ns);
      if (w < 0) return ev;
      x = ways[s][w];
      ev[C_INVAL_HITS] = 1;
      // every pending sector in the mask gets its cancelled bit, already set or not
      if ((m & x.pend) != 0) ev[C_CANCELS] = 1;
      x.canc |= m & x.pend;
      x.valid &= ~(m & ~x.pend);
      x.pref &= ~(m & ~x.pend);
      ways[s][w] = x;
      return ev;
    endfunction

    // A fill whose set is not the one being evaluated changes only the PFT, which is all that set can see.
    function logic [15:0] fill(int e, logic [7:0] c, logic [1:0] st, logic [21:0] check);
      logic [15:0] ev;
      logic [7:0] done;
      pft_t f;
      way_t x;
      ev = '0;
      f = pft[e];
      if (!f.live || f.check != check || (c & f.sectors) == 0) begin
        ev[C_FILL_STRAYS] = 1;
        return ev;
      end
      ev[C_FILLS_DONE] = 1;
      done = c & f.sectors;
      x = ways[f.set][f.way];
      for (int i = 0; i < 8; i++) begin
        if (done[i]) begin
          x.valid[i] = (st == 2'd0) && !x.canc[i];
          x.pref[i] = x.valid[i] && f.spec;
          x.pend[i] = 1'b0;
          x.canc[i] = 1'b0;
        end
      end
      ways[f.set][f.way] = x;
      f.sectors &= ~done;
      if (f.sectors == 0) f.live = 1'b0;
      pft[e] = f;
      return ev;
    endfunction

    // a probe already seen on fread_, allocated where the design says once the scoreboard has checked it
    function void allocate_probe(logic [7:0] s, logic [23:0] tag, logic [5:0] ns, logic [21:0] check, int w,
                                 int entry);
      ways[s][w] = '{tag: tag, ns: ns, valid: 8'h00, pref: 8'h00, pend: 8'hff, canc: 8'h00};
      pft[entry] = '{live: 1'b1, set: s, way: w[2:0], sectors: 8'hff, check: check, spec: 1'b1};
      touch(s, w);
    endfunction

    // returns the allocated way, or -1 when the bank drops the probe
    function int probe(logic [7:0] s, logic [23:0] tag, logic [5:0] ns, logic [21:0] check, int dut_entry,
                       output int entry, output logic [15:0] ev);
      int w;
      ev = '0;
      entry = -1;
      if (find(s, tag, ns) >= 0 || free_entries() <= 4 || victim(s) < 0) begin
        ev[C_PROBES_DROPPED] = 1;
        return -1;
      end
      w = victim(s);
      entry = take_entry(dut_entry);
      ways[s][w] = '{tag: tag, ns: ns, valid: 8'h00, pref: 8'h00, pend: 8'hff, canc: 8'h00};
      pft[entry] = '{live: 1'b1, set: s, way: w[2:0], sectors: 8'hff, check: check, spec: 1'b1};
      touch(s, w);
      ev[C_PROBES_ISSUED] = 1;
      return w;
    endfunction
  endclass

  // stream detector: eight streams per namespace and two row buffers
  class rce_tb_stream;
    stream_t rows [64][8];
    int buffered [2];

    function new();
      clear();
    endfunction

    function void clear();
      for (int n = 0; n < 64; n++)
        for (int i = 0; i < 8; i++) rows[n][i] = '0;
      clear_buffers();
    endfunction

    function void clear_buffers();
      buffered[0] = -1;
      buffered[1] = -1;
    endfunction

    // returns 1 when the row had to be fetched; buffered[0] is the most recent namespace
    function bit touch_row(int ns);
      if (buffered[0] == ns) return 0;
      if (buffered[1] == ns) begin
        buffered[1] = buffered[0];
        buffered[0] = ns;
        return 0;
      end
      buffered[1] = buffered[0];
      buffered[0] = ns;
      return 1;
    endfunction

    // One training event. Returns 1 with the probe target when a confirm asks for one.
    function bit train(logic [33:0] la, logic [5:0] ns, logic [15:0] remaining, logic [4:0] window, bit pf_en,
                       logic [2:0] pf_dist, logic [1:0] pf_conf, output logic [33:0] target, output bit fetched);
      stream_t st [8];
      logic [33:0] delta [8];
      bit candidate [8];
      int chosen;
      int old_age;
      bit confirm;
      longint signed d;
      longint signed limit;
      limit = longint'({59'd0, window});
      target = '0;
      confirm = 0;
      fetched = touch_row(ns);
      st = rows[ns];

      // candidates
      chosen = -1;
      for (int i = 0; i < 8; i++) begin
        delta[i] = la - st[i].last;
        d = longint'({{30{delta[i][33]}}, delta[i]});
        candidate[i] = st[i].valid && ((d != 0 && d <= limit && d >= -limit) ||
                                       (st[i].stride != 0 && delta[i] == sext_stride(st[i].stride)));
      end
      for (int i = 0; i < 8 && chosen < 0; i++)
        if (st[i].valid && st[i].stride != 0 && !st[i].reanchor && delta[i] == sext_stride(st[i].stride)) chosen = i;
      for (int i = 0; i < 8 && chosen < 0; i++)
        if (candidate[i]) chosen = i;

      // update the chosen stream or allocate one
      if (chosen >= 0) begin
        if (st[chosen].reanchor) begin
          st[chosen].reanchor = 0;
        end else if (st[chosen].stride != 0 && delta[chosen] == sext_stride(st[chosen].stride)) begin
          confirm = 1;
          if (st[chosen].conf != 2'd3) st[chosen].conf++;
        end else begin
          st[chosen].stride = delta[chosen][7:0];
          st[chosen].conf = 0;
        end
        st[chosen].last = la;
      end else begin
        for (int i = 0; i < 8 && chosen < 0; i++) if (!st[i].valid) chosen = i;
        if (chosen < 0) begin
          chosen = 0;
          for (int i = 1; i < 8; i++) if (st[i].age > st[chosen].age) chosen = i;
        end
        old_age = st[chosen].age;
        st[chosen] = '0;
        st[chosen].valid = 1;
        st[chosen].last = la;
        st[chosen].age = old_age[2:0];
      end

      // ages
      old_age = st[chosen].age;
      for (int i = 0; i < 8; i++)
        if (i != chosen && st[i].age <= old_age && st[i].age != 3'd7) st[i].age++;
      st[chosen].age = 0;
      rows[ns] = st;

      if (confirm && st[chosen].conf >= pf_conf && pf_en && {13'd0, pf_dist} > remaining) begin
        target = la + sext_stride(st[chosen].stride) * 34'(pf_dist);
        return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
