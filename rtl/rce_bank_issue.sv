// Bank input register, issue grid and same-row hazard
//
// One op waits in the input register and issues on the next slot of a free-running two-cycle grid, unless the op in
// B3 works on the same PLRU row (set[5:0]); a held op retries two cycles later. The macro address comes from a
// register loaded a cycle ahead with the set of the next access, so B1 only decides the chip enables. The module also
// runs the post-reset initialization, which walks the address register through all 256 sets.
module rce_bank_issue
  import rce_pkg::*;
(
  input  logic                      clk,
  input  logic                      clk_root,
  input  logic                      rst_n,
  input  logic                      reset_q,
  input  logic                      scan_en,

  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [BREQ_WIDTH-1:0]     req_data,
  input  logic                      bist_valid,
  output logic                      bist_ready,
  input  logic [BIST_WIDTH-1:0]     bist_data,

  output logic [PFT_INDEX_BITS-1:0] pft_index,
  input  logic                      pft_live,
  input  logic [7:0]                pft_set,
  input  logic [2:0]                pft_way,
  input  logic [7:0]                pft_sectors,
  input  logic [21:0]               pft_check,
  input  logic                      pft_spec,

  output logic                      clear,
  output logic                      init_write,
  output logic                      init_done,
  output logic                      idle,
  output logic                      busy,
  output logic                      accept,
  output logic                      issue,
  output logic [7:0]                addr,
  output logic [3:0]                tag_read,
  output logic                      plru_read,

  output logic                      b0_valid,
  output logic                      b2_valid,
  output logic                      b3_valid,
  output logic                      b4_valid,
  output logic                      b5_valid,

  output logic                      b2_lookup,
  output logic                      b2_inval,
  output logic                      b2_fill,
  output logic                      b2_probe,
  output logic                      b2_reject,
  output logic                      b2_bist,
  output logic [7:0]                b2_set,
  output logic [23:0]               b2_tag,
  output logic [5:0]                b2_ns,
  output logic [7:0]                b2_mask,
  output logic [23:0]               b2_aux,
  output logic                      b2_alloc,
  output logic [2:0]                b2_fill_way,
  output logic [7:0]                b2_fill_rest,
  output logic                      b2_fill_spec,
  output logic                      b2_fill_ok,
  output logic                      b2_stray,
  output logic                      b2_bist_read,
  output logic                      b2_bist_expect,
  output logic                      b2_bist_write,
  output logic                      b2_bist_value,
  output logic [3:0]                b2_tag_read,
  output logic                      b2_plru_read
);

  // request fields
  logic [2:0]  req_op;
  logic [7:0]  req_set;
  logic        req_fill;
  logic        req_reject;
  logic [7:0]  bist_addr;

  assign req_op = req_data[BQ_OP_LSB +: 3];
  assign req_set = req_data[BQ_SET_LSB +: 8];
  assign req_fill = req_op == OP_FILL;
  assign req_reject = req_op == OP_REJECT;
  assign bist_addr = bist_data[BI_ADDR_LSB +: 8];

  // grid and initialization, ungated
  logic slot;
  logic init_busy;
  logic init_last;
  logic out_valid;
  logic ready_next;
  logic accept_req;
  logic accept_bist;

  assign init_last = addr == 8'hFF;
  // clear feeds every gate enable of the bank, so it is built from flops only
  assign clear = !reset_q || init_busy;
  assign init_write = rst_n && init_busy;

  assign accept_req = req_valid && req_ready;
  assign accept_bist = bist_valid && bist_ready;
  assign accept = accept_req || accept_bist;

  assign ready_next = !clear && slot && !(b0_valid && !issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
      init_busy <= 1'b1;
    end else begin
      slot <= !slot;
      if (init_last) begin
        init_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      req_ready <= 1'b0;
      bist_ready <= 1'b0;
      b0_valid <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
      b4_valid <= 1'b0;
      b5_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      req_ready <= ready_next;
      bist_ready <= ready_next;
      b0_valid <= accept || (b0_valid && !issue);
      b2_valid <= issue;
      b3_valid <= b2_valid;
      b4_valid <= b3_valid;
      b5_valid <= b4_valid;
      out_valid <= b5_valid;
    end
  end

  assign busy = b0_valid || b2_valid || b3_valid || b4_valid || b5_valid || out_valid;

  // status, behind the root gate only
  always_ff @(posedge clk_root) begin
    if (clear) begin
      idle <= 1'b1;
    end else begin
      idle <= !(accept || b0_valid || b2_valid || b3_valid || b4_valid);
    end
  end

  always_ff @(posedge clk_root) begin
    init_done <= rst_n && !(init_busy && !init_last);
  end

  // B0 input register
  logic        input_clk;
  logic [2:0]  b0_op;
  logic        b0_bist;
  logic [7:0]  b0_set;
  logic [23:0] b0_tag;
  logic [5:0]  b0_ns;
  logic [7:0]  b0_mask;
  logic [29:0] b0_aux;
  logic        b0_alloc;
  logic        b0_bist_read;
  logic        b0_bist_expect;
  logic        b0_bist_write;
  logic        b0_bist_value;

  rce_clock_gate u_input_gate (
    .clk         (clk_root),
    .enable      (accept || clear),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    b0_op <= req_op;
    b0_bist <= accept_bist;
    b0_set <= accept_bist ? bist_addr : req_set;
    b0_tag <= req_data[BQ_TAG_LSB +: 24];
    b0_ns <= req_data[BQ_NS_LSB +: 6];
    b0_mask <= req_data[BQ_MASK_LSB +: 8];
    b0_aux <= req_data[BQ_AUX_LSB +: 30];
    b0_alloc <= req_data[BQ_ALLOC_BIT];
    b0_bist_read <= bist_data[BI_READ_BIT];
    b0_bist_expect <= bist_data[BI_EXPECT_BIT];
    b0_bist_write <= bist_data[BI_WRITE_BIT];
    b0_bist_value <= bist_data[BI_WDATA_BIT];
  end

  logic b0_lookup;
  logic b0_inval;
  logic b0_fill;
  logic b0_probe;
  logic b0_reject;

  assign b0_lookup = !b0_bist && b0_op == OP_LOOKUP;
  assign b0_inval = !b0_bist && b0_op == OP_INVAL;
  assign b0_fill = !b0_bist && b0_op == OP_FILL;
  assign b0_probe = !b0_bist && b0_op == OP_PROBE;
  assign b0_reject = !b0_bist && b0_op == OP_REJECT;

  // Fill PFT copy. We read the fill's PFT entry when the fill is accepted and again in every cycle it waits, so the
  // copy always equals the entry at the start of the cycle. The PFT only changes at the end of a B4 cycle, and the
  // read port forwards that write, so the op leaving B4 is never missed. The op in B3 writes after our issue: if it
  // completes the same entry it has the same set and the row hazard holds us, and if it may allocate while our
  // entry reads as free we wait one slot too, so a fill always sees every older op.
  logic        copy_clk;
  logic        copy_live;
  logic [7:0]  copy_set;
  logic [2:0]  copy_way;
  logic [7:0]  copy_sectors;
  logic [21:0] copy_check;
  logic        copy_spec;

  assign pft_index = accept_req ? req_data[BQ_AUX_LSB + AUX_ENTRY_LSB +: PFT_INDEX_BITS]
                                : b0_aux[AUX_ENTRY_LSB +: PFT_INDEX_BITS];

  rce_clock_gate u_copy_gate (
    .clk         (clk_root),
    .enable      ((accept_req && req_fill) || (b0_valid && b0_fill && !issue) || clear),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_live <= pft_live;
    copy_set <= pft_set;
    copy_way <= pft_way;
    copy_sectors <= pft_sectors;
    copy_check <= pft_check;
    copy_spec <= pft_spec;
  end

  // B1 access decode
  logic [7:0] fill_done;
  logic       stray;
  logic       fill_access;
  logic [3:0] read_tag;
  logic       read_plru;
  logic       access;

  assign fill_done = b0_mask & copy_sectors;
  assign stray = !copy_live || copy_check != b0_aux[AUX_CHECK_LSB +: 22] || fill_done == 8'd0;
  assign fill_access = b0_fill && !stray;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_tag[k] = b0_lookup || b0_inval || b0_probe || (b0_bist && b0_bist_read)
                    || (fill_access && copy_way[2:1] == 2'(k));
    end
  end

  assign read_plru = b0_lookup || b0_probe || (b0_bist && b0_bist_read && b0_set[7:6] == 2'd0);
  assign access = (|read_tag) || read_plru || (b0_bist && b0_bist_write);

  // same-row hazard, addr holds the set of the op in B0
  logic b2_access;
  logic b2_may_alloc;
  logic hazard;
  logic fill_wait;

  assign hazard = access && b3_valid && b2_access && addr[5:0] == b2_set[5:0];
  assign fill_wait = b0_fill && !copy_live && b3_valid && b2_may_alloc;
  assign issue = slot && b0_valid && !hazard && !fill_wait;
  assign tag_read = {4{issue}} & read_tag;
  assign plru_read = issue && read_plru;

  // address register
  logic       addr_clk;
  logic       next_valid;
  logic       next_fill;
  logic       next_reject;
  logic [7:0] next_set;

  assign next_valid = accept || b0_valid;
  assign next_fill = accept_req ? req_fill : b0_fill;
  assign next_reject = accept_req ? req_reject : b0_reject;

  always_comb begin
    if (next_fill) begin
      next_set = pft_set;
    end else if (accept_bist) begin
      next_set = bist_addr;
    end else if (accept_req) begin
      next_set = req_set;
    end else begin
      next_set = b0_set;
    end
  end

  rce_clock_gate u_addr_gate (
    .clk         (clk_root),
    .enable      (clear || (slot && b3_valid && b2_access) || (!slot && next_valid && !next_reject)),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  // Slot cycles load the set of the op in B3 for a write in B4, other cycles the set of the op that will issue.
  // The B3 op loads whether or not it writes, because its decision comes too late for this enable.
  always_ff @(posedge addr_clk) begin
    if (!rst_n) begin
      addr <= '0;
    end else if (init_busy) begin
      addr <= addr + 8'd1;
    end else if (slot) begin
      addr <= b2_set;
    end else begin
      addr <= next_set;
    end
  end

  // issue record, serves B2 and B3
  logic record_clk;

  rce_clock_gate u_record_gate (
    .clk         (clk_root),
    .enable      (issue || clear),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    b2_lookup <= b0_lookup;
    b2_inval <= b0_inval;
    b2_fill <= b0_fill;
    b2_probe <= b0_probe;
    b2_reject <= b0_reject;
    b2_bist <= b0_bist;
    b2_set <= b0_fill ? copy_set : b0_set;
    b2_tag <= b0_tag;
    b2_ns <= b0_ns;
    b2_mask <= b0_fill ? fill_done : b0_mask;
    b2_aux <= b0_aux[23:0];
    b2_alloc <= b0_alloc;
    b2_fill_way <= copy_way;
    b2_fill_rest <= copy_sectors & ~b0_mask;
    b2_fill_spec <= copy_spec;
    b2_fill_ok <= b0_aux[AUX_FSTATUS_LSB +: 2] == FS_OK;
    b2_stray <= b0_fill && stray;
    b2_bist_read <= b0_bist_read;
    b2_bist_expect <= b0_bist_expect;
    b2_bist_write <= b0_bist_write;
    b2_bist_value <= b0_bist_value;
    b2_tag_read <= read_tag;
    b2_plru_read <= read_plru;
    b2_access <= access;
    b2_may_alloc <= (b0_lookup && b0_alloc) || b0_probe;
  end

endmodule
