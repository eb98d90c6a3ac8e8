// Falsterbo-RCE top: four tag banks around the shared spine logic. The host interface hashes each lookup and
// invalidate to a bank queue, each bank's dispatch feeds its bank one op at a time, and the banks' responses
// and speculative reads are merged onto the west and east ports. The top's own logic runs on a root clock
// gate, which opens for traffic, reset, initialization and MBIST and stays closed while the block is idle.
// Each dispatch and the stream, prefetch and MBIST side have a unit gate of their own beside it, which opens
// only while that unit has work, so that their trees stop at partial load.
module rce_top
  import rce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    lookup_valid,
  output logic                    lookup_ready,
  input  logic [LOOKUP_WIDTH-1:0] lookup_data,
  output logic                    resp_valid,
  input  logic                    resp_ready,
  output logic [RESP_WIDTH-1:0]   resp_data,
  input  logic                    winv_valid,
  output logic                    winv_ready,
  input  logic [WINV_WIDTH-1:0]   winv_data,
  output logic                    fread_valid,
  input  logic                    fread_ready,
  output logic [FREAD_WIDTH-1:0]  fread_data,
  input  logic                    fill_valid,
  output logic                    fill_ready,
  input  logic [FILL_WIDTH-1:0]   fill_data,
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hresp,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [19:0]             scan_in,
  input  logic                    mbist_en,
  output logic [19:0]             scan_out,
  output logic                    mbist_done,
  output logic                    mbist_fail
);

  // activity keeps the root gate open this many cycles longer, to cover the short pipelines after a
  // unit's busy flag falls (prefetch target, event counters, registered credit returns)
  localparam int TAIL_CYCLES = 4;

  // resets
  logic core_rst_n;
  logic ahb_rst_n;

  rce_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  rce_reset_reg u_ahb_reset_reg (
    .clk      (hclk),
    .rst_n_in (hresetn),
    .test_mode(test_mode),
    .rst_n_out(ahb_rst_n)
  );

  // root clock gate of the top
  logic root_enable;
  logic core_gclk;

  rce_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_enable),
    .test_enable(scan_en),
    .gated_clk  (core_gclk)
  );

  // unit clocks, gated further down
  logic [NUM_BANKS-1:0] dispatch_enable;
  logic [NUM_BANKS-1:0] dispatch_gclk;
  logic                 stream_enable;
  logic                 stream_gclk;

  // bank signals
  logic [NUM_BANKS-1:0]                  bank_req_valid;
  logic [NUM_BANKS-1:0]                  bank_req_ready;
  logic [NUM_BANKS-1:0][BREQ_WIDTH-1:0]  bank_req_data;
  logic [NUM_BANKS-1:0]                  bank_bist_ready;
  logic [NUM_BANKS-1:0]                  bank_bist_error;
  logic [NUM_BANKS-1:0]                  bank_resp_valid;
  logic [NUM_BANKS-1:0][RESP_WIDTH-1:0]  bank_resp_data;
  logic [NUM_BANKS-1:0]                  bank_fread_valid;
  logic [NUM_BANKS-1:0][FREAD_WIDTH-1:0] bank_fread_data;
  logic [NUM_BANKS-1:0]                  bank_probe_done;
  logic [NUM_BANKS-1:0][BANK_EVENTS-1:0] bank_event;
  logic [NUM_BANKS-1:0]                  bank_init_done;
  logic [NUM_BANKS-1:0]                  bank_idle;
  logic [NUM_BANKS-1:0]                  bank_pft_empty;

  // MBIST signals
  logic                  mbist_start;
  logic                  mbist_quiesce;
  logic                  mbist_run;
  logic                  all_quiet;
  logic [NUM_BANKS-1:0]  bist_valid;
  logic [BIST_WIDTH-1:0] bist_data;
  logic                  sbist_valid;
  logic [5:0]            sbist_addr;
  logic                  sbist_read;
  logic                  sbist_expect;
  logic                  sbist_write;
  logic                  sbist_wdata;
  logic                  sbist_error;
  logic                  stream_clear;
  logic                  mbist_busy;
  logic                  mbist_result_done;
  logic                  mbist_result_fail;

  // banks
  rce_bank u_bank0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bank_id   (2'd0),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .req_valid (bank_req_valid[0]),
    .req_ready (bank_req_ready[0]),
    .req_data  (bank_req_data[0]),
    .bist_valid(bist_valid[0]),
    .bist_ready(bank_bist_ready[0]),
    .bist_data (bist_data),
    .resp_valid(bank_resp_valid[0]),
    .resp_data (bank_resp_data[0]),
    .fread_valid(bank_fread_valid[0]),
    .fread_data(bank_fread_data[0]),
    .probe_done(bank_probe_done[0]),
    .bank_event(bank_event[0]),
    .init_done (bank_init_done[0]),
    .idle      (bank_idle[0]),
    .pft_empty (bank_pft_empty[0]),
    .bist_error(bank_bist_error[0])
  );

  rce_bank u_bank1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bank_id   (2'd1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .req_valid (bank_req_valid[1]),
    .req_ready (bank_req_ready[1]),
    .req_data  (bank_req_data[1]),
    .bist_valid(bist_valid[1]),
    .bist_ready(bank_bist_ready[1]),
    .bist_data (bist_data),
    .resp_valid(bank_resp_valid[1]),
    .resp_data (bank_resp_data[1]),
    .fread_valid(bank_fread_valid[1]),
    .fread_data(bank_fread_data[1]),
    .probe_done(bank_probe_done[1]),
    .bank_event(bank_event[1]),
    .init_done (bank_init_done[1]),
    .idle      (bank_idle[1]),
    .pft_empty (bank_pft_empty[1]),
    .bist_error(bank_bist_error[1])
  );

  rce_bank u_bank2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bank_id   (2'd2),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .req_valid (bank_req_valid[2]),
    .req_ready (bank_req_ready[2]),
    .req_data  (bank_req_data[2]),
    .bist_valid(bist_valid[2]),
    .bist_ready(bank_bist_ready[2]),
    .bist_data (bist_data),
    .resp_valid(bank_resp_valid[2]),
    .resp_data (bank_resp_data[2]),
    .fread_valid(bank_fread_valid[2]),
    .fread_data(bank_fread_data[2]),
    .probe_done(bank_probe_done[2]),
    .bank_event(bank_event[2]),
    .init_done (bank_init_done[2]),
    .idle      (bank_idle[2]),
    .pft_empty (bank_pft_empty[2]),
    .bist_error(bank_bist_error[2])
  );

  rce_bank u_bank3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bank_id   (2'd3),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .req_valid (bank_req_valid[3]),
    .req_ready (bank_req_ready[3]),
    .req_data  (bank_req_data[3]),
    .bist_valid(bist_valid[3]),
    .bist_ready(bank_bist_ready[3]),
    .bist_data (bist_data),
    .resp_valid(bank_resp_valid[3]),
    .resp_data (bank_resp_data[3]),
    .fread_valid(bank_fread_valid[3]),
    .fread_data(bank_fread_data[3]),
    .probe_done(bank_probe_done[3]),
    .bank_event(bank_event[3]),
    .init_done (bank_init_done[3]),
    .idle      (bank_idle[3]),
    .pft_empty (bank_pft_empty[3]),
    .bist_error(bank_bist_error[3])
  );

  // the top's own four chains are stitched after placement
  assign scan_out[19:16] = 4'd0;

  // readiness
  logic ready;
  logic ready_next;
  logic init_busy;
  logic init_complete;
  logic init_end;
  logic cfg_loaded;
  logic stream_init_done;

  assign init_complete = (&bank_init_done) & stream_init_done;
  assign init_end = core_rst_n & init_busy & init_complete;
  assign ready_next = init_complete & cfg_loaded & !mbist_busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_busy <= 1'b1;
    end else begin
      init_busy <= !init_complete;
    end
  end

  always_ff @(posedge core_gclk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // host interface
  logic [NUM_BANKS-1:0]  host_space_one;
  logic [NUM_BANKS-1:0]  host_space_two;
  logic [NUM_BANKS-1:0]  inval_push;
  logic [BREQ_WIDTH-1:0] inval_word;
  logic [NUM_BANKS-1:0]  lookup_push;
  logic [BREQ_WIDTH-1:0] lookup_word;
  logic                  train_valid;
  logic [33:0]           train_la;
  logic [5:0]            train_ns;
  logic [15:0]           train_remaining;
  logic                  host_empty;
  logic                  host_active;
  logic                  host_wake;
  logic [NUM_BANKS-1:0]  host_bank_wake;

  rce_host_if u_host_if (
    .clk            (core_gclk),
    .port_clk       (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_busy      (init_busy),
    .accept_enable  (ready),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_data    (lookup_data),
    .winv_valid     (winv_valid),
    .winv_ready     (winv_ready),
    .winv_data      (winv_data),
    .host_space_one (host_space_one),
    .host_space_two (host_space_two),
    .inval_push     (inval_push),
    .inval_word     (inval_word),
    .lookup_push    (lookup_push),
    .lookup_word    (lookup_word),
    .train_valid    (train_valid),
    .train_la       (train_la),
    .train_ns       (train_ns),
    .train_remaining(train_remaining),
    .empty          (host_empty),
    .active         (host_active),
    .wake           (host_wake),
    .bank_wake      (host_bank_wake)
  );

  // dispatch, one under each bank's pin window
  logic [NUM_BANKS-1:0]                            fill_push;
  logic [FILL_WIDTH-FL_ENTRY_LSB-1:0]              fill_word;
  logic [NUM_BANKS-1:0]                            fill_space;
  logic [NUM_BANKS-1:0]                            probe_push;
  logic [BREQ_WIDTH-1:0]                           probe_word;
  logic [NUM_BANKS-1:0]                            probe_space;
  logic [NUM_BANKS-1:0]                            probe_wake;
  logic [NUM_BANKS-1:0]                            resp_credit_return;
  logic [NUM_BANKS-1:0]                            fread_credit_return;
  logic [NUM_BANKS-1:0]                            dispatch_empty;
  logic [NUM_BANKS-1:0]                            dispatch_credits_out;
  logic                                            hold_host;
  logic                                            hold_fills;
  logic                                            flush_probes;

  assign hold_host = mbist_run;
  assign hold_fills = mbist_run;
  assign flush_probes = mbist_quiesce;

  rce_dispatch u_dispatch0 (
    .clk                (dispatch_gclk[0]),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .init_busy          (init_busy),
    .inval_push         (inval_push[0]),
    .inval_word         (inval_word),
    .lookup_push        (lookup_push[0]),
    .lookup_word        (lookup_word),
    .host_space_one     (host_space_one[0]),
    .host_space_two     (host_space_two[0]),
    .fill_push          (fill_push[0]),
    .fill_word          (fill_word),
    .fill_space         (fill_space[0]),
    .probe_push         (probe_push[0]),
    .probe_word         (probe_word),
    .probe_space        (probe_space[0]),
    .hold_host          (hold_host),
    .hold_fills         (hold_fills),
    .flush_probes       (flush_probes),
    .resp_credit_return (resp_credit_return[0]),
    .fread_credit_return(fread_credit_return[0]),
    .probe_done         (bank_probe_done[0]),
    .bank_fread_valid   (bank_fread_valid[0]),
    .req_valid          (bank_req_valid[0]),
    .req_ready          (bank_req_ready[0]),
    .req_data           (bank_req_data[0]),
    .empty              (dispatch_empty[0]),
    .credits_out        (dispatch_credits_out[0])
  );

  rce_dispatch u_dispatch1 (
    .clk                (dispatch_gclk[1]),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .init_busy          (init_busy),
    .inval_push         (inval_push[1]),
    .inval_word         (inval_word),
    .lookup_push        (lookup_push[1]),
    .lookup_word        (lookup_word),
    .host_space_one     (host_space_one[1]),
    .host_space_two     (host_space_two[1]),
    .fill_push          (fill_push[1]),
    .fill_word          (fill_word),
    .fill_space         (fill_space[1]),
    .probe_push         (probe_push[1]),
    .probe_word         (probe_word),
    .probe_space        (probe_space[1]),
    .hold_host          (hold_host),
    .hold_fills         (hold_fills),
    .flush_probes       (flush_probes),
    .resp_credit_return (resp_credit_return[1]),
    .fread_credit_return(fread_credit_return[1]),
    .probe_done         (bank_probe_done[1]),
    .bank_fread_valid   (bank_fread_valid[1]),
    .req_valid          (bank_req_valid[1]),
    .req_ready          (bank_req_ready[1]),
    .req_data           (bank_req_data[1]),
    .empty              (dispatch_empty[1]),
    .credits_out        (dispatch_credits_out[1])
  );

  rce_dispatch u_dispatch2 (
    .clk                (dispatch_gclk[2]),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .init_busy          (init_busy),
    .inval_push         (inval_push[2]),
    .inval_word         (inval_word),
    .lookup_push        (lookup_push[2]),
    .lookup_word        (lookup_word),
    .host_space_one     (host_space_one[2]),
    .host_space_two     (host_space_two[2]),
    .fill_push          (fill_push[2]),
    .fill_word          (fill_word),
    .fill_space         (fill_space[2]),
    .probe_push         (probe_push[2]),
    .probe_word         (probe_word),
    .probe_space        (probe_space[2]),
    .hold_host          (hold_host),
    .hold_fills         (hold_fills),
    .flush_probes       (flush_probes),
    .resp_credit_return (resp_credit_return[2]),
    .fread_credit_return(fread_credit_return[2]),
    .probe_done         (bank_probe_done[2]),
    .bank_fread_valid   (bank_fread_valid[2]),
    .req_valid          (bank_req_valid[2]),
    .req_ready          (bank_req_ready[2]),
    .req_data           (bank_req_data[2]),
    .empty              (dispatch_empty[2]),
    .credits_out        (dispatch_credits_out[2])
  );

  rce_dispatch u_dispatch3 (
    .clk                (dispatch_gclk[3]),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .init_busy          (init_busy),
    .inval_push         (inval_push[3]),
    .inval_word         (inval_word),
    .lookup_push        (lookup_push[3]),
    .lookup_word        (lookup_word),
    .host_space_one     (host_space_one[3]),
    .host_space_two     (host_space_two[3]),
    .fill_push          (fill_push[3]),
    .fill_word          (fill_word),
    .fill_space         (fill_space[3]),
    .probe_push         (probe_push[3]),
    .probe_word         (probe_word),
    .probe_space        (probe_space[3]),
    .hold_host          (hold_host),
    .hold_fills         (hold_fills),
    .flush_probes       (flush_probes),
    .resp_credit_return (resp_credit_return[3]),
    .fread_credit_return(fread_credit_return[3]),
    .probe_done         (bank_probe_done[3]),
    .bank_fread_valid   (bank_fread_valid[3]),
    .req_valid          (bank_req_valid[3]),
    .req_ready          (bank_req_ready[3]),
    .req_data           (bank_req_data[3]),
    .empty              (dispatch_empty[3]),
    .credits_out        (dispatch_credits_out[3])
  );

  // responses
  logic [NUM_BANKS-1:0] resp_accepted;
  logic                 resp_active;

  rce_resp_merge u_resp_merge (
    .clk            (core_gclk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_busy      (init_busy),
    .bank_resp_valid(bank_resp_valid),
    .bank_resp_data (bank_resp_data),
    .resp_valid     (resp_valid),
    .resp_ready     (resp_ready),
    .resp_data      (resp_data),
    .credit_return  (resp_credit_return),
    .accepted       (resp_accepted),
    .active         (resp_active)
  );

  // speculative reads and fill completions
  logic                 fill_accept_enable;
  logic                 fill_path_empty;
  logic                 fread_active;
  logic                 fill_wake;
  logic [NUM_BANKS-1:0] fill_bank_wake;

  // fills keep flowing while MBIST waits for the PFTs to empty
  assign fill_accept_enable = ready | (mbist_quiesce & !mbist_run);

  rce_fread_q u_fread_q (
    .clk               (core_gclk),
    .port_clk          (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .init_busy         (init_busy),
    .bank_fread_valid  (bank_fread_valid),
    .bank_fread_data   (bank_fread_data),
    .bank_resp_valid   (bank_resp_valid),
    .resp_accepted     (resp_accepted),
    .fread_valid       (fread_valid),
    .fread_ready       (fread_ready),
    .fread_data        (fread_data),
    .credit_return     (fread_credit_return),
    .fill_accept_enable(fill_accept_enable),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .fill_space        (fill_space),
    .fill_push         (fill_push),
    .fill_word         (fill_word),
    .fill_empty        (fill_path_empty),
    .active            (fread_active),
    .wake              (fill_wake),
    .fill_bank_wake    (fill_bank_wake)
  );

  // stream detector and prefetch
  logic        cfg_pf_en;
  logic [2:0]  cfg_pf_dist;
  logic [1:0]  cfg_pf_conf;
  logic [4:0]  cfg_window;
  logic        cand_valid;
  logic [33:0] cand_la;
  logic [5:0]  cand_ns;
  logic [7:0]  cand_stride;
  logic [1:0]  cand_conf;
  logic [15:0] cand_remaining;
  logic        stream_busy;
  logic        stream_active;
  logic        prefetch_active;
  logic        ev_train_drop;
  logic        ev_row_fetch;
  logic        ev_probe_drop;

  rce_stream u_stream (
    .clk            (stream_gclk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .train_valid    (train_valid),
    .train_la       (train_la),
    .train_ns       (train_ns),
    .train_remaining(train_remaining),
    .cfg_window     (cfg_window),
    .cand_valid     (cand_valid),
    .cand_la        (cand_la),
    .cand_ns        (cand_ns),
    .cand_stride    (cand_stride),
    .cand_conf      (cand_conf),
    .cand_remaining (cand_remaining),
    .init_done      (stream_init_done),
    .busy           (stream_busy),
    .active         (stream_active),
    .ev_train_drop  (ev_train_drop),
    .ev_row_fetch   (ev_row_fetch),
    .clear          (stream_clear),
    .sbist_valid    (sbist_valid),
    .sbist_addr     (sbist_addr),
    .sbist_read     (sbist_read),
    .sbist_expect   (sbist_expect),
    .sbist_write    (sbist_write),
    .sbist_wdata    (sbist_wdata),
    .sbist_error    (sbist_error)
  );

  rce_prefetch u_prefetch (
    .clk           (stream_gclk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cand_valid    (cand_valid),
    .cand_la       (cand_la),
    .cand_ns       (cand_ns),
    .cand_stride   (cand_stride),
    .cand_conf     (cand_conf),
    .cand_remaining(cand_remaining),
    .cfg_pf_en     (cfg_pf_en),
    .cfg_pf_dist   (cfg_pf_dist),
    .cfg_pf_conf   (cfg_pf_conf),
    .enable        (ready),
    .probe_push    (probe_push),
    .probe_data    (probe_word),
    .probe_space   (probe_space),
    .ev_probe_drop (ev_probe_drop),
    .probe_wake    (probe_wake),
    .active        (prefetch_active)
  );

  // registers
  logic bist_start;
  logic regs_active;
  logic status_busy;

  rce_regs u_regs (
    .hclk         (hclk),
    .ahb_rst_n    (ahb_rst_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .clk          (clk),
    .gated_clk    (core_gclk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .init_busy    (init_busy),
    .init_end     (init_end),
    .bank_event   (bank_event),
    .ev_train_drop(ev_train_drop),
    .ev_row_fetch (ev_row_fetch),
    .ev_probe_drop(ev_probe_drop),
    .cfg_pf_en    (cfg_pf_en),
    .cfg_pf_dist  (cfg_pf_dist),
    .cfg_pf_conf  (cfg_pf_conf),
    .cfg_window   (cfg_window),
    .cfg_loaded   (cfg_loaded),
    .core_ready   (ready),
    .bist_busy    (status_busy),
    .bist_done    (mbist_done),
    .bist_fail    (mbist_fail),
    .bist_start   (bist_start),
    .active       (regs_active)
  );

  // MBIST start: the AHB register or a rising edge of mbist_en, held until initialization is done
  logic mbist_en_sync;
  logic mbist_en_seen;
  logic start_pending;
  logic start_request;

  rce_sync #(
    .WIDTH(1)
  ) u_mbist_en_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (mbist_en),
    .q    (mbist_en_sync)
  );

  assign start_request = bist_start | (mbist_en_sync & !mbist_en_seen);
  assign mbist_start = start_pending & init_complete & !mbist_busy;

  always_ff @(posedge core_gclk) begin
    if (!core_rst_n) begin
      mbist_en_seen <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      mbist_en_seen <= mbist_en_sync;
      if (mbist_start) begin
        start_pending <= 1'b0;
      end else if (start_request && !mbist_busy) begin
        start_pending <= 1'b1;
      end
    end
  end

  // quiet: nothing queued at the top, every bank idle with an empty PFT
  logic quiet;

  assign quiet = host_empty
               & (&dispatch_empty)
               & fill_path_empty
               & (&bank_idle)
               & (&bank_pft_empty)
               & !stream_busy;

  always_ff @(posedge core_gclk) begin
    if (!core_rst_n) begin
      all_quiet <= 1'b0;
    end else begin
      all_quiet <= quiet;
    end
  end

  rce_mbist u_mbist (
    .clk         (stream_gclk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (mbist_start),
    .quiesce     (mbist_quiesce),
    .run         (mbist_run),
    .all_quiet   (all_quiet),
    .bist_valid  (bist_valid),
    .bist_data   (bist_data),
    .bist_ready  (bank_bist_ready),
    .bist_error  (bank_bist_error),
    .sbist_valid (sbist_valid),
    .sbist_addr  (sbist_addr),
    .sbist_read  (sbist_read),
    .sbist_expect(sbist_expect),
    .sbist_write (sbist_write),
    .sbist_wdata (sbist_wdata),
    .sbist_error (sbist_error),
    .stream_clear(stream_clear),
    .busy        (mbist_busy),
    .done        (mbist_result_done),
    .fail        (mbist_result_fail)
  );

  // MBIST status, also the sources of the status crossings into hclk
  always_ff @(posedge core_gclk) begin
    if (!core_rst_n) begin
      status_busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      status_busy <= mbist_busy;
      mbist_done <= mbist_result_done;
      mbist_fail <= mbist_result_fail;
    end
  end

  // Root gate enable. The root gate's clock arrives early, so its enable comes from flops near it. Only the
  // wake terms, which change while the gate is closed (port registers, configuration requests and mbist_en),
  // reach it directly. The busy terms of the gated units and the banks act through the tail register: none of
  // them can rise out of four quiet cycles, because every piece of work arrives through a wake term first.
  logic       wake;
  logic       activity;
  logic [2:0] tail;

  assign wake = host_wake
              | fill_wake
              | regs_active
              | (mbist_en_sync != mbist_en_seen);

  assign activity = wake
                  | host_active
                  | fread_active
                  | !(&dispatch_empty)
                  | resp_active
                  | (|bank_resp_valid)
                  | (|bank_fread_valid)
                  | (|bank_probe_done)
                  | (|bank_event)
                  | !(&bank_idle)
                  | stream_busy
                  | cand_valid
                  | mbist_busy
                  | start_pending
                  | (ready != ready_next)
                  | (status_busy != mbist_busy)
                  | (mbist_done != mbist_result_done)
                  | (mbist_fail != mbist_result_fail);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tail <= 3'(TAIL_CYCLES);
    end else if (activity) begin
      tail <= 3'(TAIL_CYCLES);
    end else if (tail != 3'd0) begin
      tail <= tail - 3'd1;
    end
  end

  assign root_enable = !core_rst_n | init_busy | !ready | wake | (tail != 3'd0);

  // Unit gate enables. A dispatch gate opens while its queues or request register hold an op or a response
  // credit or fread credit is out, so that every returned credit and finished probe finds it open, and in
  // every cycle in which an op for its bank waits in the host head, the fill head or the prefetch target
  // register. The stream side's gate opens for a training event and while the stream detector, the prefetch
  // pipeline or MBIST is busy or holds a start. Only the three head terms come from far away, and each is a
  // decode of flops, because these gates clock as early as the root gate.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_dispatch_gate
    assign dispatch_enable[bank] = !core_rst_n
                                 | init_busy
                                 | !dispatch_empty[bank]
                                 | dispatch_credits_out[bank]
                                 | host_bank_wake[bank]
                                 | fill_bank_wake[bank]
                                 | probe_wake[bank];

    rce_clock_gate u_dispatch_gate (
      .clk        (clk),
      .enable     (dispatch_enable[bank]),
      .test_enable(scan_en),
      .gated_clk  (dispatch_gclk[bank])
    );
  end

  assign stream_enable = !core_rst_n
                       | init_busy
                       | train_valid
                       | stream_active
                       | prefetch_active
                       | mbist_busy
                       | stream_clear
                       | start_pending;

  rce_clock_gate u_stream_gate (
    .clk        (clk),
    .enable     (stream_enable),
    .test_enable(scan_en),
    .gated_clk  (stream_gclk)
  );

  // checks start after the first reset, because the power-up state before it is arbitrary
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // the gate never closes on pending work
  always_ff @(posedge clk) begin
    if (core_rst_n && checks_armed && !root_enable) begin
      assert (!activity) else $error("rce_top: root gate closed while active");
    end
  end

  // A unit gate is closed whenever the root gate is, which the idle stretches of every run test. An enable
  // term stuck at one shows here, since it costs only power.
  always_ff @(posedge clk) begin
    if (core_rst_n && checks_armed && !root_enable) begin
      assert (dispatch_enable == '0) else $error("rce_top: dispatch gate open in an idle cycle");
      assert (!stream_enable) else $error("rce_top: stream gate open in an idle cycle");
    end
  end

  // no transfer into or out of a unit behind a closed gate
  always_ff @(posedge clk) begin
    if (core_rst_n && checks_armed) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (!dispatch_enable[bank]) begin
          assert (!(inval_push[bank] || lookup_push[bank] || fill_push[bank] || probe_push[bank]))
            else $error("rce_top: push into dispatch %0d behind its closed gate", bank);
          assert (!(resp_credit_return[bank] || fread_credit_return[bank] || bank_probe_done[bank]))
            else $error("rce_top: credit returned to dispatch %0d behind its closed gate", bank);
          assert (!(bank_req_valid[bank] && bank_req_ready[bank]))
            else $error("rce_top: dispatch %0d issued behind its closed gate", bank);
        end
      end
      if (!stream_enable) begin
        assert (!mbist_busy) else $error("rce_top: MBIST busy behind the stream side's closed gate");
        assert (!(train_valid || stream_clear || mbist_start))
          else $error("rce_top: input to the stream side behind its closed gate");
        assert (!(cand_valid || probe_push != '0 || sbist_valid || bist_valid != '0))
          else $error("rce_top: transfer from the stream side behind its closed gate");
        assert (!(ev_train_drop || ev_row_fetch || ev_probe_drop))
          else $error("rce_top: event from the stream side behind its closed gate");
      end
    end
  end

endmodule
