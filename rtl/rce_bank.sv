// Falsterbo-RCE tag bank partition
//
// The bank holds 256 sets of eight 64-bit tag entries in four 256x128 macros, the PLRU trees in a 64x28 macro and the
// pending-fill table in flops. Ops issue every second cycle and run a fixed pipeline: B1 issue and macro read, B2
// capture, B3 compare and victim, B4 write-back and PFT update, B5 response. Reads fall on slot edges and writes three
// edges later, so the single-port macros never see both in one cycle.
module rce_bank
  import rce_pkg::*;
#(
  parameter int PFT_ENTRIES = rce_pkg::PFT_ENTRIES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             bank_id,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [BREQ_WIDTH-1:0]  req_data,

  input  logic                   bist_valid,
  output logic                   bist_ready,
  input  logic [BIST_WIDTH-1:0]  bist_data,

  output logic                   resp_valid,
  output logic [RESP_WIDTH-1:0]  resp_data,
  output logic                   fread_valid,
  output logic [FREAD_WIDTH-1:0] fread_data,
  output logic                   probe_done,
  output logic [BANK_EVENTS-1:0] bank_event,
  output logic                   init_done,
  output logic                   idle,
  output logic                   pft_empty,
  output logic                   bist_error
);

  // chains are stitched after placement
  assign scan_out = '0;

  // reset, registered once more; scan drives it directly in test mode
  logic reset_q;
  logic core_rst_n;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign core_rst_n = test_mode ? rst_n : reset_q;

  // Root clock gate. Its clock arrives early, so its enable is built from flops only. clear takes reset_q rather
  // than the rst_n port, and req_valid and bist_valid leave flops at the top.
  logic clk_root;
  logic clear;
  logic busy;

  rce_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (req_valid || bist_valid || busy || clear),
    .test_enable (scan_en),
    .gated_clk   (clk_root)
  );

  // stage signals
  logic                      init_write;
  logic                      accept;
  logic                      issue;
  logic [7:0]                addr;
  logic [3:0]                tag_read;
  logic                      plru_read;
  logic                      b0_valid;
  logic                      b2_valid;
  logic                      b3_valid;
  logic                      b4_valid;
  logic                      b5_valid;

  logic                      b2_lookup;
  logic                      b2_inval;
  logic                      b2_fill;
  logic                      b2_probe;
  logic                      b2_reject;
  logic                      b2_bist;
  logic [7:0]                b2_set;
  logic [23:0]               b2_tag;
  logic [5:0]                b2_ns;
  logic [7:0]                b2_mask;
  logic [23:0]               b2_aux;
  logic                      b2_alloc;
  logic [2:0]                b2_fill_way;
  logic [7:0]                b2_fill_rest;
  logic                      b2_fill_spec;
  logic                      b2_fill_ok;
  logic                      b2_stray;
  logic                      b2_bist_read;
  logic                      b2_bist_expect;
  logic                      b2_bist_write;
  logic                      b2_bist_value;
  logic [3:0]                b2_tag_read;
  logic                      b2_plru_read;

  logic                      b4_response;
  logic                      b4_fread;
  logic                      b4_probe;
  logic                      b4_bist_error;
  logic [BANK_EVENTS-1:0]    b4_events;
  logic [7:0]                b4_set;
  logic [23:0]               b4_tag;
  logic [5:0]                b4_ns;
  logic [23:0]               b4_aux;
  logic [2:0]                b4_status;
  logic [7:0]                b4_valid_mask;
  logic [7:0]                b4_pending_mask;
  logic                      b4_sel_bist;
  logic                      b4_sel_fill;
  logic                      b4_sel_hit;
  logic                      b4_sel_new;
  logic [2:0]                b4_fill_way;
  logic [7:0]                b4_hit_way;
  logic [7:0]                b4_new_way;
  logic                      b4_tag_write;
  logic [61:0]               b4_entry;
  logic                      b4_bist_value;
  logic                      b4_touch;
  logic                      b4_bist_plru;
  logic                      b4_pft_alloc;
  logic                      b4_pft_update;
  logic [PFT_INDEX_BITS-1:0] b4_pft_index;
  logic                      b4_pft_spec;

  logic [PFT_INDEX_BITS-1:0] pft_read_index;
  logic                      pft_read_live;
  logic [7:0]                pft_read_set;
  logic [2:0]                pft_read_way;
  logic [7:0]                pft_read_sectors;
  logic [21:0]               pft_read_check;
  logic                      pft_read_spec;
  logic                      pft_free_any;
  logic [PFT_INDEX_BITS-1:0] pft_free_index;
  logic                      pft_probe_room;
  logic                      pft_write_alloc;
  logic                      pft_write_update;
  logic [PFT_INDEX_BITS-1:0] pft_write_index;
  logic [7:0]                pft_write_set;
  logic [2:0]                pft_write_way;
  logic [7:0]                pft_write_sectors;
  logic [21:0]               pft_write_check;
  logic                      pft_write_spec;

  logic [3:0][127:0]         tag_rdata;
  logic [3:0][127:0]         tag_word;
  logic [3:0]                tag_write;
  logic [127:0]              tag_wdata;
  logic [27:0]               plru_rdata;
  logic [27:0]               plru_word;
  logic [27:0]               plru_wdata;
  logic                      plru_write;
  logic [2:0]                way;
  logic [9:0]                line_low;

  // B0 and B1
  rce_bank_issue u_issue (
    .clk            (clk),
    .clk_root       (clk_root),
    .rst_n          (core_rst_n),
    .reset_q        (reset_q),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .bist_valid     (bist_valid),
    .bist_ready     (bist_ready),
    .bist_data      (bist_data),
    .pft_index      (pft_read_index),
    .pft_live       (pft_read_live),
    .pft_set        (pft_read_set),
    .pft_way        (pft_read_way),
    .pft_sectors    (pft_read_sectors),
    .pft_check      (pft_read_check),
    .pft_spec       (pft_read_spec),
    .clear          (clear),
    .init_write     (init_write),
    .init_done      (init_done),
    .idle           (idle),
    .busy           (busy),
    .accept         (accept),
    .issue          (issue),
    .addr           (addr),
    .tag_read       (tag_read),
    .plru_read      (plru_read),
    .b0_valid       (b0_valid),
    .b2_valid       (b2_valid),
    .b3_valid       (b3_valid),
    .b4_valid       (b4_valid),
    .b5_valid       (b5_valid),
    .b2_lookup      (b2_lookup),
    .b2_inval       (b2_inval),
    .b2_fill        (b2_fill),
    .b2_probe       (b2_probe),
    .b2_reject      (b2_reject),
    .b2_bist        (b2_bist),
    .b2_set         (b2_set),
    .b2_tag         (b2_tag),
    .b2_ns          (b2_ns),
    .b2_mask        (b2_mask),
    .b2_aux         (b2_aux),
    .b2_alloc       (b2_alloc),
    .b2_fill_way    (b2_fill_way),
    .b2_fill_rest   (b2_fill_rest),
    .b2_fill_spec   (b2_fill_spec),
    .b2_fill_ok     (b2_fill_ok),
    .b2_stray       (b2_stray),
    .b2_bist_read   (b2_bist_read),
    .b2_bist_expect (b2_bist_expect),
    .b2_bist_write  (b2_bist_write),
    .b2_bist_value  (b2_bist_value),
    .b2_tag_read    (b2_tag_read),
    .b2_plru_read   (b2_plru_read)
  );

  // pending-fill table
  rce_pft #(
    .ENTRIES (PFT_ENTRIES)
  ) u_pft (
    .clk           (clk_root),
    .clear         (clear),
    .scan_en       (scan_en),
    .write_alloc   (pft_write_alloc),
    .write_update  (pft_write_update),
    .write_index   (pft_write_index),
    .write_set     (pft_write_set),
    .write_way     (pft_write_way),
    .write_sectors (pft_write_sectors),
    .write_check   (pft_write_check),
    .write_spec    (pft_write_spec),
    .read_index    (pft_read_index),
    .read_live     (pft_read_live),
    .read_set      (pft_read_set),
    .read_way      (pft_read_way),
    .read_sectors  (pft_read_sectors),
    .read_check    (pft_read_check),
    .read_spec     (pft_read_spec),
    .free_any      (pft_free_any),
    .free_index    (pft_free_index),
    .probe_room    (pft_probe_room),
    .empty         (pft_empty)
  );

  // tag and PLRU macros
  logic       plru_init;
  logic       plru_ce;
  logic       plru_we;
  logic [3:0] tag_ce;
  logic [3:0] tag_we;

  assign tag_ce = tag_read | tag_write | {4{init_write}};
  assign tag_we = tag_write | {4{init_write}};
  assign plru_init = init_write && addr[7:6] == 2'd0;
  assign plru_ce = plru_read || plru_write || plru_init;
  assign plru_we = plru_write || plru_init;

  for (genvar k = 0; k < 4; k++) begin : g_tag
    rce_sram_256x128 u_ram (
      .clk   (clk_root),
      .ce    (tag_ce[k]),
      .we    (tag_we[k]),
      .addr  (addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[k])
    );
  end

  rce_sram_64x28 u_plru_ram (
    .clk   (clk_root),
    .ce    (plru_ce),
    .we    (plru_we),
    .addr  (addr[5:0]),
    .wdata (plru_wdata),
    .rdata (plru_rdata)
  );

  // B2 and B3
  rce_bank_compare u_compare (
    .clk             (clk_root),
    .clear           (clear),
    .scan_en         (scan_en),
    .b2_valid        (b2_valid),
    .b3_valid        (b3_valid),
    .b2_lookup       (b2_lookup),
    .b2_inval        (b2_inval),
    .b2_fill         (b2_fill),
    .b2_probe        (b2_probe),
    .b2_reject       (b2_reject),
    .b2_bist         (b2_bist),
    .b2_set          (b2_set),
    .b2_tag          (b2_tag),
    .b2_ns           (b2_ns),
    .b2_mask         (b2_mask),
    .b2_aux          (b2_aux),
    .b2_alloc        (b2_alloc),
    .b2_fill_way     (b2_fill_way),
    .b2_fill_rest    (b2_fill_rest),
    .b2_fill_spec    (b2_fill_spec),
    .b2_fill_ok      (b2_fill_ok),
    .b2_stray        (b2_stray),
    .b2_bist_read    (b2_bist_read),
    .b2_bist_expect  (b2_bist_expect),
    .b2_bist_write   (b2_bist_write),
    .b2_bist_value   (b2_bist_value),
    .b2_tag_read     (b2_tag_read),
    .b2_plru_read    (b2_plru_read),
    .tag_rdata       (tag_rdata),
    .plru_rdata      (plru_rdata),
    .pft_free_any    (pft_free_any),
    .pft_free_index  (pft_free_index),
    .pft_probe_room  (pft_probe_room),
    .tag_word        (tag_word),
    .plru_word       (plru_word),
    .b4_response     (b4_response),
    .b4_fread        (b4_fread),
    .b4_probe        (b4_probe),
    .b4_bist_error   (b4_bist_error),
    .b4_events       (b4_events),
    .b4_set          (b4_set),
    .b4_tag          (b4_tag),
    .b4_ns           (b4_ns),
    .b4_aux          (b4_aux),
    .b4_status       (b4_status),
    .b4_valid_mask   (b4_valid_mask),
    .b4_pending_mask (b4_pending_mask),
    .b4_sel_bist     (b4_sel_bist),
    .b4_sel_fill     (b4_sel_fill),
    .b4_sel_hit      (b4_sel_hit),
    .b4_sel_new      (b4_sel_new),
    .b4_fill_way     (b4_fill_way),
    .b4_hit_way      (b4_hit_way),
    .b4_new_way      (b4_new_way),
    .b4_tag_write    (b4_tag_write),
    .b4_entry        (b4_entry),
    .b4_bist_value   (b4_bist_value),
    .b4_touch        (b4_touch),
    .b4_bist_plru    (b4_bist_plru),
    .b4_pft_alloc    (b4_pft_alloc),
    .b4_pft_update   (b4_pft_update),
    .b4_pft_index    (b4_pft_index),
    .b4_pft_spec     (b4_pft_spec)
  );

  // B4
  rce_bank_update u_update (
    .b4_valid          (b4_valid),
    .bank_id           (bank_id),
    .tag_word          (tag_word),
    .plru_word         (plru_word),
    .b4_sel_bist       (b4_sel_bist),
    .b4_sel_fill       (b4_sel_fill),
    .b4_sel_hit        (b4_sel_hit),
    .b4_sel_new        (b4_sel_new),
    .b4_fill_way       (b4_fill_way),
    .b4_hit_way        (b4_hit_way),
    .b4_new_way        (b4_new_way),
    .b4_tag_write      (b4_tag_write),
    .b4_entry          (b4_entry),
    .b4_bist_value     (b4_bist_value),
    .b4_touch          (b4_touch),
    .b4_bist_plru      (b4_bist_plru),
    .b4_pft_alloc      (b4_pft_alloc),
    .b4_pft_update     (b4_pft_update),
    .b4_pft_index      (b4_pft_index),
    .b4_pft_spec       (b4_pft_spec),
    .b4_set            (b4_set),
    .b4_tag            (b4_tag),
    .b4_ns             (b4_ns),
    .b4_pending_mask   (b4_pending_mask),
    .tag_write         (tag_write),
    .tag_wdata         (tag_wdata),
    .plru_write        (plru_write),
    .plru_wdata        (plru_wdata),
    .pft_write_alloc   (pft_write_alloc),
    .pft_write_update  (pft_write_update),
    .pft_write_index   (pft_write_index),
    .pft_write_set     (pft_write_set),
    .pft_write_way     (pft_write_way),
    .pft_write_sectors (pft_write_sectors),
    .pft_write_check   (pft_write_check),
    .pft_write_spec    (pft_write_spec),
    .way               (way),
    .line_low          (line_low)
  );

  // B5
  rce_bank_response u_response (
    .clk             (clk_root),
    .clear           (clear),
    .scan_en         (scan_en),
    .bank_id         (bank_id),
    .b5_valid        (b5_valid),
    .b4_response     (b4_response),
    .b4_fread        (b4_fread),
    .b4_probe        (b4_probe),
    .b4_bist_error   (b4_bist_error),
    .b4_events       (b4_events),
    .b4_set          (b4_set),
    .b4_tag          (b4_tag),
    .b4_ns           (b4_ns),
    .b4_aux          (b4_aux),
    .b4_status       (b4_status),
    .b4_valid_mask   (b4_valid_mask),
    .b4_pending_mask (b4_pending_mask),
    .b4_pft_alloc    (b4_pft_alloc),
    .b4_pft_index    (b4_pft_index),
    .way             (way),
    .line_low        (line_low),
    .resp_valid      (resp_valid),
    .resp_data       (resp_data),
    .fread_valid     (fread_valid),
    .fread_data      (fread_data),
    .probe_done      (probe_done),
    .bank_event      (bank_event),
    .bist_error      (bist_error)
  );

  // The checks hold outside reset. The reset port gates them as well as its registered copy, because that copy
  // holds its power-up value until the first clock edge in reset.

  // assertions: read and write never meet on a macro, one op accepted at a time
  always @(posedge clk) begin
    if (core_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        assert (!rst_n || !(tag_read[k] && tag_we[k]))
          else $error("rce_bank: read and write on tag macro %0d in one cycle", k);
      end
      assert (!rst_n || !(plru_read && plru_we))
        else $error("rce_bank: read and write on the PLRU macro in one cycle");
      assert (!rst_n || !(req_valid && req_ready && bist_valid && bist_ready))
        else $error("rce_bank: request and BIST step accepted in one cycle");
    end
  end

  // assertion: input register to response register within 8 cycles
  logic [3:0] age_b0;
  logic [3:0] age_b2;
  logic [3:0] age_b3;
  logic [3:0] age_b4;
  logic [3:0] age_b5;

  always_ff @(posedge clk) begin
    if (accept) begin
      age_b0 <= 4'd1;
    end else if (age_b0 != 4'hF) begin
      age_b0 <= age_b0 + 4'd1;
    end
    if (issue) begin
      age_b2 <= age_b0 + 4'd1;
    end
    age_b3 <= age_b2 + 4'd1;
    age_b4 <= age_b3 + 4'd1;
    age_b5 <= age_b4 + 4'd1;
  end

  always @(posedge clk) begin
    if (!clear && b0_valid) begin
      assert (!rst_n || !core_rst_n || age_b0 < 4'd8)
        else $error("rce_bank: op waits %0d cycles in the input register", age_b0);
    end
    if (!clear && b5_valid) begin
      assert (!rst_n || !core_rst_n || age_b5 <= 4'd8)
        else $error("rce_bank: op reaches the response register after %0d cycles", age_b5);
    end
  end

endmodule
