// Falsterbo-RCE top-level testbench
`timescale 1ns / 1ps

module rce_tb;
  import rce_tb_model_pkg::*;
  import rce_tb_sb_pkg::*;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam longint WATCHDOG_CYCLES = 80000;

  // register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_BIST = 12'h00c;
  localparam logic [11:0] A_SNAPSHOT = 12'h010;
  localparam logic [11:0] A_COUNT = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5243_4501;
  localparam logic [31:0] CTRL_RESET = 32'h0000_1025;
  localparam logic [31:0] CTRL_MASK = 32'h0000_1f3f;

  real period_ns;
  string test_name;
  longint cycle;
  rce_tb_scoreboard sb;

  // design ports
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

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  rce_tb_ahb_master u_ahb (
    .hclk(hclk),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  // protocol checks
  logic core_checks;
  logic ahb_checks;
  int resp_violations;
  int fread_violations;
  int ahb_violations;

  rce_tb_handshake_check #(.WIDTH(64), .NAME("resp")) u_resp_check (
    .clk(clk),
    .active(core_checks),
    .valid(resp_valid),
    .ready(resp_ready),
    .data(resp_data),
    .violations(resp_violations)
  );

  rce_tb_handshake_check #(.WIDTH(64), .NAME("fread")) u_fread_check (
    .clk(clk),
    .active(core_checks),
    .valid(fread_valid),
    .ready(fread_ready),
    .data(fread_data),
    .violations(fread_violations)
  );

  rce_tb_ahb_check u_ahb_check (
    .hclk(hclk),
    .active(ahb_checks),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .violations(ahb_violations)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk starts off the clk edges; 2.5 ns is no multiple of the clk period
  initial begin
    hclk = 1'b0;
    #0.37;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // The design's assertions start once the first reset has reached every register: the state before it is
  // arbitrary, and random in the gate-level runs. The reset passes the top's two-flop synchronizer and the
  // bank's own register, so six clk edges in reset cover it; the power-on reset lasts 20 cycles.
  initial begin
    $assertoff(0, dut);
    @(posedge clk iff rst_n === 1'b0);
    repeat (5) @(posedge clk);
    $asserton(0, dut);
  end

  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    $display("BENCH FAIL watchdog: run still going after %0d cycles", WATCHDOG_CYCLES);
    $error("watchdog");
    $finish;
  end

  // stimulus state
  logic [95:0] lookup_q [$];
  logic [47:0] winv_q [$];
  logic [39:0] fill_q [$];
  bit lookup_fire;
  bit winv_fire;
  bit fill_fire;
  bit resp_fire;
  bit fread_fire;
  longint last_activity;
  longint lookup_fires;
  longint lookup_fire_cycle;
  longint winv_fire_cycle;
  bit ready_seen;
  longint ready_cycle;
  logic [23:0] next_id;

  // link pacing
  int resp_ready_pct;
  int fread_ready_pct;
  bit resp_hold;
  bit fread_hold;

  // flash controller
  typedef struct {
    obligation_t ob;
    longint due;
    logic [7:0] given;
  } owed_t;

  owed_t owed [$];
  bit flash_auto;
  int flash_delay_min;
  int flash_delay_max;
  int flash_split_pct;
  int flash_error_pct;
  int flash_stray_pct;
  int flash_foreign_pct;
  int strays_sent;

  // reset tracking
  bit core_in_reset;
  int core_reset_cycles;
  int core_up_cycles;

  // generators
  typedef enum int {
    G_NONE,
    G_RANDOM,
    G_WARM,
    G_HITS,
    G_SEQUENTIAL,
    G_PEAK
  } gen_e;

  gen_e gen;
  bit peak_expect_alloc;

  // peak pattern, set by the variant
  localparam int PEAK_LINES = 8;
  string peak_variant;
  int peak_flash_delay;
  int peak_inval_age;
  logic [7:0] peak_inval_mask;

  // peak window statistics
  bit peak_window;
  longint winv_fires;
  longint fill_fires;
  longint fread_fires;
  longint owed_sum;
  int owed_max;
  int gen_interval;
  int gen_phase;
  bit gen_stop;

  // line pools
  typedef struct {
    logic [33:0] la;
    logic [5:0] ns;
  } line_t;

  line_t pool [$];
  line_t warm [$];
  line_t recent [$];

  // sequential command state, one per namespace slot
  typedef struct {
    logic [33:0] la;
    logic [5:0] ns;
    int left;
    int stride;
    longint gap_until;
  } command_t;

  command_t commands [4];
  int command_count;
  int command_turn;
  logic [33:0] region_base [4];
  int region_span;

  // row fetches of the command streams
  logic [23:0] trained_ids [$];
  bit fetch_sent;

  // helpers
  function automatic int urange(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'($urandom % (hi - lo + 1));
  endfunction

  function automatic bit chance(int pct);
    return int'($urandom % 100) < pct;
  endfunction

  function automatic logic [95:0] lookup_word(logic [33:0] la, logic [5:0] ns, logic [7:0] mask, logic [23:0] id,
                                              logic [15:0] remaining, bit alloc, bit train);
    logic [95:0] d;
    d = '0;
    d[33:0] = la;
    d[39:34] = ns;
    d[47:40] = mask;
    d[71:48] = id;
    d[87:72] = remaining;
    d[88] = alloc;
    d[89] = train;
    d[95:90] = lookup_parity(d[89:0]);
    return d;
  endfunction

  function automatic logic [47:0] winv_word(logic [33:0] la, logic [5:0] ns, logic [7:0] mask);
    return {mask, ns, la};
  endfunction

  function automatic logic [39:0] fill_word(int bank_index, int entry, logic [7:0] sectors, logic [1:0] status,
                                            logic [21:0] check);
    logic [39:0] d;
    d[1:0] = bank_index[1:0];
    d[7:2] = entry[5:0];
    d[15:8] = sectors;
    d[17:16] = status;
    d[39:18] = check;
    return d;
  endfunction

  function automatic int bank_of(logic [33:0] la, logic [5:0] ns);
    logic [9:0] h;
    h = line_hash(la, ns);
    return h[1:0];
  endfunction

  function automatic int set_of(logic [33:0] la, logic [5:0] ns);
    logic [9:0] h;
    h = line_hash(la, ns);
    return h[9:2];
  endfunction

  // the line of this tag that lands in the given bank and set
  function automatic logic [33:0] line_in(int bank_index, int set, logic [23:0] tag, logic [5:0] ns);
    return line_address(bank_index[1:0], set[7:0], tag, ns);
  endfunction

  function automatic logic [23:0] new_id();
    next_id = next_id + 1;
    if (next_id[23]) next_id = 24'd1;
    return next_id;
  endfunction

  function automatic logic [23:0] push_lookup(logic [33:0] la, logic [5:0] ns, logic [7:0] mask, bit alloc, bit train,
                                              int remaining, int expect_status = -1);
    logic [23:0] id;
    id = new_id();
    if (expect_status >= 0) sb.expected_status[int'(id)] = expect_status;
    lookup_q.push_back(lookup_word(la, ns, mask, id, 16'(remaining), alloc, train));
    return id;
  endfunction

  function automatic void push_winv(logic [33:0] la, logic [5:0] ns, logic [7:0] mask);
    winv_q.push_back(winv_word(la, ns, mask));
  endfunction

  function automatic void push_fill(int bank_index, int entry, logic [7:0] sectors, logic [1:0] status,
                                    logic [21:0] check);
    fill_q.push_back(fill_word(bank_index, entry, sectors, status, check));
  endfunction

  // A set is closed to new host ops while a probe may still land in it: one the model predicts, or one that a
  // trained lookup waiting at the port will ask for once it is accepted.
  function automatic bit set_blocked(logic [33:0] la, logic [5:0] ns);
    logic [33:0] target;
    if (sb.probe_blocks(bank_of(la, ns), 8'(set_of(la, ns)))) return 1;
    if (lookup_valid && lookup_data[89] &&
        sb.peek_probe(lookup_data[33:0], lookup_data[39:34], lookup_data[87:72], target) &&
        line_hash(target, lookup_data[39:34]) == line_hash(la, ns))
      return 1;
    foreach (lookup_q[i])
      if (lookup_q[i][89] && sb.peek_probe(lookup_q[i][33:0], lookup_q[i][39:34], lookup_q[i][87:72], target) &&
          line_hash(target, lookup_q[i][39:34]) == line_hash(la, ns))
        return 1;
    return 0;
  endfunction

  // A lookup of a line with cancelled sectors asks for allocation, because without it the answer would not
  // tell whether a completion came first. An invalidate that the model has not applied yet counts too: one
  // waiting at the port, or one accepted behind lookups that are still unanswered.
  function automatic bit has_cancelled(logic [33:0] la, logic [5:0] ns);
    int b;
    int s;
    int w;
    b = bank_of(la, ns);
    s = set_of(la, ns);
    w = sb.bank[b].find(8'(s), la[33:10], ns);
    if (w >= 0 && sb.bank[b].ways[s][w].canc != 0) return 1;
    if (winv_valid && winv_data[39:0] == {ns, la}) return 1;
    foreach (winv_q[i]) if (winv_q[i][39:0] == {ns, la}) return 1;
    foreach (sb.hq[b][i]) if (sb.hq[b][i].kind == H_INVAL && sb.hq[b][i].la == la && sb.hq[b][i].ns == ns) return 1;
    return 0;
  endfunction

  // An invalidate may overtake a lookup that still waits at the port, so it is held back from a line whose
  // waiting lookup does not allocate.
  function automatic bit lookup_waiting(logic [33:0] la, logic [5:0] ns);
    if (lookup_valid && !lookup_fire && !lookup_data[88] && lookup_data[39:0] == {ns, la}) return 1;
    foreach (lookup_q[i]) if (!lookup_q[i][88] && lookup_q[i][39:0] == {ns, la}) return 1;
    return 0;
  endfunction

  // a trained lookup is held back while its probe would meet an op in flight in the target set
  function automatic bit probe_would_collide(logic [33:0] la, logic [5:0] ns, int remaining);
    logic [33:0] target;
    if (!sb.peek_probe(la, ns, 16'(remaining), target)) return 0;
    if (bank_of(target, ns) == bank_of(la, ns) && set_of(target, ns) == set_of(la, ns)) return 1;
    if (sb.host_blocks(bank_of(target, ns), 8'(set_of(target, ns)))) return 1;
    if (sb.probe_blocks(bank_of(target, ns), 8'(set_of(target, ns)))) return 1;
    foreach (lookup_q[i]) if (line_hash(lookup_q[i][33:0], lookup_q[i][39:34]) == line_hash(target, ns)) return 1;
    foreach (winv_q[i]) if (line_hash(winv_q[i][33:0], winv_q[i][39:34]) == line_hash(target, ns)) return 1;
    if (lookup_valid && line_hash(lookup_data[33:0], lookup_data[39:34]) == line_hash(target, ns)) return 1;
    if (winv_valid && line_hash(winv_data[33:0], winv_data[39:34]) == line_hash(target, ns)) return 1;
    return 0;
  endfunction

  // The stream prediction for a new trained lookup assumes every earlier one has been accepted.
  function automatic bit trained_waiting();
    if (lookup_valid && lookup_data[89] && !lookup_fire) return 1;
    foreach (lookup_q[i]) if (lookup_q[i][89]) return 1;
    return 0;
  endfunction

  function automatic bit trained_unanswered();
    foreach (trained_ids[i]) if (!sb.answered.exists(int'(trained_ids[i]))) return 1;
    trained_ids.delete();
    return 0;
  endfunction

  function automatic bit row_buffered(logic [5:0] ns);
    return sb.stream.buffered[0] == int'(ns) || sb.stream.buffered[1] == int'(ns);
  endfunction

  function automatic bit command_fetch_due();
    for (int slot = 0; slot < command_count; slot++) if (!row_buffered(commands[slot].ns)) return 1;
    return 0;
  endfunction

  function automatic void note(string msg);
    $display("NOTE c=%0d %s", cycle, msg);
  endfunction

  function automatic void start_case(string name);
    sb.context_name = name;
    $display("CASE %s c=%0d", name, cycle);
    $display("TXN case c=%0d name=%s", cycle, name);
  endfunction

  // monitor: every transfer of the cycle, in a fixed order
  always @(posedge clk) begin
    cycle++;
    winv_fire = winv_valid && winv_ready;
    lookup_fire = lookup_valid && lookup_ready;
    fill_fire = fill_valid && fill_ready;
    resp_fire = resp_valid && resp_ready;
    fread_fire = fread_valid && fread_ready;

    if (bist_quiesced && (winv_fire || lookup_fire)) bist_finished();
    if (winv_fire) begin
      $display("TXN winv c=%0d d=%012h", cycle, winv_data);
      sb.on_winv(cycle, winv_data);
      winv_fire_cycle = cycle;
    end
    if (lookup_fire) begin
      $display("TXN lookup c=%0d d=%024h", cycle, lookup_data);
      sb.on_lookup(cycle, lookup_data);
      lookup_fires++;
      lookup_fire_cycle = cycle;
    end
    if (fill_fire) begin
      $display("TXN fill c=%0d d=%010h", cycle, fill_data);
      sb.on_fill(cycle, fill_data);
    end
    if (resp_fire) begin
      $display("TXN resp c=%0d d=%016h", cycle, resp_data);
      sb.on_resp(cycle, resp_data);
    end
    if (fread_fire) begin
      $display("TXN fread c=%0d d=%016h", cycle, fread_data);
      sb.on_fread(cycle, fread_data);
    end
    if (winv_fire || lookup_fire || fill_fire || resp_fire || fread_fire) last_activity = cycle;
    winv_fires += winv_fire;
    fill_fires += fill_fire;
    fread_fires += fread_fire;
    if (peak_window) begin
      for (int b = 0; b < 4; b++) begin
        int n;
        n = reads_owed(b);
        owed_sum += n;
        if (n > owed_max) owed_max = n;
      end
    end
    if (lookup_ready === 1'b1 && !ready_seen) begin
      ready_seen = 1;
      ready_cycle = cycle;
    end
    sb.tick(cycle);

    // no port takes or offers a transfer while the core is in reset
    if (core_in_reset) begin
      core_reset_cycles++;
      if (core_reset_cycles > 4 && (lookup_ready || winv_ready || fill_ready || resp_valid || fread_valid))
        sb.fail($sformatf("port active in core reset: lookup_ready %0d winv_ready %0d fill_ready %0d resp_valid %0d fread_valid %0d",
                          lookup_ready, winv_ready, fill_ready, resp_valid, fread_valid));
    end

    // every bank writes its 256 sets before the ports become ready
    if (core_in_reset) begin
      core_up_cycles = 0;
    end else begin
      core_up_cycles++;
      if (core_up_cycles < 256 && (lookup_ready === 1'b1 || winv_ready === 1'b1))
        sb.fail($sformatf("ready %0d cycles after rst_n, before the tag initialization can have ended", core_up_cycles));
    end

    // no unknown on a control output once reset has acted
    if (core_checks && $isunknown({lookup_ready, winv_ready, fill_ready, resp_valid, fread_valid, mbist_done, mbist_fail}))
      sb.fail("unknown value on a control output");
    if (core_checks && resp_valid && $isunknown(resp_data)) sb.fail("unknown response data");
    if (core_checks && fread_valid && $isunknown(fread_data)) sb.fail("unknown fread data");
    if (core_checks && mbist_fail === 1'b1 && !bist_fail_expected) sb.fail("mbist_fail is high");
  end

  // drivers: inputs change on the falling edge
  always @(negedge clk) begin
    if (!core_in_reset) begin
      generate_traffic();
      flash_controller();
    end

    if (!lookup_valid || lookup_fire) begin
      if (lookup_q.size() > 0 && !core_in_reset) begin
        lookup_data = lookup_q.pop_front();
        lookup_valid = 1'b1;
      end else begin
        lookup_valid = 1'b0;
      end
    end
    if (!winv_valid || winv_fire) begin
      if (winv_q.size() > 0 && !core_in_reset) begin
        winv_data = winv_q.pop_front();
        winv_valid = 1'b1;
      end else begin
        winv_valid = 1'b0;
      end
    end
    if (!fill_valid || fill_fire) begin
      if (fill_q.size() > 0 && !core_in_reset) begin
        fill_data = fill_q.pop_front();
        fill_valid = 1'b1;
      end else begin
        fill_valid = 1'b0;
      end
    end
    lookup_fire = 0;
    winv_fire = 0;
    fill_fire = 0;

    resp_ready = !core_in_reset && !resp_hold && chance(resp_ready_pct);
    fread_ready = !core_in_reset && !fread_hold && chance(fread_ready_pct);
  end

  // flash controller: completes what responses and freads allocated
  function automatic void flash_controller();
    obligation_t ob;
    logic [7:0] part;
    logic [7:0] extra;
    logic [1:0] status;
    int index;
    while (sb.obligations.size() > 0) begin
      ob = sb.obligations.pop_front();
      owed.push_back('{ob: ob, due: cycle + urange(flash_delay_min, flash_delay_max), given: ob.sectors});
    end
    if (!flash_auto || fill_q.size() > 1) return;

    // stray completions now and then
    if (chance(flash_stray_pct)) begin
      push_fill(urange(0, 3), urange(0, 63), 8'($urandom), 2'd0, 22'($urandom));
      strays_sent++;
      return;
    end

    index = -1;
    foreach (owed[i]) if (index < 0 && owed[i].due <= cycle) index = i;
    if (index < 0) return;
    ob = owed[index].ob;
    status = chance(flash_error_pct) ? 2'(urange(1, 3)) : 2'd0;
    part = ob.sectors;
    if (chance(flash_split_pct) && $countones(ob.sectors) > 1) begin
      part = ob.sectors & 8'($urandom);
      if (part == 0 || part == ob.sectors) part = ob.sectors & ~(ob.sectors - 8'd1);
    end

    // sectors outside the entry are ignored by the design, so some completions carry extra bits
    extra = chance(10) ? ~owed[index].given : 8'h00;

    // Now and then a word naming only sectors that the entry was never given goes ahead of the completion,
    // while the entry is still live, and the bank must drop it as a stray. It stands in for a repeated
    // completion, which the controller rules forbid, and no sector is ever completed twice.
    if (chance(flash_foreign_pct)) push_fill(ob.bank, ob.entry, ~owed[index].given, status, ob.check);
    push_fill(ob.bank, ob.entry, part | extra, status, ob.check);
    if (part == ob.sectors) begin
      owed.delete(index);
    end else begin
      owed[index].ob.sectors = ob.sectors & ~part;
      owed[index].due = cycle + urange(1, 40);
    end
  endfunction

  function automatic void flash_defaults();
    flash_auto = 1;
    flash_delay_min = 4;
    flash_delay_max = 40;
    flash_split_pct = 0;
    flash_error_pct = 0;
    flash_stray_pct = 0;
    flash_foreign_pct = 0;
  endfunction

  // fills the flash controller still owes one bank, queued or on the port
  function automatic int reads_owed(int bank_index);
    int n;
    n = 0;
    foreach (owed[i]) n += owed[i].ob.bank == bank_index;
    foreach (sb.obligations[i]) n += sb.obligations[i].bank == bank_index;
    foreach (fill_q[i]) n += fill_q[i][1:0] == 2'(bank_index);
    n += fill_valid && fill_data[1:0] == 2'(bank_index);
    return n;
  endfunction

  // find and remove what is owed for a line
  function automatic bit take_owed(logic [33:0] la, logic [5:0] ns, output obligation_t ob);
    obligation_t fresh;
    while (sb.obligations.size() > 0) begin
      fresh = sb.obligations.pop_front();
      owed.push_back('{ob: fresh, due: cycle, given: fresh.sectors});
    end
    foreach (owed[i]) begin
      if (owed[i].ob.la == la && owed[i].ob.ns == ns) begin
        ob = owed[i].ob;
        owed.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  // traffic generators, called once a cycle
  function automatic void generate_traffic();
    case (gen)
      G_RANDOM: generate_random();
      G_WARM: generate_warm();
      G_HITS: generate_hits();
      G_SEQUENTIAL: generate_sequential();
      G_PEAK: generate_peak();
      default: ;
    endcase
  endfunction

  function automatic line_t pick_free_line(line_t lines[$]);
    line_t l;
    for (int tries = 0; tries < 8; tries++) begin
      l = lines[urange(0, lines.size() - 1)];
      if (!set_blocked(l.la, l.ns)) return l;
    end
    l.la = '1;
    return l;
  endfunction

  function automatic logic [7:0] random_mask();
    int pick;
    pick = urange(0, 99);
    if (pick < 50) return 8'hff;
    if (pick < 51) return 8'h00;
    if (pick < 70) return 8'h01 << urange(0, 7);
    return 8'($urandom);
  endfunction

  // mixed random traffic on a pool with crowded sets, plus two trained sequential streams
  function automatic void generate_random();
    line_t l;
    logic [95:0] d;
    int slot;
    if (gen_stop) return;
    if (lookup_q.size() == 0 && chance(60)) begin
      slot = urange(0, 3);
      if (slot < command_count && commands[slot].gap_until <= cycle) begin
        generate_command_line(slot, 1, 1);
      end else begin
        l = pick_free_line(pool);
        if (l.la != '1) begin
          d = lookup_word(l.la, l.ns, random_mask(), new_id(), 16'(urange(0, 40)),
                          chance(80) || has_cancelled(l.la, l.ns), 1'b0);
          // now and then a lookup arrives with a flipped bit; id bits below 23 stay intact to keep ids unique
          if (chance(2)) begin
            int flip;
            flip = chance(50) ? urange(0, 47) : urange(72, 95);
            d[flip] = ~d[flip];
            // the reject goes to the bank and set of the flipped address, which must be open too
            if (set_blocked(d[33:0], d[39:34])) d[flip] = ~d[flip];
          end
          if (chance(1)) d[71] ^= 1'b1;
          lookup_q.push_back(d);
          recent.push_back(l);
          if (recent.size() > 64) void'(recent.pop_front());
        end
      end
    end
    if (winv_q.size() == 0 && chance(15) && recent.size() > 0) begin
      l = recent[urange(0, recent.size() - 1)];
      if (!set_blocked(l.la, l.ns) && !lookup_waiting(l.la, l.ns)) push_winv(l.la, l.ns, random_mask());
    end
  endfunction

  // One line of the sequential command in this slot; returns nothing when the stream has to wait.
  // A training event whose namespace is in neither row buffer holds the head of the training queue while its
  // row is fetched, and a second fetch close behind it lets the queue fill and drop an event, which the model
  // does not predict. While a command's row is out of the buffers, a trained line therefore goes out only
  // once every trained line before it has been answered, and the lines after a fetch wait for its answer, so
  // the queue never holds two fetches.
  function automatic void generate_command_line(int slot, bit alloc, bit train);
    command_t c;
    if (trained_waiting()) return;
    if ((fetch_sent || command_fetch_due()) && trained_unanswered()) return;
    c = commands[slot];
    if (c.left == 0) begin
      c.left = urange(6, 20);
      c.la = c.la + 34'(c.stride * 4);
      if (c.la - region_base[slot] > 34'(region_span)) c.la = region_base[slot];
    end
    if (set_blocked(c.la, c.ns) || probe_would_collide(c.la, c.ns, c.left - 1)) begin
      commands[slot].gap_until = cycle + 4;
      return;
    end
    fetch_sent = train && !row_buffered(c.ns);
    trained_ids.push_back(push_lookup(c.la, c.ns, 8'hff, alloc, train, c.left - 1));
    c.left--;
    c.la = c.la + 34'(c.stride);
    if (c.left == 0) c.gap_until = cycle + urange(20, 120);
    commands[slot] = c;
  endfunction

  // allocate every warm line once
  function automatic void generate_warm();
    line_t l;
    if (lookup_q.size() > 0 || gen_phase >= warm.size()) return;
    l = warm[gen_phase];
    void'(push_lookup(l.la, l.ns, 8'hff, 1'b1, 1'b0, 0));
    gen_phase++;
  endfunction

  // random lookups on the warm lines: one a cycle, or one every gen_interval cycles
  function automatic void generate_hits();
    line_t l;
    if (gen_stop || lookup_q.size() > 0) return;
    gen_phase++;
    if (gen_phase < gen_interval) return;
    gen_phase = 0;
    l = warm[urange(0, warm.size() - 1)];
    void'(push_lookup(l.la, l.ns, urange(0, 3) == 0 ? 8'($urandom | 1) : 8'hff, 1'b1, 1'b0, 0));
  endfunction

  // sequential host commands over the warm region, one line a cycle
  function automatic void generate_sequential();
    command_t c;
    int slot;
    if (gen_stop || lookup_q.size() > 0) return;
    slot = command_turn;
    c = commands[slot];
    if (c.left == 0) begin
      c.left = urange(8, 32);
      c.la = region_base[slot] + 34'(urange(0, region_span - c.left));
    end
    void'(push_lookup(c.la, c.ns, 8'hff, 1'b1, 1'b1, c.left - 1));
    c.la++;
    c.left--;
    commands[slot] = c;
    if (c.left == 0) command_turn = (command_turn + 1) % command_count;
  endfunction

  // A fixed pattern without random draws. Two namespaces take turns line by line, each in host commands of
  // eight lines with an eight-line gap after each, so every lookup meets a fresh line and the probes land in the
  // gaps. Every fourth cycle the line looked up peak_inval_age lookups earlier is invalidated.
  function automatic void generate_peak();
    command_t c;
    line_t l;
    int slot;
    int remaining;
    if (gen_stop) return;
    gen_phase++;
    if (gen_phase % 4 == 0 && winv_q.size() == 0 && recent.size() > peak_inval_age) begin
      l = recent[recent.size() - 1 - peak_inval_age];
      if (!set_blocked(l.la, l.ns)) push_winv(l.la, l.ns, peak_inval_mask);
    end
    if (lookup_q.size() > 0 || trained_waiting()) return;
    slot = command_turn;
    c = commands[slot];
    if (c.left == 0) c.left = PEAK_LINES;
    remaining = c.left - 1;

    // Probes that a busy bank starved are never resolved until that bank's next speculative read, and a new
    // probe must not meet one in its set. Such a line is sent as if its command ran on, so it trains without
    // a probe and the lookups keep their pace.
    if (probe_would_collide(c.la, c.ns, remaining)) remaining += PEAK_LINES;
    if (set_blocked(c.la, c.ns) || probe_would_collide(c.la, c.ns, remaining)) return;

    void'(push_lookup(c.la, c.ns, 8'hff, 1'b1, 1'b1, remaining, peak_expect_alloc ? int'(S_ALLOC) : -1));
    l.la = c.la;
    l.ns = c.ns;
    recent.push_back(l);
    if (recent.size() > 200) void'(recent.pop_front());
    c.la++;
    c.left--;
    if (c.left == 0) c.la = c.la + 34'(PEAK_LINES);
    commands[slot] = c;
    command_turn = (command_turn + 1) % command_count;
  endfunction

  // sequencing helpers
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_answer(logic [23:0] id, output resp_t r);
    int guard;
    guard = 0;
    while (!sb.answered.exists(int'(id))) begin
      @(posedge clk);
      guard++;
      if (guard > 4000) begin
        sb.fail($sformatf("no response for id %06h", id));
        r = '0;
        return;
      end
    end
    @(negedge clk);
    r = sb.answered[int'(id)];
  endtask

  task automatic lookup_and_wait(logic [33:0] la, logic [5:0] ns, logic [7:0] mask, bit alloc, int expect_status,
                                 output resp_t r, input bit train = 0, input int remaining = 0);
    logic [23:0] id;
    @(negedge clk);
    id = push_lookup(la, ns, mask, alloc, train, remaining, expect_status);
    wait_answer(id, r);
  endtask

  task automatic inval_now(logic [33:0] la, logic [5:0] ns, logic [7:0] mask);
    @(negedge clk);
    push_winv(la, ns, mask);
    while (winv_q.size() > 0 || winv_valid) @(negedge clk);
  endtask

  task automatic fill_now(int bank_index, int entry, logic [7:0] sectors, logic [1:0] status, logic [21:0] check);
    @(negedge clk);
    push_fill(bank_index, entry, sectors, status, check);
    while (fill_q.size() > 0 || fill_valid) @(negedge clk);
  endtask

  task automatic complete_line(logic [33:0] la, logic [5:0] ns, logic [1:0] status = 2'd0);
    obligation_t ob;
    @(negedge clk);
    if (!take_owed(la, ns, ob)) begin
      sb.fail($sformatf("no fill owed for %09h ns %0d", la, ns));
      return;
    end
    fill_now(ob.bank, ob.entry, ob.sectors, status, ob.check);
  endtask

  task automatic wait_quiet(int quiet_cycles);
    while (cycle - last_activity < quiet_cycles) @(posedge clk);
  endtask

  // Quiescent point: every op has reached its bank and the model can commit what was left open.
  task automatic drain(bit fills_too = 1);
    int saved_resp;
    int saved_fread;
    bit saved_stop;
    longint start;
    saved_resp = resp_ready_pct;
    saved_fread = fread_ready_pct;
    saved_stop = gen_stop;
    gen_stop = 1;
    resp_ready_pct = 100;
    fread_ready_pct = 100;
    resp_hold = 0;
    fread_hold = 0;
    start = cycle;
    forever begin
      while (lookup_q.size() > 0 || winv_q.size() > 0 || fill_q.size() > 0 || lookup_valid || winv_valid ||
             fill_valid || sb.outstanding_lookups() > 0 || (fills_too && flash_auto && owed.size() > 0)) begin
        @(posedge clk);
        if (cycle - start > 20000) begin
          sb.fail($sformatf("drain stuck: %0d lookups outstanding, %0d fills owed", sb.outstanding_lookups(), owed.size()));
          break;
        end
      end
      wait_quiet(sb.fill_deadline + 48);
      if (!(fills_too && flash_auto && (owed.size() > 0 || sb.obligations.size() > 0))) break;
      if (cycle - start > 20000) break;
    end
    $display("TXN sync c=%0d", cycle);
    sb.sync();
    resp_ready_pct = saved_resp;
    fread_ready_pct = saved_fread;
    gen_stop = saved_stop;
  endtask

  // AHB access
  task automatic ahb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                            input bit sel = 1);
    u_ahb.clear();
    u_ahb.add(write, addr, wdata, size, trans, sel);
    u_ahb.run();
    rdata = u_ahb.xfers[0].rdata;
    error = u_ahb.xfers[0].error;
    log_ahb(0);
  endtask

  function automatic void log_ahb(int i);
    $display("TXN ahb c=%0d op=%0s sel=%0d trans=%0d addr=%03h size=%0d d=%08h resp=%0d waits=%0d", cycle,
             u_ahb.xfers[i].write ? "write" : "read", u_ahb.xfers[i].sel, u_ahb.xfers[i].trans, u_ahb.xfers[i].addr,
             u_ahb.xfers[i].size, u_ahb.xfers[i].write ? u_ahb.xfers[i].wdata : u_ahb.xfers[i].rdata,
             u_ahb.xfers[i].error, u_ahb.xfers[i].waits);
    if (u_ahb.xfers[i].write && u_ahb.xfers[i].sel && u_ahb.xfers[i].trans[1] && !u_ahb.xfers[i].error &&
        u_ahb.xfers[i].addr == A_CTRL && u_ahb.xfers[i].size == 3'd2)
      sb.set_ctrl(u_ahb.xfers[i].wdata);
  endfunction

  task automatic ahb_write(logic [11:0] addr, logic [31:0] wdata, bit expect_error = 0);
    logic [31:0] rdata;
    bit error;
    ahb_access(1, addr, wdata, rdata, error);
    if (error != expect_error)
      sb.fail($sformatf("AHB write %03h: response %s, expected %s", addr, error ? "ERROR" : "OKAY",
                        expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] rdata, input bit expect_error = 0);
    bit error;
    ahb_access(0, addr, 32'd0, rdata, error);
    if (error != expect_error)
      sb.fail($sformatf("AHB read %03h: response %s, expected %s", addr, error ? "ERROR" : "OKAY",
                        expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] rdata;
    ahb_read(addr, rdata);
    if ((rdata & mask) != (value & mask))
      sb.fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, rdata, value, mask));
  endtask

  task automatic write_ctrl(logic [31:0] value);
    ahb_write(A_CTRL, value);
    // the value crosses to the core before traffic relies on it
    wait_cycles(60);
  endtask

  // polls STATUS until SNAP_BUSY is 0
  task automatic wait_snapshot();
    logic [31:0] status;
    int guard;
    guard = 0;
    do begin
      ahb_read(A_STATUS, status);
      guard++;
    end while (status[5] && guard < 200);
    if (status[5]) sb.fail("SNAP_BUSY never cleared");
  endtask

  logic [31:0] snapshot_values [NUM_COUNTERS];

  task automatic check_counters(string label);
    logic [31:0] values [NUM_COUNTERS];
    ahb_write(A_SNAPSHOT, 32'd1);
    wait_snapshot();
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      ahb_read(A_COUNT + 12'(4 * i), values[i]);
      void'(sb.check_counter(i, values[i]));
      snapshot_values[i] = values[i];
    end
    $display("COUNTERS %s lookups %0d hits %0d misses %0d allocs %0d pending %0d inval_hits %0d cancels %0d fills_done %0d fill_strays %0d probes_issued %0d probes_dropped %0d prefetch_used %0d tag_parity %0d req_errors %0d train_drops %0d row_fetches %0d",
             label, values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7],
             values[8], values[9], values[10], values[11], values[12], values[13], values[14], values[15]);
  endtask

  // resets
  task automatic wait_ready(string label);
    int guard;
    guard = 0;
    while (lookup_ready !== 1'b1) begin
      @(posedge clk);
      guard++;
      if (guard > 6000) begin
        sb.fail($sformatf("%s: lookup_ready never rose", label));
        return;
      end
    end
    $display("TXN ready c=%0d", cycle);
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_in_reset = 1;
    core_reset_cycles = 0;
    $display("TXN reset c=%0d domain=both state=assert", cycle);
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    core_in_reset = 0;
    $display("TXN reset c=%0d domain=core state=release", cycle);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    $display("TXN reset c=%0d domain=ahb state=release", cycle);
    sb.core_reset();
    sb.ahb_reset();
    wait_cycles(3);
    core_checks = 1;
    ahb_checks = 1;
  endtask

  // rst_n alone; the flash controller drops what it owed, as the integration rules ask
  task automatic core_reset_pulse(int length, bit keep_owed = 0);
    @(negedge clk);
    resp_hold = 1;
    fread_hold = 1;
    rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_cycles = 0;
    core_checks = 0;
    ready_seen = 0;
    lookup_valid = 1'b0;
    winv_valid = 1'b0;
    fill_valid = 1'b0;
    lookup_q.delete();
    winv_q.delete();
    fill_q.delete();
    if (!keep_owed) owed.delete();
    trained_ids.delete();
    fetch_sent = 0;
    $display("TXN reset c=%0d domain=core state=assert", cycle);
    sb.core_reset();
    wait_cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
    core_in_reset = 0;
    ready_seen = 0;
    resp_hold = 0;
    fread_hold = 0;
    $display("TXN reset c=%0d domain=core state=release", cycle);
    wait_cycles(2);
    core_checks = 1;
  endtask

  // hresetn alone, asserted on a falling hclk edge, or 0.1 ns after a rising one with on_edge. AHB-Lite takes
  // HRESETn away just after a rising HCLK edge, so the release always comes 0.1 ns after one.
  task automatic ahb_reset_pulse(int length, bit on_edge = 0);
    if (on_edge) begin
      @(posedge hclk);
      #0.1;
    end else begin
      @(negedge hclk);
    end
    hresetn = 1'b0;
    ahb_checks = 0;
    $display("TXN reset c=%0d domain=ahb state=assert", cycle);
    repeat (length) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) sb.fail("AHB outputs not idle while hresetn is low");
    end
    #0.1;
    hresetn = 1'b1;
    $display("TXN reset c=%0d domain=ahb state=release", cycle);
    sb.ahb_reset();
    ahb_checks = 1;
  endtask

  // line pools
  // sets with more lines than ways, on set[7] = 0 so trained streams keep to the other half
  function automatic void build_random_pool();
    line_t l;
    pool.delete();
    for (int s = 0; s < 6; s++) begin
      int bank_index;
      int set;
      logic [5:0] ns;
      bank_index = urange(0, 3);
      set = urange(0, 127);
      for (int k = 0; k < 11; k++) begin
        ns = 6'(urange(0, 3));
        l.ns = ns;
        l.la = line_in(bank_index, set, 24'(urange(1, 1 << 20)), ns);
        pool.push_back(l);
      end
    end
    while (pool.size() < 200) begin
      l.ns = 6'(urange(0, 3));
      l.la = 34'({$urandom, $urandom});
      if (set_of(l.la, l.ns) < 128) pool.push_back(l);
    end
  endfunction

  // With even_banks set each bank gets n / 4 of the lines, so lookups drawn from them are evenly hashed. A free
  // draw of 512 lines puts up to 159 of them (31%) in one bank, and the lookups follow that split.
  function automatic void build_warm_lines(int n, bit even_banks);
    line_t l;
    logic [9:0] h;
    int per_set [1024];
    int per_bank [4];
    warm.delete();
    for (int i = 0; i < 1024; i++) per_set[i] = 0;
    for (int b = 0; b < 4; b++) per_bank[b] = 0;
    while (warm.size() < n) begin
      l.ns = 6'(urange(0, 63));
      l.la = 34'({$urandom, $urandom});
      h = line_hash(l.la, l.ns);
      if (per_set[h] < 6 && !(even_banks && per_bank[h[1:0]] >= n / 4)) begin
        per_set[h]++;
        per_bank[h[1:0]]++;
        warm.push_back(l);
      end
    end
  endfunction

  // a region of consecutive lines in which the hash is one-to-one: bits 33..20 clear, one 1024-line block
  function automatic logic [33:0] region(int block, int offset);
    return (34'(block) << 10) + 34'(offset);
  endfunction

  // warm-up shared by the throughput and power runs
  task automatic warm_up(int lines, bit even_banks = 0);
    build_warm_lines(lines, even_banks);
    flash_defaults();
    gen_phase = 0;
    gen = G_WARM;
    while (gen_phase < warm.size()) @(posedge clk);
    gen = G_NONE;
    drain();
  endtask

  task automatic measure_rate(string name, int interval, int measured_cycles, int minimum);
    longint first_cycle;
    longint first_count;
    longint rate;
    realtime start_ns;
    gen_interval = interval;
    gen_phase = 0;
    gen_stop = 0;
    gen = G_HITS;
    wait_cycles(200);
    first_cycle = cycle;
    first_count = lookup_fires;
    start_ns = $realtime;
    $display("FIGURE %s_start_ns %0d", name, longint'(start_ns));
    wait_cycles(measured_cycles);
    rate = (lookup_fires - first_count) * 1000 / (cycle - first_cycle);
    $display("FIGURE %s_end_ns %0d", name, longint'($realtime));
    // only the full-rate runs report the throughput figure
    if (minimum >= 990) $display("FIGURE lookups_per_kcycle %0d", rate);
    else $display("FIGURE %s_lookups_per_kcycle %0d", name, rate);
    if (rate < minimum) sb.fail($sformatf("%s: %0d lookups per 1000 cycles, at least %0d required", name, rate, minimum));
    gen = G_NONE;
    drain();
  endtask

  // runs
  task automatic run_fullrate();
    start_case("fullrate");
    warm_up(512, 1);
    resp_ready_pct = 100;
    fread_ready_pct = 100;
    measure_rate("fullrate", 1, 5000, 990);
  endtask

  task automatic run_quarter();
    start_case("quarter");
    warm_up(512);
    resp_ready_pct = 100;
    measure_rate("quarter", 4, 4000, 240);
  endtask

  task automatic run_idle();
    start_case("idle");
    wait_cycles(100);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (lookup_fires != 0 || sb.n_responses != 0 || sb.n_freads != 0) sb.fail("traffic seen in the idle run");
  endtask

  task automatic run_sequential();
    longint first_cycle;
    longint first_count;
    longint rate;
    start_case("R4 sequential commands at full rate");
    write_ctrl(CTRL_RESET & ~32'd1);
    command_count = 2;
    region_span = 512;
    region_base[0] = region(3, 0);
    region_base[1] = region(7, 0);
    commands[0] = '{la: region_base[0], ns: 6'd5, left: 0, stride: 1, gap_until: 0};
    commands[1] = '{la: region_base[1], ns: 6'd6, left: 0, stride: 1, gap_until: 0};

    // warm both regions
    warm.delete();
    for (int slot = 0; slot < 2; slot++)
      for (int i = 0; i < region_span; i++) warm.push_back('{la: region_base[slot] + 34'(i), ns: commands[slot].ns});
    flash_defaults();
    gen_phase = 0;
    gen = G_WARM;
    while (gen_phase < warm.size()) @(posedge clk);
    gen = G_NONE;
    drain();

    // measured commands
    command_turn = 0;
    gen_stop = 0;
    gen = G_SEQUENTIAL;
    wait_cycles(200);
    first_cycle = cycle;
    first_count = lookup_fires;
    $display("FIGURE sequential_start_ns %0d", longint'($realtime));
    wait_cycles(5000);
    rate = (lookup_fires - first_count) * 1000 / (cycle - first_cycle);
    $display("FIGURE sequential_end_ns %0d", longint'($realtime));
    $display("FIGURE lookups_per_kcycle %0d", rate);
    if (rate < 990) sb.fail($sformatf("sequential: %0d lookups per 1000 cycles, at least 990 required", rate));
    gen = G_NONE;
    drain();
    if (sb.n_freads != 0) sb.fail("speculative reads with prefetch off");
  endtask

  task automatic run_random();
    start_case("random");
    build_random_pool();
    flash_defaults();
    flash_delay_max = 150;
    flash_split_pct = 20;
    flash_error_pct = 5;
    flash_stray_pct = 2;
    flash_foreign_pct = 2;
    resp_ready_pct = 80;
    fread_ready_pct = 70;
    command_count = 2;
    region_span = 400;
    region_base[0] = region(512 + 17, 0);
    region_base[1] = region(512 + 90, 512);
    commands[0] = '{la: region_base[0], ns: 6'd40, left: 0, stride: 1, gap_until: 0};
    commands[1] = '{la: region_base[1], ns: 6'd41, left: 0, stride: 1, gap_until: 0};
    gen_stop = 0;
    gen = G_RANDOM;
    wait_cycles(4000);
    gen = G_NONE;
    flash_stray_pct = 0;
    flash_foreign_pct = 0;
    drain();
    check_counters("random");
  endtask

  // Peak variants: flash delay in cycles, invalidate victim in lookups back, and its mask. short and sector
  // invalidate lines whose fill has landed, long invalidates pending lines and keeps the most reads in flight
  // that 48 fill entries allow. At 125 cycles the burst at the start leaves a demand miss without an entry.
  function automatic void peak_pattern(string name);
    peak_variant = name;
    case (name)
      "short": begin
        peak_flash_delay = 20;
        peak_inval_age = 150;
        peak_inval_mask = 8'hff;
      end
      "long": begin
        peak_flash_delay = 120;
        peak_inval_age = 16;
        peak_inval_mask = 8'hff;
      end
      "sector": begin
        peak_flash_delay = 20;
        peak_inval_age = 150;
        peak_inval_mask = 8'h01;
      end
      default: sb.fail($sformatf("unknown peak variant %s", name));
    endcase
  endfunction

  task automatic run_peak();
    longint first_cycle;
    longint first_lookups;
    longint first_winvs;
    longint first_fills;
    longint first_freads;
    longint n;
    start_case("peak");
    $display("PEAK variant %s flash_delay %0d inval_age %0d inval_mask %02h", peak_variant, peak_flash_delay,
             peak_inval_age, peak_inval_mask);
    flash_defaults();
    flash_delay_min = peak_flash_delay;
    flash_delay_max = peak_flash_delay;

    // Command lines take offsets 0 to 7 of every 16 lines and probe targets 8 and 9. Namespace 33's lines are
    // namespace 30's with LA bits 33 to 20 and bit 12 inverted, so consecutive lookups differ in 15 address and 6
    // namespace bits. Within the first four blocks every command line then hashes to a set with bit 1 set and
    // every probe target to one with bit 1 clear, so no probe shares a set with a host op. The two lines of one
    // offset hash 4 apart and reach one bank in consecutive cycles, which keeps the banks busier than a spread
    // over two banks.
    command_count = 2;
    commands[0] = '{la: 34'h10, ns: 6'd30, left: 0, stride: 1, gap_until: 0};
    commands[1] = '{la: 34'h3_fff0_1010, ns: 6'd33, left: 0, stride: 1, gap_until: 0};
    command_turn = 0;
    recent.delete();

    // 2,500 clk cycles are a whole number of hclk periods, so the run starts at the same phase whatever came before
    while (cycle % 2500 != 0) @(posedge clk);

    // prime both stream rows before full rate so no training event is dropped
    for (int slot = 0; slot < 2; slot++) begin
      void'(push_lookup(commands[slot].la - 34'd16, commands[slot].ns, 8'hff, 1'b1, 1'b1, 0, S_ALLOC));
      wait_cycles(30);
    end
    drain();
    gen_phase = 0;
    gen_stop = 0;
    peak_expect_alloc = 1;
    gen = G_PEAK;

    // measured window, after the fill table has reached its steady state
    wait_cycles(400);
    first_cycle = cycle;
    first_lookups = lookup_fires;
    first_winvs = winv_fires;
    first_fills = fill_fires;
    first_freads = fread_fires;
    owed_sum = 0;
    owed_max = 0;
    peak_window = 1;
    $display("FIGURE peak_start_ns %0d", longint'($realtime));
    wait_cycles(3000);
    peak_window = 0;
    $display("FIGURE peak_end_ns %0d", longint'($realtime));
    n = cycle - first_cycle;
    $display("FIGURE cycles %0d", n);
    $display("FIGURE peak_lookups_per_kcycle %0d", (lookup_fires - first_lookups) * 1000 / n);
    $display("FIGURE peak_invalidates_per_kcycle %0d", (winv_fires - first_winvs) * 1000 / n);
    $display("FIGURE peak_fills_per_kcycle %0d", (fill_fires - first_fills) * 1000 / n);
    $display("FIGURE peak_freads_per_kcycle %0d", (fread_fires - first_freads) * 1000 / n);
    $display("FIGURE peak_reads_owed %0d", owed_sum / (4 * n));
    $display("FIGURE peak_reads_owed_max %0d", owed_max);
    gen = G_NONE;
    drain();
    if (sb.n_freads == 0) sb.fail("peak: no speculative read was issued");
    check_counters("peak");
  endtask

  // stream runs
  // Send one host command per namespace, interleaved line by line at one lookup a cycle.
  task automatic stream_commands(int count, logic [5:0] ns [4], inout logic [33:0] next [4], input int stride [4],
                                 input int length);
    for (int i = 0; i < length; i++) begin
      for (int k = 0; k < count; k++) begin
        void'(push_lookup(next[k], ns[k], 8'hff, 1'b1, 1'b1, length - 1 - i));
        next[k] = next[k] + 34'(stride[k]);
      end
    end
    while (lookup_q.size() > 0) @(negedge clk);
  endtask

  task automatic prime_rows(int count, logic [5:0] ns [4], inout logic [33:0] next [4], input int stride [4]);
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      void'(push_lookup(next[k], ns[k], 8'hff, 1'b1, 1'b1, 40));
      next[k] = next[k] + 34'(stride[k]);
      wait_cycles(24);
    end
  endtask

  function automatic void print_strides(logic [5:0] ns);
    string text;
    text = "";
    for (int i = 0; i < 8; i++)
      if (sb.stream.rows[ns][i].valid)
        text = {text, $sformatf(" stream%0d stride %0d confidence %0d", i, $signed(sb.stream.rows[ns][i].stride),
                                sb.stream.rows[ns][i].conf)};
    $display("STRIDES ns %0d:%s", ns, text);
  endfunction

  // Eight streams per namespace, each trained to confidence 3 with remaining lines that hold back its
  // probes. Namespaces get their own block and strides, so that no stream field of one equals that of another.
  function automatic logic [33:0] row_line(int block, int slot, int step);
    return region(block, 100 * slot + 50) + 34'(row_stride(block, slot) * step);
  endfunction

  function automatic int row_stride(int block, int slot);
    int size;
    size = 1 + (slot + 3 * block) % 7;
    return slot % 2 == 1 ? -size : size;
  endfunction

  task automatic train_row(logic [5:0] ns, int block);
    for (int slot = 0; slot < 8; slot++) begin
      for (int step = 0; step < 5; step++) begin
        @(negedge clk);
        void'(push_lookup(row_line(block, slot, step), ns, 8'hff, 1'b0, 1'b1, 40));
        if (slot == 0 && step == 0) wait_cycles(24);
      end
    end
    while (lookup_q.size() > 0) @(negedge clk);
    drain();
  endtask

  // One more line on every stream confirms it at the last line of its command, which asks for a probe two
  // strides ahead.
  task automatic confirm_row(logic [5:0] ns, int block);
    logic [33:0] la;
    for (int slot = 0; slot < 8; slot++) begin
      la = row_line(block, slot, 5);
      while (lookup_q.size() > 0 || trained_waiting()) @(negedge clk);
      if (set_blocked(la, ns) || probe_would_collide(la, ns, 0)) drain();
      @(negedge clk);
      void'(push_lookup(la, ns, 8'hff, 1'b0, 1'b1, 0));
      if (slot == 0) wait_cycles(24);
    end
    while (lookup_q.size() > 0) @(negedge clk);
    drain();
  endtask

  task automatic run_streams();
    logic [5:0] ns [4];
    logic [33:0] next [4];
    int stride [4];
    int freads_before;
    logic [31:0] drops;
    start_case("streams one namespace");
    flash_defaults();
    flash_delay_max = 12;
    ns = '{6'd10, 6'd0, 6'd0, 6'd0};
    next[0] = region(40, 100);
    next[1] = 34'd0;
    next[2] = 34'd0;
    next[3] = 34'd0;
    stride = '{1, 1, 1, 1};
    prime_rows(1, ns, next, stride);
    for (int c = 0; c < 6; c++) begin
      stream_commands(1, ns, next, stride, 16);
      drain();
    end
    print_strides(ns[0]);
    if (sb.n_probes_unexplained != 0) sb.fail("probes lost with a single stream");
    check_counters("one namespace");

    start_case("R9 streams two namespaces");
    ns = '{6'd11, 6'd12, 6'd0, 6'd0};
    next[0] = region(44, 0);
    next[1] = region(45, 600);
    next[2] = 34'd0;
    next[3] = 34'd0;
    prime_rows(2, ns, next, stride);
    for (int c = 0; c < 5; c++) begin
      stream_commands(2, ns, next, stride, 16);
      drain();
    end
    print_strides(ns[0]);
    print_strides(ns[1]);
    if (sb.n_probes_unexplained != 0) sb.fail("probes lost with two streams");
    check_counters("two namespaces");

    start_case("streams strided");
    ns = '{6'd13, 6'd14, 6'd15, 6'd16};
    next[0] = region(50, 100);
    next[1] = region(51, 300);
    next[2] = region(52, 700);
    next[3] = region(53, 200);
    stride = '{2, 3, -1, 5};
    prime_rows(2, ns, next, stride);
    for (int c = 0; c < 3; c++) begin
      stream_commands(2, ns, next, stride, 12);
      drain();
    end
    begin
      logic [5:0] ns2 [4];
      logic [33:0] next2 [4];
      int stride2 [4];
      ns2 = '{ns[2], ns[3], 6'd0, 6'd0};
      next2 = '{next[2], next[3], 34'd0, 34'd0};
      stride2 = '{stride[2], stride[3], 1, 1};
      prime_rows(2, ns2, next2, stride2);
      for (int c = 0; c < 3; c++) begin
        stream_commands(2, ns2, next2, stride2, 12);
        drain();
      end
    end
    for (int k = 0; k < 4; k++) print_strides(ns[k]);
    check_counters("strided");

    // A row is written back while the other buffer holds a different trained row, and fetched again later.
    // A's row is written back from one buffer and fetched into the other, and B's the other way round.
    start_case("streams rows written back");
    begin
      logic [5:0] row_ns [3];
      int row_block [3];
      int predicted_before;
      int dropped_before;
      row_ns = '{6'd30, 6'd31, 6'd32};
      row_block = '{70, 71, 72};
      predicted_before = sb.n_probes_predicted;
      dropped_before = sb.n_probes_bank_dropped;
      freads_before = sb.n_freads;
      for (int n = 0; n < 3; n++) train_row(row_ns[n], row_block[n]);
      confirm_row(row_ns[0], row_block[0]);
      confirm_row(row_ns[1], row_block[1]);
      print_strides(row_ns[0]);
      print_strides(row_ns[1]);
      if (sb.n_probes_predicted - predicted_before != 16)
        sb.fail($sformatf("model predicts %0d probes after the write-backs, 16 expected",
                          sb.n_probes_predicted - predicted_before));
      if (sb.n_probes_bank_dropped != dropped_before) sb.fail("probe target already held after the write-backs");
      if (sb.n_probes_unexplained != 0) sb.fail("probes lost after a row write-back");
      if (sb.n_freads - freads_before != 16)
        sb.fail($sformatf("%0d speculative reads after the write-backs, 16 expected", sb.n_freads - freads_before));
      check_counters("rows written back");
    end

    // Four namespaces at full rate overflow the training queue. Which events are dropped is not
    // specified, so from here every read is checked against the true stride of its stream.
    start_case("R9 streams four namespaces");
    ns = '{6'd20, 6'd21, 6'd22, 6'd23};
    next[0] = region(60, 0);
    next[1] = region(61, 256);
    next[2] = region(62, 512);
    next[3] = region(63, 768);
    stride = '{1, 1, 1, 1};
    for (int k = 0; k < 4; k++) begin
      sb.taint(ns[k], 1);
      $display("TXN taint c=%0d ns=%0d stride=1", cycle, ns[k]);
    end
    freads_before = sb.n_freads;
    for (int c = 0; c < 5; c++) begin
      stream_commands(4, ns, next, stride, 16);
      drain();
    end
    check_counters("four namespaces");
    begin
      ahb_read(A_COUNT + 12'(4 * C_TRAIN_DROPS), drops);
    end
    $display("FIGURE train_drops %0d", drops);
    $display("FIGURE four_namespace_freads %0d", sb.n_freads - freads_before);
  endtask

  // directed cases
  logic [33:0] fresh_next;

  // every case takes its own lines from a region that no other traffic uses
  function automatic logic [33:0] fresh_line();
    fresh_next = fresh_next + 34'd1;
    return fresh_next;
  endfunction

  // let a completion reach its bank before a lookup that depends on it
  task automatic settle();
    wait_cycles(sb.fill_deadline);
  endtask

  task automatic allocate(logic [33:0] la, logic [5:0] ns, logic [7:0] mask, output resp_t r);
    lookup_and_wait(la, ns, mask, 1'b1, S_ALLOC, r);
  endtask

  task automatic case_same_cycle();
    resp_t r;
    logic [33:0] x;
    logic [23:0] id;
    start_case("lookup and invalidate to one line in one cycle and in consecutive cycles");
    x = fresh_line();
    allocate(x, 6'd7, 8'hff, r);
    complete_line(x, 6'd7);
    settle();

    // same cycle: the invalidate is ordered first
    @(negedge clk);
    push_winv(x, 6'd7, 8'hff);
    id = push_lookup(x, 6'd7, 8'hff, 1'b1, 1'b0, 0, S_ALLOC);
    wait_answer(id, r);
    if (winv_fire_cycle != lookup_fire_cycle)
      sb.fail($sformatf("same-cycle pair not exercised: accepted at cycles %0d and %0d", winv_fire_cycle,
                        lookup_fire_cycle));
    complete_line(x, 6'd7);
    settle();

    // lookup, then an invalidate in the next cycle
    @(negedge clk);
    id = push_lookup(x, 6'd7, 8'hff, 1'b0, 1'b0, 0, S_HIT);
    @(negedge clk);
    push_winv(x, 6'd7, 8'h0f);
    wait_answer(id, r);
    if (winv_fire_cycle != lookup_fire_cycle + 1)
      sb.fail($sformatf("consecutive pair not exercised: accepted at cycles %0d and %0d", lookup_fire_cycle,
                        winv_fire_cycle));

    // invalidate, then a lookup in the next cycle
    @(negedge clk);
    push_winv(x, 6'd7, 8'hf0);
    @(negedge clk);
    id = push_lookup(x, 6'd7, 8'hff, 1'b0, 1'b0, 0, S_MISS);
    wait_answer(id, r);
    if (r.vmask != 0) sb.fail("line still valid after both invalidates");
    drain();
  endtask

  task automatic case_r1();
    resp_t r;
    logic [33:0] x;
    logic [33:0] y;
    logic [33:0] z;
    obligation_t old;
    start_case("R1 miss 0xFF, invalidate one sector, complete, look up");
    x = fresh_line();
    allocate(x, 6'd8, 8'hff, r);
    inval_now(x, 6'd8, 8'h04);
    lookup_and_wait(x, 6'd8, 8'h04, 1'b1, S_MISS, r);
    if (r.status == S_MISS && r.way != sb.answered[int'(r.id)].way) sb.fail("cancelled miss names another way");
    lookup_and_wait(x, 6'd8, 8'h03, 1'b1, S_PENDING, r);
    complete_line(x, 6'd8);
    settle();
    lookup_and_wait(x, 6'd8, 8'hfb, 1'b0, S_HIT, r);
    lookup_and_wait(x, 6'd8, 8'h04, 1'b0, S_MISS, r);
    lookup_and_wait(x, 6'd8, 8'hff, 1'b1, S_ALLOC, r);
    if (r.pmask != 8'h04) sb.fail($sformatf("reallocation of the cancelled sector asks for %02h", r.pmask));
    complete_line(x, 6'd8);
    settle();
    lookup_and_wait(x, 6'd8, 8'hff, 1'b0, S_HIT, r);

    start_case("R1 invalidate, reallocation and completions out of order");
    x = line_in(1, 77, 24'h000101, 6'd8);
    y = line_in(1, 77, 24'h000102, 6'd8);
    z = line_in(1, 77, 24'h000103, 6'd8);
    allocate(x, 6'd8, 8'hff, r);
    inval_now(x, 6'd8, 8'hff);
    lookup_and_wait(x, 6'd8, 8'hff, 1'b1, S_MISS, r);
    allocate(y, 6'd8, 8'hff, r);
    begin
      obligation_t ob;
      if (take_owed(y, 6'd8, ob)) fill_now(ob.bank, ob.entry, ob.sectors, 2'd0, ob.check);
      if (take_owed(x, 6'd8, old)) fill_now(old.bank, old.entry, old.sectors, 2'd0, old.check);
    end
    settle();
    lookup_and_wait(x, 6'd8, 8'hff, 1'b0, S_MISS, r);
    if (r.vmask != 0) sb.fail("cancelled sectors became valid");
    lookup_and_wait(y, 6'd8, 8'hff, 1'b0, S_HIT, r);
    allocate(z, 6'd8, 8'hff, r);

    // the old read for x lands late: it must not complete z
    fill_now(old.bank, old.entry, old.sectors, 2'd0, old.check);
    settle();
    lookup_and_wait(z, 6'd8, 8'hff, 1'b0, S_PENDING, r);
    complete_line(z, 6'd8);
    settle();
    lookup_and_wait(z, 6'd8, 8'hff, 1'b0, S_HIT, r);
    drain();
  endtask

  task automatic case_r2();
    resp_t r;
    logic [33:0] lines [4];
    obligation_t ob [4];
    int gap [4];
    bit fill_first [4];
    start_case("R2 invalidate and completion one and three cycles apart");
    gap = '{1, 1, 3, 3};
    fill_first = '{1, 0, 1, 0};
    for (int i = 0; i < 4; i++) begin
      lines[i] = fresh_line();
      allocate(lines[i], 6'd9, 8'hff, r);
    end
    @(negedge clk);
    for (int i = 0; i < 4; i++) void'(take_owed(lines[i], 6'd9, ob[i]));
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      if (fill_first[i]) push_fill(ob[i].bank, ob[i].entry, 8'hff, 2'd0, ob[i].check);
      else push_winv(lines[i], 6'd9, 8'h10);
      repeat (gap[i]) @(negedge clk);
      if (fill_first[i]) push_winv(lines[i], 6'd9, 8'h10);
      else push_fill(ob[i].bank, ob[i].entry, 8'hff, 2'd0, ob[i].check);
      wait_cycles(12);
    end
    settle();
    for (int i = 0; i < 4; i++) begin
      lookup_and_wait(lines[i], 6'd9, 8'hef, 1'b0, S_HIT, r);
      lookup_and_wait(lines[i], 6'd9, 8'h10, 1'b0, S_MISS, r);
    end
    drain();
  endtask

  task automatic case_partial();
    resp_t r;
    logic [33:0] x;
    obligation_t ob;
    start_case("S2 partial completions F7 then 08");
    x = fresh_line();
    allocate(x, 6'd10, 8'hff, r);
    @(negedge clk);
    void'(take_owed(x, 6'd10, ob));
    fill_now(ob.bank, ob.entry, 8'hf7, 2'd0, ob.check);
    settle();
    lookup_and_wait(x, 6'd10, 8'hff, 1'b0, S_PENDING, r);
    if (r.vmask != 8'hf7 || r.pmask != 8'h08) sb.fail("partial completion F7 left the wrong masks");
    fill_now(ob.bank, ob.entry, 8'h08, 2'd0, ob.check);
    settle();
    lookup_and_wait(x, 6'd10, 8'hff, 1'b0, S_HIT, r);

    start_case("S2 partial completions 0F then F0");
    x = fresh_line();
    allocate(x, 6'd10, 8'hff, r);
    @(negedge clk);
    void'(take_owed(x, 6'd10, ob));
    fill_now(ob.bank, ob.entry, 8'h0f, 2'd0, ob.check);
    settle();
    lookup_and_wait(x, 6'd10, 8'hf0, 1'b0, S_PENDING, r);
    lookup_and_wait(x, 6'd10, 8'h0f, 1'b0, S_HIT, r);
    fill_now(ob.bank, ob.entry, 8'hf0, 2'd0, ob.check);
    settle();
    lookup_and_wait(x, 6'd10, 8'hff, 1'b0, S_HIT, r);

    start_case("S2 ERROR completions");
    x = fresh_line();
    allocate(x, 6'd10, 8'hff, r);
    @(negedge clk);
    void'(take_owed(x, 6'd10, ob));
    fill_now(ob.bank, ob.entry, 8'hff, 2'd1, ob.check);
    settle();
    lookup_and_wait(x, 6'd10, 8'hff, 1'b0, S_MISS, r);
    x = fresh_line();
    allocate(x, 6'd10, 8'hff, r);
    @(negedge clk);
    void'(take_owed(x, 6'd10, ob));
    fill_now(ob.bank, ob.entry, 8'h0f, 2'd0, ob.check);
    fill_now(ob.bank, ob.entry, 8'hf0, 2'd2, ob.check);
    settle();
    lookup_and_wait(x, 6'd10, 8'h0f, 1'b0, S_HIT, r);
    lookup_and_wait(x, 6'd10, 8'hf0, 1'b0, S_MISS, r);
    drain();
  endtask

  task automatic case_inval_fill();
    resp_t r;
    logic [33:0] x;
    obligation_t ob;
    start_case("invalidate against a pending, a cancelled and a completing fill");
    x = fresh_line();
    allocate(x, 6'd11, 8'hff, r);
    inval_now(x, 6'd11, 8'h01);
    inval_now(x, 6'd11, 8'h01);
    lookup_and_wait(x, 6'd11, 8'h02, 1'b0, S_PENDING, r);
    lookup_and_wait(x, 6'd11, 8'h01, 1'b1, S_MISS, r);
    @(negedge clk);
    void'(take_owed(x, 6'd11, ob));
    push_fill(ob.bank, ob.entry, ob.sectors, 2'd0, ob.check);
    push_winv(x, 6'd11, 8'h02);
    settle();
    lookup_and_wait(x, 6'd11, 8'hfc, 1'b0, S_HIT, r);
    lookup_and_wait(x, 6'd11, 8'h03, 1'b0, S_MISS, r);
    if (r.vmask != 0) sb.fail("a cancelled or invalidated sector reads valid");
    drain();
  endtask

  task automatic case_strays();
    resp_t r;
    logic [33:0] x;
    obligation_t ob;
    int spare;
    start_case("stray, duplicate and freed-entry completions");
    x = fresh_line();
    allocate(x, 6'd12, 8'hff, r);
    @(negedge clk);
    void'(take_owed(x, 6'd12, ob));
    spare = -1;
    for (int e = PFT_ENTRIES - 1; e >= 0 && spare < 0; e--) if (!sb.bank[ob.bank].pft[e].live) spare = e;
    fill_now(ob.bank, ob.entry, 8'hff, 2'd0, ob.check ^ 22'h1);
    fill_now(ob.bank, spare, 8'hff, 2'd0, ob.check);
    fill_now(ob.bank, ob.entry, 8'h00, 2'd0, ob.check);
    settle();
    lookup_and_wait(x, 6'd12, 8'hff, 1'b0, S_PENDING, r);
    fill_now(ob.bank, ob.entry, 8'h0f, 2'd0, ob.check);
    fill_now(ob.bank, ob.entry, 8'h0f, 2'd0, ob.check);
    settle();
    lookup_and_wait(x, 6'd12, 8'hff, 1'b0, S_PENDING, r);
    fill_now(ob.bank, ob.entry, 8'hf0, 2'd0, ob.check);
    settle();
    fill_now(ob.bank, ob.entry, 8'hf0, 2'd0, ob.check);
    settle();
    lookup_and_wait(x, 6'd12, 8'hff, 1'b0, S_HIT, r);
    drain();
  endtask

  task automatic case_same_set();
    resp_t r;
    logic [33:0] lines [6];
    logic [23:0] ids [6];
    int sets [6];
    start_case("two ops to one set and to one PLRU row");
    lines[0] = line_in(2, 40, 24'h000201, 6'd13);
    lines[1] = line_in(2, 40, 24'h000202, 6'd13);
    lines[2] = line_in(2, 104, 24'h000203, 6'd13);
    for (int pass = 0; pass < 2; pass++) begin
      @(negedge clk);
      for (int i = 0; i < 3; i++) ids[i] = push_lookup(lines[i], 6'd13, 8'hff, 1'b1, 1'b0, 0, pass == 0 ? S_ALLOC : S_HIT);
      for (int i = 0; i < 3; i++) wait_answer(ids[i], r);
      if (pass == 0) begin
        for (int i = 0; i < 3; i++) complete_line(lines[i], 6'd13);
        settle();
      end
    end
    drain();

    // R5: ops of one PLRU row back to back, the burst starting on either cycle parity
    sets = '{9, 73, 137, 201, 9, 73};
    for (int phase = 0; phase < 2; phase++) begin
      start_case($sformatf("R5 same-row burst, start offset %0d", phase));
      @(negedge clk);
      repeat (phase) @(negedge clk);
      for (int i = 0; i < 6; i++) begin
        lines[i] = line_in(3, sets[i], 24'(24'h000300 + 16 * phase + i), 6'd13);
        ids[i] = push_lookup(lines[i], 6'd13, 8'hff, 1'b1, 1'b0, 0);
      end
      for (int i = 0; i < 6; i++) wait_answer(ids[i], r);
      drain();
    end
  endtask

  // neighbouring PLRU rows keep their own replacement order
  task automatic case_plru_rows();
    resp_t r;
    logic [33:0] lines [2][9];
    int sets [2];
    start_case("victims of two sets in neighbouring PLRU rows, in every bank");
    sets = '{50, 51};
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 2; k++)
        for (int i = 0; i < 9; i++) lines[k][i] = line_in(b, sets[k], 24'(24'h000500 + 64 * b + 16 * k + i), 6'd15);
      for (int k = 0; k < 2; k++) begin
        for (int i = 0; i < 8; i++) allocate(lines[k][i], 6'd15, 8'hff, r);
        for (int i = 0; i < 8; i++) complete_line(lines[k][i], 6'd15);
      end
      settle();
      for (int i = 7; i >= 0; i--) lookup_and_wait(lines[1][i], 6'd15, 8'hff, 1'b1, S_HIT, r);
      for (int k = 0; k < 2; k++) begin
        allocate(lines[k][8], 6'd15, 8'hff, r);
        complete_line(lines[k][8], 6'd15);
      end
      drain();
    end
  endtask

  task automatic case_ways_pending();
    resp_t r;
    logic [33:0] lines [9];
    start_case("all eight ways pending");
    for (int i = 0; i < 9; i++) lines[i] = line_in(0, 99, 24'(24'h000400 + i), 6'd14);
    for (int i = 0; i < 8; i++) allocate(lines[i], 6'd14, 8'hff, r);
    lookup_and_wait(lines[8], 6'd14, 8'hff, 1'b1, S_MISS, r);
    lookup_and_wait(lines[3], 6'd14, 8'h10, 1'b1, S_PENDING, r);
    for (int i = 0; i < 8; i++) complete_line(lines[i], 6'd14);
    settle();
    lookup_and_wait(lines[5], 6'd14, 8'hff, 1'b1, S_HIT, r);
    allocate(lines[8], 6'd14, 8'hff, r);
    complete_line(lines[8], 6'd14);
    drain();
  endtask

  task automatic case_pft_full();
    resp_t r;
    logic [33:0] lines [$];
    logic [33:0] x;
    logic [33:0] partial;
    start_case("PFT full");
    partial = line_in(1, 230, 24'h0005fe, 6'd15);
    allocate(partial, 6'd15, 8'h01, r);
    complete_line(partial, 6'd15);
    settle();
    for (int i = 0; i < PFT_ENTRIES; i++) begin
      x = line_in(1, i, 24'(24'h000500 + i), 6'd15);
      lines.push_back(x);
      allocate(x, 6'd15, 8'hff, r);
    end
    x = line_in(1, 200, 24'h0005ff, 6'd15);
    lookup_and_wait(x, 6'd15, 8'hff, 1'b1, S_MISS, r);
    lookup_and_wait(lines[4], 6'd15, 8'h01, 1'b1, S_PENDING, r);
    // a present line cannot grow either while no entry is free
    lookup_and_wait(partial, 6'd15, 8'h03, 1'b1, S_MISS, r);
    foreach (lines[i]) complete_line(lines[i], 6'd15);
    settle();
    // every entry must have landed its own sectors in its own set
    foreach (lines[i]) lookup_and_wait(lines[i], 6'd15, 8'hff, 1'b1, S_HIT, r);
    allocate(x, 6'd15, 8'hff, r);
    complete_line(x, 6'd15);
    drain();
  endtask

  // the victim walk takes the pointed half when a single way there is eligible
  task automatic case_single_eligible();
    resp_t r;
    logic [33:0] lines [9];
    start_case("victim walk with one eligible way in the pointed half");
    for (int i = 0; i < 9; i++) lines[i] = line_in(2, 77, 24'(24'h000600 + i), 6'd16);
    for (int i = 0; i < 8; i++) allocate(lines[i], 6'd16, 8'h0f, r);
    for (int i = 0; i < 8; i++) complete_line(lines[i], 6'd16);
    settle();
    for (int i = 5; i < 8; i++) allocate(lines[i], 6'd16, 8'hf0, r);
    lookup_and_wait(lines[0], 6'd16, 8'h0f, 1'b1, S_HIT, r);
    allocate(lines[8], 6'd16, 8'hff, r);
    for (int i = 5; i < 9; i++) complete_line(lines[i], 6'd16);
    drain();
  endtask

  // one short trained command whose last line asks for a probe at line + 5
  task automatic train_four(logic [33:0] la, logic [5:0] ns);
    @(negedge clk);
    for (int i = 0; i < 4; i++) void'(push_lookup(la + 34'(i), ns, 8'hff, 1'b0, 1'b1, 3 - i, S_MISS));
  endtask

  task automatic case_probe_reserve();
    resp_t r;
    logic [33:0] stream_a;
    logic [33:0] stream_b;
    logic [33:0] target_a;
    logic [33:0] target_b;
    logic [33:0] lines [$];
    logic [33:0] x;
    int b;
    int issued;
    start_case("probes keep four entries for demand misses");
    stream_a = region(300, 40);
    stream_b = region(300, 400);
    target_a = stream_a + 34'd5;
    target_b = stream_b + 34'd5;
    b = bank_of(target_a, 6'd33);
    if (bank_of(target_b, 6'd33) != b) sb.fail("bench: probe targets of the reserve case are in different banks");
    for (int s = 0; lines.size() < PFT_ENTRIES - 5; s++) begin
      x = line_in(b, s, 24'(24'h000700 + s), 6'd16);
      if (s != set_of(target_a, 6'd33) && s != set_of(target_b, 6'd33)) begin
        lines.push_back(x);
        allocate(x, 6'd16, 8'hff, r);
      end
    end
    issued = sb.n_freads;
    train_four(stream_a, 6'd33);
    drain(0);
    if (sb.n_freads != issued + 1) sb.fail("probe not issued with five free entries");
    train_four(stream_b, 6'd33);
    drain(0);
    if (sb.n_freads != issued + 1) sb.fail("probe issued with only four free entries");
    foreach (lines[i]) complete_line(lines[i], 6'd16);
    complete_line(target_a, 6'd33);
    drain();
  endtask

  task automatic case_probe_partial_line();
    resp_t r;
    logic [33:0] stream;
    logic [33:0] target;
    int issued;
    start_case("S1 probe of a partly held line");
    stream = region(301, 100);
    target = stream + 34'd5;
    allocate(target, 6'd34, 8'h0f, r);
    complete_line(target, 6'd34);
    settle();
    issued = sb.n_freads;
    train_four(stream, 6'd34);
    drain();
    if (sb.n_freads != issued) sb.fail("probe of a partly held line was issued");
    lookup_and_wait(target, 6'd34, 8'hf0, 1'b0, S_MISS, r);
    lookup_and_wait(target, 6'd34, 8'h0f, 1'b0, S_HIT, r);
    drain();
  endtask

  task automatic case_parity();
    resp_t r;
    logic [95:0] d;
    logic [23:0] id;
    int bits [6];
    start_case("parity error lookups");
    bits = '{3, 40, 89, 92, 70, 88};
    foreach (bits[i]) begin
      @(negedge clk);
      id = new_id();
      d = lookup_word(fresh_line(), 6'd17, 8'hff, id, 16'd0, 1'b1, 1'b1);
      d[bits[i]] ^= 1'b1;
      sb.expected_status[int'(d[71:48])] = S_ERROR;
      lookup_q.push_back(d);
      wait_answer(d[71:48], r);
    end
    drain();
  endtask

  task automatic case_backpressure();
    start_case("back-pressure on resp_ and fread_");
    build_random_pool();
    flash_defaults();
    flash_delay_max = 80;
    command_count = 2;
    region_span = 300;
    region_base[0] = region(512 + 40, 0);
    region_base[1] = region(512 + 41, 512);
    commands[0] = '{la: region_base[0], ns: 6'd18, left: 0, stride: 1, gap_until: 0};
    commands[1] = '{la: region_base[1], ns: 6'd19, left: 0, stride: 1, gap_until: 0};
    resp_ready_pct = 30;
    fread_ready_pct = 20;
    gen_stop = 0;
    gen = G_RANDOM;
    wait_cycles(1500);
    gen = G_NONE;
    resp_ready_pct = 100;
    fread_ready_pct = 100;
    drain();
  endtask

  task automatic case_long_hold();
    resp_t r;
    logic [33:0] lines [12];
    obligation_t ob;
    start_case("S3 responses and reads held while fills arrive");
    flash_auto = 0;
    for (int i = 0; i < 12; i++) begin
      lines[i] = fresh_line();
      allocate(lines[i], 6'd35, 8'hff, r);
    end
    @(negedge clk);
    resp_hold = 1;
    fread_hold = 1;
    for (int i = 0; i < 40; i++) void'(push_lookup(fresh_line(), 6'd35, 8'hff, 1'b1, 1'b0, 0));
    train_four(region(302, 10), 6'd36);
    wait_cycles(50);
    for (int i = 0; i < 12; i++) begin
      @(negedge clk);
      if (take_owed(lines[i], 6'd35, ob)) push_fill(ob.bank, ob.entry, ob.sectors, 2'd0, ob.check);
      push_winv(fresh_line(), 6'd35, 8'hff);
    end
    wait_cycles(600);
    if (fill_q.size() > 0 || fill_valid) sb.fail("completions not taken while responses were held");
    if (resp_fire || fread_fire) sb.fail("transfer while ready was low");
    @(negedge clk);
    resp_hold = 0;
    fread_hold = 0;
    flash_auto = 1;
    drain();
    for (int i = 0; i < 12; i++) lookup_and_wait(lines[i], 6'd35, 8'hff, 1'b0, S_HIT, r);
    drain();
  endtask

  task automatic case_held_read();
    resp_t r;
    logic [33:0] stream;
    logic [33:0] target;
    logic [33:0] x;
    logic [23:0] id;
    int issued;
    int b;
    start_case("S5 speculative read held behind an earlier response");
    stream = region(303, 200);
    target = stream + 34'd5;
    b = bank_of(target, 6'd37);
    x = line_in(b, set_of(target, 6'd37), 24'h000800, 6'd37);
    allocate(x, 6'd37, 8'hff, r);
    complete_line(x, 6'd37);
    settle();

    // the hit's response is held while an invalidate frees its way for the probe
    @(negedge clk);
    resp_hold = 1;
    id = push_lookup(x, 6'd37, 8'h01, 1'b0, 1'b0, 0, S_HIT);
    @(negedge clk);
    push_winv(x, 6'd37, 8'hff);
    wait_cycles(30);
    // The bank had response credits, so both ops were in its pipeline long before the probe.
    sb.host_settle = 20;
    $display("TXN settle c=%0d cycles=%0d", cycle, sb.host_settle);
    issued = sb.n_freads;
    train_four(stream, 6'd37);
    wait_cycles(300);
    if (sb.n_freads != issued) sb.fail("speculative read left before an earlier response of its bank was accepted");
    @(negedge clk);
    resp_hold = 0;
    wait_answer(id, r);
    drain(0);
    sb.host_settle = -1;
    $display("TXN settle c=%0d cycles=%0d", cycle, sb.host_settle);
    if (sb.n_freads != issued + 1) sb.fail("the held speculative read never left");
    complete_line(target, 6'd37);
    drain();
  endtask

  // four namespaces at full rate, one of them with two streams, so training events are dropped
  task automatic case_drop_between_streams();
    logic [5:0] ns [4];
    logic [33:0] next [4];
    logic [33:0] second;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    start_case("S6 training drop between two streams of one namespace");
    ns = '{6'd38, 6'd39, 6'd42, 6'd43};
    next[0] = region(310, 0);
    next[1] = region(311, 300);
    next[2] = region(312, 600);
    next[3] = region(313, 900);
    second = region(314, 100);
    for (int k = 0; k < 4; k++) begin
      sb.taint(ns[k], 1);
      $display("TXN taint c=%0d ns=%0d stride=1", cycle, ns[k]);
    end
    ahb_read(A_COUNT + 12'(4 * C_TRAIN_DROPS), drops_before);
    ahb_write(A_SNAPSHOT, 32'd1);
    wait_cycles(40);
    ahb_read(A_COUNT + 12'(4 * C_TRAIN_DROPS), drops_before);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 16; i++) begin
        for (int k = 0; k < 4; k++) begin
          void'(push_lookup(next[k], ns[k], 8'hff, 1'b1, 1'b1, 15 - i));
          next[k] = next[k] + 34'd1;
        end
        void'(push_lookup(second, ns[0], 8'hff, 1'b1, 1'b1, 15 - i));
        second = second + 34'd1;
      end
      while (lookup_q.size() > 0) @(negedge clk);
      drain();
    end
    ahb_write(A_SNAPSHOT, 32'd1);
    wait_cycles(40);
    ahb_read(A_COUNT + 12'(4 * C_TRAIN_DROPS), drops_after);
    $display("FIGURE case6_train_drops %0d", drops_after - drops_before);
    if (drops_after == drops_before) sb.fail("case 6 produced no training drop, so it shows nothing");
  endtask

  // R3 and S4: an idle bank holds fills when rst_n arrives alone
  task automatic case_reset_with_fills();
    resp_t r;
    logic [33:0] x;
    obligation_t old;
    logic [23:0] ids [$];
    start_case("R3 and S4 rst_n alone with an idle bank holding outstanding fills");
    flash_auto = 0;
    for (int i = 0; i < 3; i++) begin
      x = line_in(2, 10 + i, 24'(24'h000900 + i), 6'd44);
      allocate(x, 6'd44, 8'hff, r);
    end
    @(negedge clk);
    void'(take_owed(line_in(2, 10, 24'h000900, 6'd44), 6'd44, old));
    wait_cycles(200);
    core_reset_pulse(30);
    @(negedge clk);
    void'(push_lookup(line_in(2, 10, 24'h000900, 6'd44), 6'd44, 8'hff, 1'b0, 1'b0, 0, S_MISS));
    wait_ready("rst_n");
    drain();

    // a completion from before the reset is a stray
    fill_now(old.bank, old.entry, old.sectors, 2'd0, old.check);
    settle();
    @(negedge clk);
    for (int i = 0; i < PFT_ENTRIES; i++) ids.push_back(push_lookup(line_in(2, 100 + i, 24'(24'h000a00 + i), 6'd44), 6'd44,
                                                                   8'hff, 1'b1, 1'b0, 0, S_ALLOC));
    foreach (ids[i]) wait_answer(ids[i], r);
    flash_auto = 1;
    drain();
    check_counters("after reset with fills");
  endtask

  task automatic case_config_kept();
    int issued;
    start_case("R7 non-default configuration kept across rst_n");
    write_ctrl(32'h0000_0817);
    core_reset_pulse(20);
    @(negedge clk);
    void'(push_lookup(region(320, 0), 6'd45, 8'hff, 1'b1, 1'b1, 2, S_ALLOC));
    wait_ready("rst_n");
    ahb_expect(A_CTRL, 32'h0000_0817);
    issued = sb.n_freads;
    @(negedge clk);
    void'(push_lookup(region(320, 1), 6'd45, 8'hff, 1'b1, 1'b1, 1, S_ALLOC));
    void'(push_lookup(region(320, 2), 6'd45, 8'hff, 1'b1, 1'b1, 0, S_ALLOC));
    drain();
    if (sb.n_freads != issued + 1) sb.fail("configuration after rst_n: expected one read at distance 3");
    write_ctrl(CTRL_RESET);
    drain();
  endtask

  // counterexamples of the protocol models, as written up in tests/cases
  task automatic case_protocol_models();
    resp_t r;
    obligation_t ob;
    obligation_t first;
    logic [33:0] x;
    logic [33:0] y;
    start_case("murphi_held_fill_pft: two partial completions on consecutive issue slots");
    x = line_in(0, 120, 24'h000b00, 6'd56);
    allocate(x, 6'd56, 8'hff, r);
    @(negedge clk);
    void'(take_owed(x, 6'd56, ob));
    push_fill(ob.bank, ob.entry, 8'h01, 2'd0, ob.check);
    push_fill(ob.bank, ob.entry, 8'hfe, 2'd0, ob.check);
    while (fill_q.size() > 0 || fill_valid) @(negedge clk);
    settle();
    lookup_and_wait(x, 6'd56, 8'hff, 1'b0, S_HIT, r);
    // the entry is free again, so it is the one the next allocation of the bank takes
    y = line_in(0, 121, 24'h000b01, 6'd56);
    allocate(y, 6'd56, 8'hff, r);
    if (r.entry != ob.entry) sb.fail($sformatf("entry %0d still held after both completions", ob.entry));
    complete_line(y, 6'd56);
    drain();

    start_case("murphi_repeated_completion a: repeat after the entry is freed");
    x = line_in(1, 130, 24'h000c00, 6'd56);
    allocate(x, 6'd56, 8'h01, r);
    inval_now(x, 6'd56, 8'h01);
    @(negedge clk);
    void'(take_owed(x, 6'd56, first));
    fill_now(first.bank, first.entry, 8'h01, 2'd0, first.check);
    settle();
    fill_now(first.bank, first.entry, 8'h01, 2'd0, first.check);
    settle();
    lookup_and_wait(x, 6'd56, 8'h01, 1'b0, S_MISS, r);

    start_case("murphi_repeated_completion b: repeat after the entry went to another line");
    y = line_in(1, 130, 24'h000c01, 6'd56);
    allocate(y, 6'd56, 8'h01, r);
    if (r.entry != first.entry) sb.fail($sformatf("line y took entry %0d, not the free entry %0d", r.entry, first.entry));
    fill_now(first.bank, first.entry, 8'h01, 2'd0, first.check);
    settle();
    lookup_and_wait(y, 6'd56, 8'h01, 1'b0, S_PENDING, r);
    complete_line(y, 6'd56);
    settle();

    start_case("murphi_repeated_completion c: repeat of a partial completion");
    x = line_in(1, 131, 24'h000c02, 6'd56);
    allocate(x, 6'd56, 8'h03, r);
    @(negedge clk);
    void'(take_owed(x, 6'd56, ob));
    fill_now(ob.bank, ob.entry, 8'h01, 2'd0, ob.check);
    fill_now(ob.bank, ob.entry, 8'h01, 2'd0, ob.check);
    fill_now(ob.bank, ob.entry, 8'h02, 2'd0, ob.check);
    settle();
    lookup_and_wait(x, 6'd56, 8'h03, 1'b0, S_HIT, r);
    drain();
  endtask

  task automatic run_directed();
    fresh_next = region(200, 0);
    flash_auto = 0;
    case_same_cycle();
    case_r1();
    case_r2();
    case_partial();
    case_inval_fill();
    case_strays();
    case_protocol_models();
    case_same_set();
    case_plru_rows();
    case_single_eligible();
    case_ways_pending();
    case_pft_full();
    case_probe_reserve();
    case_probe_partial_line();
    case_parity();
    case_held_read();
    case_long_hold();
    case_backpressure();
    flash_auto = 0;
    check_counters("directed");
    flash_defaults();
    case_drop_between_streams();
    case_reset_with_fills();
    case_config_kept();
  endtask

  // MBIST
  bit bist_active;
  bit bist_quiesced;

  // The first transfer after the ports dropped for BIST sees the cleared cache.
  always @(posedge clk) begin
    if (bist_active && lookup_ready === 1'b0 && winv_ready === 1'b0) bist_quiesced <= 1'b1;
  end

  // A run takes 3,108 cycles from fill_ready falling at the end of the quiesce to mbist_done rising, or one more
  // when the March starts on the other phase of the banks' issue grid (the specification's MBIST section). Every
  // run in which fill_ready falls after its start is timed, from the last fall before mbist_done rises;
  // mbist_timed counts them.
  localparam longint MBIST_RUN_CYCLES = 3108;
  longint bist_fill_fall = -1;
  int mbist_timed = 0;
  int mbist_started = 0;
  bit bist_active_before;
  logic fill_ready_before;
  logic mbist_done_before;

  always @(posedge clk) begin
    if (bist_active && !bist_active_before) mbist_started <= mbist_started + 1;
    bist_active_before <= bist_active;
    if (!bist_active) begin
      bist_fill_fall <= -1;
    end else begin
      if (fill_ready_before === 1'b1 && fill_ready === 1'b0) bist_fill_fall <= cycle;
      if (mbist_done_before === 1'b0 && mbist_done === 1'b1 && bist_fill_fall >= 0) begin
        mbist_timed <= mbist_timed + 1;
        $display("MBIST run c=%0d cycles=%0d", cycle, cycle - bist_fill_fall);
        if (cycle - bist_fill_fall != MBIST_RUN_CYCLES && cycle - bist_fill_fall != MBIST_RUN_CYCLES + 1)
          sb.fail($sformatf("MBIST run took %0d cycles from fill_ready falling to mbist_done rising, expected %0d or %0d",
                            cycle - bist_fill_fall, MBIST_RUN_CYCLES, MBIST_RUN_CYCLES + 1));
      end
    end
    fill_ready_before <= fill_ready;
    mbist_done_before <= mbist_done;
  end

  function automatic void bist_finished();
    if (!bist_active) return;
    bist_active = 0;
    bist_quiesced = 0;
    $display("TXN mbist c=%0d event=done", cycle);
    sb.mbist_done();
  endfunction

  task automatic mbist_traffic(int block);
    flash_defaults();
    flash_delay_min = 300;
    flash_delay_max = 500;
    command_count = 2;
    commands[0] = '{la: region(block, 0), ns: 6'd46, left: 0, stride: 1, gap_until: 0};
    commands[1] = '{la: region(block + 1, 512), ns: 6'd47, left: 0, stride: 1, gap_until: 0};
    command_turn = 0;
    for (int slot = 0; slot < 2; slot++) begin
      void'(push_lookup(commands[slot].la - 34'd16, commands[slot].ns, 8'hff, 1'b1, 1'b1, 0, S_ALLOC));
      wait_cycles(30);
    end
    gen_phase = 0;
    gen_stop = 0;
    recent.delete();
    // fills come late here, so the fill table runs out and some misses cannot allocate
    peak_expect_alloc = 0;
    gen = G_PEAK;
    wait_cycles(150);
    resp_hold = 1;
    wait_cycles(40);
  endtask

  task automatic mbist_finish(string how);
    int guard;
    resp_t r;
    line_t l;
    guard = 0;
    while (!(mbist_done === 1'b1 && lookup_ready === 1'b1)) begin
      @(posedge clk);
      if (bist_quiesced && fill_ready === 1'b0 && (owed.size() > 0 || fill_valid) && guard % 500 == 0)
        note("fills still owed while fill_ready is low");
      guard++;
      if (guard > 30000) begin
        sb.fail($sformatf("MBIST (%s) never finished", how));
        return;
      end
    end
    @(negedge clk);
    bist_finished();
    ahb_expect(A_STATUS, 32'h0000_0005, 32'h0000_001f);
    if (mbist_fail !== 1'b0) sb.fail("mbist_fail set");

    // lines used before BIST are gone
    for (int i = 0; i < 4 && i < recent.size(); i++) begin
      l = recent[i];
      lookup_and_wait(l.la, l.ns, 8'hff, 1'b0, S_MISS, r);
    end
    drain();
  endtask

  task automatic mbist_via_ahb(int offset, int block);
    logic [31:0] status;
    mbist_traffic(block);
    wait_cycles(offset);
    gen_stop = 1;
    bist_active = 1;
    sb.mbist_start();
    $display("TXN mbist c=%0d event=start", cycle);
    ahb_write(A_BIST, 32'd1);
    ahb_read(A_STATUS, status);
    if (!status[1]) sb.fail("BIST_BUSY not set after start");
    if (status[2]) sb.fail("BIST_DONE still set after start");
    if (mbist_done !== 1'b0) sb.fail("mbist_done still high after start");
    // a second start while busy is refused
    ahb_write(A_BIST, 32'd1, 1);
    wait_cycles(30);
    @(negedge clk);
    resp_hold = 0;
    gen = G_NONE;
    mbist_finish("AHB");
  endtask

  task automatic mbist_via_pin(int offset, int block);
    mbist_traffic(block);
    @(negedge clk);
    repeat (offset) @(negedge clk);
    gen_stop = 1;
    bist_active = 1;
    sb.mbist_start();
    $display("TXN mbist c=%0d event=start", cycle);
    mbist_en = 1'b1;
    wait_cycles(30);
    if (mbist_done !== 1'b0) sb.fail("mbist_done still high after a pin start");
    @(negedge clk);
    resp_hold = 0;
    gen = G_NONE;
    mbist_finish("pin");
    mbist_en = 1'b0;
    wait_cycles(10);
  endtask

  task automatic run_mbist();
    start_case("R6 MBIST through AHB in mid-traffic, first phase");
    mbist_via_ahb(0, 100);
    start_case("R6 MBIST through AHB in mid-traffic, second phase");
    mbist_via_ahb(1, 110);
    start_case("MBIST through the mbist_en pin");
    mbist_via_pin(1, 120);
    check_counters("mbist");
    run_macro_faults();
    @(posedge clk);
    $display("MBIST runs timed %0d of %0d", mbist_timed, mbist_started);
    if (mbist_started == 0 || mbist_timed != mbist_started)
      sb.fail($sformatf("%0d of %0d MBIST runs timed from fill_ready falling", mbist_timed, mbist_started));
  endtask

  // macro faults
  // A case sticks one bit of one macro word through rce_tb_fault_pkg. The macro models show the fault on reads
  // only, so every word holds what was written once the fault is removed.
  bit bist_fail_expected = 1'b0;

  // tag entry fields
  localparam int ENTRY_TAG = 0;
  localparam int ENTRY_PREF = 38;

  task automatic stick_bit(string unit, string macro, int word, int position, bit value);
    note($sformatf("%s %s word %0d bit %0d stuck at %0d", unit, macro, word, position, value));
    rce_tb_fault_pkg::stick(unit, macro, word, position, value);
  endtask

  // MBIST through AHB on an idle block. Both flags fall at the start, and mbist_fail ends as expected_fail.
  task automatic mbist_idle(string label, bit expected_fail);
    int guard;
    drain();
    bist_active = 1;
    sb.mbist_start();
    $display("TXN mbist c=%0d event=start", cycle);
    ahb_write(A_BIST, 32'd1);
    guard = 0;
    while (mbist_done !== 1'b0) begin
      @(negedge clk);
      guard++;
      if (guard > 200) begin
        sb.fail($sformatf("%s: mbist_done never fell after the start", label));
        return;
      end
    end
    if (mbist_fail !== 1'b0) sb.fail($sformatf("%s: mbist_fail still high after the start", label));
    bist_fail_expected = expected_fail;
    guard = 0;
    while (!(mbist_done === 1'b1 && lookup_ready === 1'b1)) begin
      @(negedge clk);
      guard++;
      if (guard > 8000) begin
        sb.fail($sformatf("%s: MBIST never finished", label));
        return;
      end
    end
    bist_finished();
    if (mbist_fail !== expected_fail) sb.fail($sformatf("%s: mbist_fail is %b at the end", label, mbist_fail));
    ahb_expect(A_STATUS, expected_fail ? 32'h0000_000d : 32'h0000_0005, 32'h0000_001f);
  endtask

  // One way reads with a parity error until parity_fault_off. Its entry bit bit_index is stuck at value, which
  // must differ from the bit that the way holds.
  task automatic parity_fault_on(int bank_index, int set, int way, int bit_index, bit value);
    @(negedge clk);
    $display("TXN fault c=%0d bank=%0d set=%0d way=%0d state=on", cycle, bank_index, set, way);
    sb.tag_fault(bank_index, set, way, 1);
    stick_bit($sformatf("u_bank%0d", bank_index), $sformatf("g_tag[%0d]", way / 2), set, 64 * (way % 2) + bit_index,
              value);
  endtask

  task automatic parity_fault_off(int bank_index, int set, int way);
    @(negedge clk);
    $display("TXN fault c=%0d bank=%0d set=%0d way=%0d state=off", cycle, bank_index, set, way);
    sb.tag_fault(bank_index, set, way, 0);
    rce_tb_fault_pkg::remove();
  endtask

  task automatic count_now(int index, output logic [31:0] value);
    ahb_write(A_SNAPSHOT, 32'd1);
    wait_snapshot();
    ahb_read(A_COUNT + 12'(4 * index), value);
  endtask

  // Set 90 of bank 0 holds eight valid lines. Way 3 then reads with a flipped tag bit (tag bit 5 is 0 in every
  // line of the case), and later way 5 with a flipped prefetched bit, which leaves its tag intact.
  task automatic case_tag_parity(output logic [33:0] lines [9]);
    resp_t r;
    logic [31:0] parity_before;
    logic [31:0] parity_after;
    start_case("tag word read with a parity error");
    flash_auto = 0;
    for (int i = 0; i < 9; i++) lines[i] = line_in(0, 90, 24'(24'h000d00 + i), 6'd58);
    for (int i = 0; i < 8; i++) begin
      allocate(lines[i], 6'd58, 8'hff, r);
      if (r.way != 3'(i)) sb.fail($sformatf("line %0d of the set allocated way %0d", i, r.way));
    end
    for (int i = 0; i < 8; i++) complete_line(lines[i], 6'd58);
    settle();
    drain();
    count_now(C_TAG_PARITY, parity_before);

    parity_fault_on(0, 90, 3, ENTRY_TAG + 5, 1'b1);
    lookup_and_wait(lines[3], 6'd58, 8'hff, 1'b0, S_MISS, r);
    if (r.vmask != 8'h00) sb.fail("the way with a parity error gave valid sectors");
    lookup_and_wait(lines[2], 6'd58, 8'hff, 1'b0, S_HIT, r);
    inval_now(lines[3], 6'd58, 8'hff);
    // the way is empty, so it is the victim although every other way is valid
    allocate(lines[8], 6'd58, 8'hff, r);
    if (r.way != 3'd3) sb.fail($sformatf("allocation took way %0d, not the way with the parity error", r.way));
    lookup_and_wait(lines[8], 6'd58, 8'hff, 1'b0, S_MISS, r);
    drain();
    count_now(C_TAG_PARITY, parity_after);
    if (parity_after != parity_before + 5)
      sb.fail($sformatf("TAG_PARITY counted %0d operations, 5 expected", parity_after - parity_before));
    parity_fault_off(0, 90, 3);

    // the allocation wrote the way, and the line that it held is gone
    complete_line(lines[8], 6'd58);
    settle();
    lookup_and_wait(lines[8], 6'd58, 8'hff, 1'b0, S_HIT, r);
    lookup_and_wait(lines[3], 6'd58, 8'hff, 1'b0, S_MISS, r);
    lookup_and_wait(lines[2], 6'd58, 8'hff, 1'b0, S_HIT, r);

    // a way whose tag still matches misses too
    drain();
    count_now(C_TAG_PARITY, parity_before);
    parity_fault_on(0, 90, 5, ENTRY_PREF, 1'b1);
    lookup_and_wait(lines[5], 6'd58, 8'hff, 1'b0, S_MISS, r);
    if (r.vmask != 8'h00) sb.fail("the way with a parity error gave valid sectors");
    drain();
    count_now(C_TAG_PARITY, parity_after);
    if (parity_after != parity_before + 1)
      sb.fail($sformatf("TAG_PARITY counted %0d operations, 1 expected", parity_after - parity_before));
    parity_fault_off(0, 90, 5);
    lookup_and_wait(lines[5], 6'd58, 8'hff, 1'b0, S_HIT, r);
    flash_defaults();
    drain();
  endtask

  task automatic run_macro_faults();
    resp_t r;
    logic [33:0] lines [9];
    start_case("MBIST with a tag macro bit stuck at 0");
    stick_bit("u_bank0", "g_tag[2]", 165, 77, 1'b0);
    mbist_idle("tag macro fault", 1);
    rce_tb_fault_pkg::remove();

    start_case("MBIST with a PLRU macro bit stuck at 1");
    stick_bit("u_bank2", "u_plru_ram", 33, 17, 1'b1);
    mbist_idle("PLRU macro fault", 1);
    rce_tb_fault_pkg::remove();

    start_case("MBIST with a stream macro bit stuck at 0");
    stick_bit("u_stream", "u_table1", 12, 200, 1'b0);
    mbist_idle("stream macro fault", 1);
    rce_tb_fault_pkg::remove();

    case_tag_parity(lines);

    start_case("MBIST with no fault after the faulty runs");
    mbist_idle("no fault", 0);
    lookup_and_wait(lines[8], 6'd58, 8'hff, 1'b0, S_MISS, r);
    lookup_and_wait(lines[2], 6'd58, 8'hff, 1'b0, S_MISS, r);
    drain();
    check_counters("macro faults");
  endtask

  // registers
  // The same 96 misses, spread over the four banks, start on the same clk and hclk phase, and 20 cycles later one
  // TAKE (twice = 0) or two in consecutive transfers (twice = 1) is written as they flow. The second TAKE's data
  // phase starts as the first one's ends, so it is written while SNAP_BUSY is 1. counted is the held LOOKUPS less
  // the count before.
  task automatic take_in_traffic(bit twice, output logic [31:0] counted);
    logic [31:0] count_before;
    drain();
    count_now(0, count_before);
    // 2,500 clk cycles are a whole number of hclk periods
    while (cycle % 2500 != 0) @(posedge clk);
    @(negedge clk);
    for (int i = 0; i < 96; i++)
      void'(push_lookup(line_in(i % 4, 160 + i / 4, 24'h00_0d00 + 24'(i), 6'd59), 6'd59, 8'hff, 1'b0, 1'b0, 0,
                        S_MISS));
    wait_cycles(20);
    u_ahb.clear();
    u_ahb.add(1, A_SNAPSHOT, 32'd1);
    if (twice) u_ahb.add(1, A_SNAPSHOT, 32'd1);
    u_ahb.run();
    for (int i = 0; i < u_ahb.xfers.size(); i++) begin
      log_ahb(i);
      if (u_ahb.xfers[i].error) sb.fail("TAKE in traffic answered ERROR");
    end
    wait_snapshot();
    ahb_read(A_COUNT, counted);
    counted = counted - count_before;
    drain();
  endtask

  // A TAKE while SNAP_BUSY is 1 takes one more snapshot after the current one (the interface's SNAPSHOT register).
  // Lookups are counted on every cycle of both runs, so the copy after two TAKEs, which comes after the first copy
  // is done, counts more of them than the copy of one TAKE taken at the same moment.
  task automatic case_take_while_busy();
    logic [31:0] once;
    logic [31:0] twice;
    start_case("TAKE while busy takes a later snapshot");
    take_in_traffic(0, once);
    take_in_traffic(1, twice);
    $display("TAKE in traffic: LOOKUPS counted %0d after one TAKE, %0d after two", once, twice);
    if (twice <= once)
      sb.fail($sformatf("a TAKE while SNAP_BUSY is 1 took no later snapshot: %0d lookups counted after two TAKEs, %0d after one",
                        twice, once));
    check_counters("after the TAKE while busy");
  endtask

  task automatic run_ahb();
    logic [31:0] rdata;
    logic [31:0] values [5];
    logic [2:0] sizes [3];
    bit error;
    logic [11:0] bad_addresses [6];
    int issued;
    start_case("register reset values");
    ahb_expect(A_ID, ID_VALUE);
    ahb_expect(A_CTRL, CTRL_RESET);
    ahb_expect(A_STATUS, 32'h0000_0001, 32'h0000_003f);

    start_case("CTRL write and read-back");
    values = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a, CTRL_RESET};
    foreach (values[i]) begin
      ahb_write(A_CTRL, values[i]);
      ahb_expect(A_CTRL, values[i] & CTRL_MASK);
    end

    start_case("writes to read-only registers");
    ahb_write(A_ID, 32'h0);
    ahb_write(A_STATUS, 32'hffff_ffff);
    ahb_write(A_COUNT + 12'd12, 32'hffff_ffff);
    ahb_expect(A_ID, ID_VALUE);
    ahb_expect(A_STATUS, 32'h0000_0001, 32'h0000_003f);

    start_case("ERROR responses");
    bad_addresses = '{12'h014, 12'h018, 12'h0fc, 12'h140, 12'h200, 12'hffc};
    foreach (bad_addresses[i]) begin
      ahb_read(bad_addresses[i], rdata, 1);
      ahb_write(bad_addresses[i], 32'h1, 1);
    end
    sizes = '{3'd0, 3'd1, 3'd3};
    foreach (sizes[i]) begin
      ahb_access(1, A_CTRL, 32'h0, rdata, error, sizes[i]);
      if (!error) sb.fail($sformatf("hsize %0d accepted", sizes[i]));
      ahb_access(0, A_CTRL, 32'h0, rdata, error, sizes[i]);
      if (!error) sb.fail($sformatf("hsize %0d read accepted", sizes[i]));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_write(A_CTRL + 12'(offset), 32'h0, 1);
      ahb_read(A_CTRL + 12'(offset), rdata, 1);
    end
    ahb_expect(A_CTRL, CTRL_RESET);

    start_case("IDLE, BUSY and unselected transfers");
    begin
      ahb_access(1, A_CTRL, 32'h0, rdata, error, 3'd2, 2'b00);
      ahb_access(1, A_CTRL, 32'h0, rdata, error, 3'd2, 2'b01);
      ahb_access(1, A_CTRL, 32'h0, rdata, error, 3'd2, 2'b10, 0);
      ahb_access(1, A_BIST, 32'h1, rdata, error, 3'd2, 2'b10, 0);
    end
    ahb_expect(A_CTRL, CTRL_RESET);
    ahb_expect(A_STATUS, 32'h0000_0001, 32'h0000_003f);

    start_case("back-to-back transfers");
    u_ahb.clear();
    u_ahb.add(1, A_CTRL, 32'h0000_0a1b);
    u_ahb.add(0, A_CTRL, 32'h0, 3'd2, 2'b11);
    u_ahb.add(0, A_ID, 32'h0, 3'd2, 2'b11);
    u_ahb.add(0, 12'h014, 32'h0);
    u_ahb.add(0, A_STATUS, 32'h0);
    u_ahb.add(1, A_CTRL, CTRL_RESET);
    u_ahb.add(0, A_CTRL, 32'h0);
    u_ahb.run();
    for (int i = 0; i < u_ahb.xfers.size(); i++) log_ahb(i);
    if (u_ahb.xfers[1].rdata != 32'h0000_0a1b || u_ahb.xfers[1].error) sb.fail("pipelined read of CTRL after its write");
    if (u_ahb.xfers[2].rdata != ID_VALUE) sb.fail("pipelined read of ID");
    if (!u_ahb.xfers[3].error) sb.fail("pipelined unmapped read not an ERROR");
    if (u_ahb.xfers[4].error || u_ahb.xfers[4].rdata[0] != 1'b1) sb.fail("pipelined STATUS read after an ERROR");
    if (u_ahb.xfers[6].rdata != CTRL_RESET) sb.fail("pipelined CTRL restore");

    start_case("counter snapshot");
    build_random_pool();
    flash_defaults();
    command_count = 2;
    region_span = 300;
    region_base[0] = region(512 + 60, 0);
    region_base[1] = region(512 + 61, 512);
    commands[0] = '{la: region_base[0], ns: 6'd48, left: 0, stride: 1, gap_until: 0};
    commands[1] = '{la: region_base[1], ns: 6'd49, left: 0, stride: 1, gap_until: 0};
    gen_stop = 0;
    gen = G_RANDOM;
    wait_cycles(600);
    // a snapshot taken in traffic must still complete
    ahb_write(A_SNAPSHOT, 32'd1);
    ahb_read(A_STATUS, rdata);
    if (!rdata[5]) sb.fail("SNAP_BUSY not set right after TAKE");
    gen = G_NONE;
    drain();
    check_counters("snapshot");

    // the snapshot holds its values while the counters move on
    start_case("snapshot held");
    gen_stop = 0;
    gen = G_RANDOM;
    wait_cycles(300);
    gen = G_NONE;
    drain();
    for (int i = 0; i < NUM_COUNTERS; i++) ahb_expect(A_COUNT + 12'(4 * i), snapshot_values[i]);
    check_counters("snapshot after traffic");

    // a second TAKE while busy, and COUNT reads that wait for the copy
    start_case("snapshot read while busy");
    ahb_write(A_SNAPSHOT, 32'd1);
    ahb_write(A_SNAPSHOT, 32'd1);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      ahb_read(A_COUNT + 12'(4 * i), rdata);
      void'(sb.check_counter(i, rdata));
    end
    case_take_while_busy();

    start_case("configuration crossing");
    write_ctrl(32'h0000_1029);
    issued = sb.n_freads;
    train_four(region(330, 0), 6'd50);
    drain();
    if (sb.n_freads != issued + 1) sb.fail("no read at distance 4 after the CTRL write");
    write_ctrl(CTRL_RESET);

    start_case("core registers while rst_n is asserted");
    @(negedge clk);
    rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_cycles = 0;
    core_checks = 0;
    $display("TXN reset c=%0d domain=core state=assert", cycle);
    sb.core_reset();
    owed.delete();
    wait_cycles(20);
    ahb_expect(A_STATUS, 32'h0000_0010, 32'h0000_0011);
    ahb_read(A_COUNT, rdata, 1);
    ahb_write(A_SNAPSHOT, 32'd1, 1);
    ahb_write(A_BIST, 32'd1, 1);
    ahb_expect(A_CTRL, CTRL_RESET);
    ahb_expect(A_ID, ID_VALUE);
    wait_cycles(100);
    @(negedge clk);
    rst_n = 1'b1;
    core_in_reset = 0;
    $display("TXN reset c=%0d domain=core state=release", cycle);
    // still initializing, so not ready
    ahb_read(A_COUNT, rdata, 1);
    wait_cycles(2);
    core_checks = 1;
    wait_ready("rst_n");
    wait_cycles(20);
    ahb_expect(A_STATUS, 32'h0000_0001, 32'h0000_003f);
    // the snapshot was cleared with the counters
    for (int i = 0; i < NUM_COUNTERS; i++) ahb_expect(A_COUNT + 12'(4 * i), 32'h0);
    ahb_write(A_SNAPSHOT, 32'd1);
    wait_cycles(40);
    ahb_expect(A_COUNT, 32'h0);
    case_count_read_across_rst_n();
  endtask

  // resets
  task automatic run_resets();
    logic [31:0] rdata;
    int issued;
    start_case("rst_n alone in mid-traffic with a non-default configuration");
    write_ctrl(32'h0000_0817);
    build_random_pool();
    flash_defaults();
    flash_delay_max = 100;
    command_count = 2;
    region_span = 300;
    region_base[0] = region(512 + 70, 0);
    region_base[1] = region(512 + 71, 512);
    commands[0] = '{la: region_base[0], ns: 6'd51, left: 0, stride: 1, gap_until: 0};
    commands[1] = '{la: region_base[1], ns: 6'd52, left: 0, stride: 1, gap_until: 0};
    resp_ready_pct = 90;
    gen_stop = 0;
    gen = G_RANDOM;
    wait_cycles(800);
    gen = G_NONE;
    core_reset_pulse(25);
    ahb_expect(A_STATUS, 32'h0000_0000, 32'h0000_0001);
    ahb_read(A_COUNT + 12'd4, rdata, 1);
    @(negedge clk);
    void'(push_lookup(region(340, 0), 6'd53, 8'hff, 1'b1, 1'b1, 2, S_ALLOC));
    push_winv(region(340, 9), 6'd53, 8'hff);
    wait_ready("rst_n");
    wait_cycles(2);
    if (lookup_fire_cycle != ready_cycle || winv_fire_cycle != ready_cycle)
      sb.fail($sformatf("first lookup and invalidate after rst_n accepted at %0d and %0d, ready at %0d",
                        lookup_fire_cycle, winv_fire_cycle, ready_cycle));
    ahb_expect(A_CTRL, 32'h0000_0817);
    issued = sb.n_freads;
    @(negedge clk);
    void'(push_lookup(region(340, 1), 6'd53, 8'hff, 1'b1, 1'b1, 1, S_ALLOC));
    void'(push_lookup(region(340, 2), 6'd53, 8'hff, 1'b1, 1'b1, 0, S_ALLOC));
    drain();
    if (sb.n_freads != issued + 1) sb.fail("R7: the kept configuration did not reach the core");
    gen_stop = 0;
    gen = G_RANDOM;
    wait_cycles(500);
    gen = G_NONE;
    drain();
    check_counters("after rst_n");

    case_reset_with_fills();

    // both resets, rst_n ending first: the core waits for the configuration from the hclk side
    start_case("rst_n ends while hresetn is low");
    write_ctrl(32'h0000_0817);
    drain();
    @(negedge clk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_in_reset = 1;
    core_reset_cycles = 0;
    core_checks = 0;
    ahb_checks = 0;
    owed.delete();
    $display("TXN reset c=%0d domain=both state=assert", cycle);
    sb.core_reset();
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    core_in_reset = 0;
    $display("TXN reset c=%0d domain=core state=release", cycle);
    wait_cycles(2);
    core_checks = 1;
    for (int i = 0; i < 600; i++) begin
      @(posedge clk);
      if (lookup_ready !== 1'b0 || winv_ready !== 1'b0) begin
        sb.fail("core ready before hresetn rose");
        break;
      end
    end
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    $display("TXN reset c=%0d domain=ahb state=release", cycle);
    sb.ahb_reset();
    ahb_checks = 1;
    @(negedge clk);
    void'(push_lookup(region(342, 0), 6'd55, 8'hff, 1'b1, 1'b1, 2, S_ALLOC));
    wait_ready("rst_n and hresetn");
    ahb_expect(A_CTRL, CTRL_RESET);
    drain();

    // hresetn alone: untrained traffic only, so the configuration change cannot move a probe
    start_case("hresetn alone in mid-traffic");
    write_ctrl(32'h0000_0817);
    command_count = 0;
    gen_stop = 0;
    gen = G_RANDOM;
    wait_cycles(200);
    ahb_reset_pulse(8);
    wait_cycles(300);
    gen = G_NONE;
    drain();
    ahb_expect(A_CTRL, CTRL_RESET);
    check_counters("after hresetn");
    issued = sb.n_freads;
    train_four(region(341, 0), 6'd54);
    drain();
    if (sb.n_freads != issued + 1) sb.fail("default configuration after hresetn: expected one read at distance 2");
    case_first_access_after_hresetn();
    case_core_registers_after_hresetn();
  endtask

  // register slave around resets
  function automatic string response_name(bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  task automatic case_first_access_after_hresetn();
    logic [31:0] value;
    int issued;
    start_case("read in the first cycle after hresetn");
    command_count = 0;
    gen_stop = 0;
    gen = G_RANDOM;
    wait_cycles(100);
    ahb_reset_pulse(urange(4, 12), 1);
    @(posedge hclk);
    u_ahb.clear();
    u_ahb.add(0, A_ID, 32'd0);
    u_ahb.run();
    log_ahb(0);
    if (u_ahb.xfers[0].error || u_ahb.xfers[0].waits != 1 || u_ahb.xfers[0].rdata != ID_VALUE)
      sb.fail($sformatf("ID read in the first cycle after hresetn: %s after %0d wait states with %08h, expected OKAY after 1 with %08h",
                        response_name(u_ahb.xfers[0].error), u_ahb.xfers[0].waits, u_ahb.xfers[0].rdata, ID_VALUE));

    start_case("write in the first cycle after hresetn");
    value = 32'h0000_0817;
    wait_cycles(urange(40, 80));
    ahb_reset_pulse(urange(4, 12), 1);
    @(posedge hclk);
    u_ahb.clear();
    u_ahb.add(1, A_CTRL, value);
    u_ahb.add(0, A_CTRL, 32'd0);
    u_ahb.run();
    for (int i = 0; i < 2; i++) log_ahb(i);
    if (u_ahb.xfers[0].error || u_ahb.xfers[0].waits != 0)
      sb.fail($sformatf("CTRL write in the first cycle after hresetn: %s after %0d wait states",
                        response_name(u_ahb.xfers[0].error), u_ahb.xfers[0].waits));
    if (u_ahb.xfers[1].rdata != value)
      sb.fail($sformatf("CTRL write in the first cycle after hresetn lost: CTRL reads %08h, written %08h",
                        u_ahb.xfers[1].rdata, value));
    gen = G_NONE;
    drain();

    // the written value, not the reset value, reaches the core
    issued = sb.n_freads;
    @(negedge clk);
    void'(push_lookup(region(344, 0), 6'd56, 8'hff, 1'b1, 1'b1, 2, S_ALLOC));
    void'(push_lookup(region(344, 1), 6'd56, 8'hff, 1'b1, 1'b1, 1, S_ALLOC));
    void'(push_lookup(region(344, 2), 6'd56, 8'hff, 1'b1, 1'b1, 0, S_ALLOC));
    drain();
    if (sb.n_freads != issued + 1) sb.fail("CTRL written in the first cycle after hresetn: expected one read at distance 3");
    write_ctrl(CTRL_RESET);
  endtask

  // The core stays ready through hresetn, so the COUNT, STATUS and SNAPSHOT accesses right after it are served
  // as before it. Two orders: the first shows a refused COUNT read, the second a STATUS read in the same window.
  task automatic case_core_registers_after_hresetn();
    logic [31:0] held;
    logic [31:0] status;
    logic [31:0] rdata;
    int count_index;
    int status_index;
    int guard;
    start_case("core registers right after hresetn");

    // a finished MBIST, so that BIST_DONE is set going into the reset
    drain();
    bist_active = 1;
    sb.mbist_start();
    $display("TXN mbist c=%0d event=start", cycle);
    ahb_write(A_BIST, 32'd1);
    guard = 0;
    while (!(mbist_done === 1'b1 && lookup_ready === 1'b1) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    @(negedge clk);
    bist_finished();
    if (guard >= 20000) sb.fail("MBIST before hresetn never finished");

    command_count = 0;
    gen_stop = 0;
    gen = G_RANDOM;
    for (int order = 0; order < 2; order++) begin
      wait_cycles(urange(40, 80));
      ahb_read(A_COUNT, held);
      ahb_read(A_STATUS, status);
      if ((status & 32'h3f) != 32'h0000_0005) sb.fail($sformatf("STATUS before hresetn reads %08h, expected 00000005", status));
      ahb_reset_pulse(urange(4, 12), 1);
      repeat (2) @(posedge hclk);
      u_ahb.clear();
      count_index = order;
      status_index = 1 - order;
      if (order == 0) begin
        u_ahb.add(0, A_COUNT, 32'd0);
        u_ahb.add(0, A_STATUS, 32'd0);
      end else begin
        u_ahb.add(0, A_STATUS, 32'd0);
        u_ahb.add(0, A_COUNT, 32'd0);
      end
      u_ahb.add(1, A_SNAPSHOT, 32'd1);
      u_ahb.run();
      for (int i = 0; i < 3; i++) log_ahb(i);
      if (u_ahb.xfers[count_index].error || u_ahb.xfers[count_index].rdata != held)
        sb.fail($sformatf("COUNT_0 read from the second cycle after hresetn: %s with %0d, held snapshot %0d",
                          response_name(u_ahb.xfers[count_index].error), u_ahb.xfers[count_index].rdata, held));
      if (u_ahb.xfers[status_index].error || (u_ahb.xfers[status_index].rdata & 32'h1f) != (status & 32'h1f))
        sb.fail($sformatf("STATUS right after hresetn reads %08h, before it %08h (READY, CORE_RESET, BIST bits must hold)",
                          u_ahb.xfers[status_index].rdata, status));
      if (u_ahb.xfers[2].error) sb.fail("SNAPSHOT write right after hresetn answered ERROR");

      // the TAKE was carried out
      guard = 0;
      rdata = 32'h20;
      while (rdata[5] && guard < 50) begin
        ahb_read(A_STATUS, rdata);
        guard++;
      end
      ahb_read(A_COUNT, rdata);
      if (rdata <= held) sb.fail($sformatf("no snapshot taken by the SNAPSHOT write after hresetn: LOOKUPS %0d, before %0d", rdata, held));
    end
    gen = G_NONE;
    drain();
    check_counters("after the hresetn accesses");
  endtask

  // rst_n falls at 40 points a fifth of a clk cycle apart across a COUNT_0 read, so that the edge loading
  // ahb_hrdata lands before, in and after the cycle where the reset reaches the counters. The read may give
  // the held copy, 0 or ERROR, never the live count. Every step starts from an hclk edge that comes less than
  // a quarter clk cycle after a clk edge, so the steps differ only in where rst_n falls. These reads stay out
  // of the TXN log, because a read that began before the reset line may still return the held copy, which the
  // log replay would take for 0.
  realtime clk_rise_time;

  always @(posedge clk) clk_rise_time = $realtime;

  task automatic case_count_read_across_rst_n();
    resp_t r;
    logic [23:0] ids [$];
    logic [31:0] held;
    logic [31:0] rdata;
    int guard;
    int outcomes [4];
    start_case("COUNT read racing rst_n");
    foreach (outcomes[i]) outcomes[i] = 0;
    for (int step = 0; step < 40; step++) begin
      // snapshot of four lookups, then four more
      for (int round = 0; round < 2; round++) begin
        @(negedge clk);
        ids.delete();
        for (int i = 0; i < 4; i++) ids.push_back(push_lookup(region(345, 8 * step + 4 * round + i), 6'd57, 8'hff, 1'b0,
                                                              1'b0, 0, S_MISS));
        foreach (ids[i]) wait_answer(ids[i], r);
        wait_cycles(8);
        if (round == 0) begin
          ahb_write(A_SNAPSHOT, 32'd1);
          rdata = 32'h20;
          guard = 0;
          while (rdata[5] && guard < 50) begin
            ahb_read(A_STATUS, rdata);
            guard++;
          end
          ahb_read(A_COUNT, held);
        end
      end

      // the race, with the bus checker off because ERROR may follow a wait state here
      ahb_checks = 0;
      u_ahb.clear();
      u_ahb.add(0, A_COUNT, 32'd0);
      do @(posedge hclk); while ($realtime - clk_rise_time >= period_ns / 4.0);
      fork
        begin
          #(step * period_ns / 5.0);
          rst_n = 1'b0;
          core_in_reset = 1;
          core_reset_cycles = 0;
          core_checks = 0;
          ready_seen = 0;
          resp_hold = 1;
          fread_hold = 1;
          $display("TXN reset c=%0d domain=core state=assert", cycle);
          sb.core_reset();
        end
        begin
          @(posedge hclk);
          u_ahb.run();
        end
      join
      ahb_checks = 1;
      rdata = u_ahb.xfers[0].rdata;
      if (u_ahb.xfers[0].error) begin
        outcomes[2]++;
      end else if (u_ahb.xfers[0].waits < 1) begin
        sb.fail($sformatf("COUNT_0 read with rst_n falling %.3f ns after its reference edge: no wait state",
                          step * period_ns / 5.0));
      end else if (rdata == held) begin
        outcomes[0]++;
      end else if (rdata == 32'd0) begin
        outcomes[1]++;
      end else begin
        outcomes[3]++;
        sb.fail($sformatf("COUNT_0 read with rst_n falling %.3f ns after its reference edge returned %0d, neither the held copy %0d nor 0 (live count %0d)",
                          step * period_ns / 5.0, rdata, held, held + 4));
      end

      wait_cycles(4);
      @(negedge clk);
      rst_n = 1'b1;
      core_in_reset = 0;
      ready_seen = 0;
      resp_hold = 0;
      fread_hold = 0;
      $display("TXN reset c=%0d domain=core state=release", cycle);
      wait_cycles(2);
      core_checks = 1;
      wait_ready("rst_n across a COUNT read");
      wait_cycles(10);
      ahb_expect(A_COUNT, 32'h0);
    end
    note($sformatf("COUNT_0 across rst_n: %0d held copy, %0d zero, %0d ERROR, %0d other", outcomes[0], outcomes[1],
                   outcomes[2], outcomes[3]));
  endtask

  // main
  initial begin
    logic [31:0] seed;
    sb = new();
    cycle = 0;
    next_id = 24'd0;
    lookup_fires = 0;
    last_activity = 0;
    lookup_fire_cycle = 0;
    winv_fire_cycle = 0;
    ready_seen = 0;
    ready_cycle = 0;
    bist_active = 0;
    bist_quiesced = 0;
    lookup_fire = 0;
    winv_fire = 0;
    fill_fire = 0;
    resp_fire = 0;
    fread_fire = 0;
    peak_expect_alloc = 0;
    peak_window = 0;
    winv_fires = 0;
    fill_fires = 0;
    fread_fires = 0;
    owed_sum = 0;
    owed_max = 0;
    gen_interval = 1;
    gen_phase = 0;
    command_count = 0;
    command_turn = 0;
    region_span = 0;
    fresh_next = '0;
    strays_sent = 0;
    core_checks = 0;
    ahb_checks = 0;
    lookup_valid = 1'b0;
    lookup_data = '0;
    winv_valid = 1'b0;
    winv_data = '0;
    fill_valid = 1'b0;
    fill_data = '0;
    resp_ready = 1'b0;
    fread_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    resp_ready_pct = 100;
    fread_ready_pct = 100;
    resp_hold = 0;
    fread_hold = 0;
    gen = G_NONE;
    gen_stop = 0;
    core_in_reset = 0;
    flash_defaults();
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("peak_variant=%s", peak_variant)) peak_variant = "short";
    peak_pattern(peak_variant);
    $display("TXN param pft_entries=%0d fill_deadline=%0d", PFT_ENTRIES, sb.fill_deadline);
    power_on_reset();

    // R8: a trained lookup offered in the first ready cycle
    if (test_name != "idle") start_case("R8 trained lookup in the first ready cycle");
    @(negedge clk);
    if (test_name != "idle") void'(push_lookup(region(900, 5), 6'd63, 8'hff, 1'b1, 1'b1, 3, S_ALLOC));
    wait_ready("power-on");
    if (test_name != "idle") begin
      ahb_expect(A_ID, ID_VALUE);
      ahb_expect(A_CTRL, CTRL_RESET);
    end
    drain();

    case (test_name)
      "directed": run_directed();
      "random": run_random();
      "fullrate": run_fullrate();
      "quarter": run_quarter();
      "idle": run_idle();
      "sequential": run_sequential();
      "streams": run_streams();
      "peak": run_peak();
      "mbist": run_mbist();
      "ahb": run_ahb();
      "resets": run_resets();
      default: sb.fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    sb.report();
    $display("SUMMARY test %s cycles %0d lookups %0d strays_sent %0d", test_name, cycle, lookup_fires, strays_sent);
    if (sb.errors + resp_violations + fread_violations + ahb_violations == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", sb.errors + resp_violations + fread_violations + ahb_violations);
      $error("bench failed");
    end
    $finish;
  end

endmodule
