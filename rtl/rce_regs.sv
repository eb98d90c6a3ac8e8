// Registers: the AHB side, the event counters and the core side of the register crossings. The core side
// answers three four-phase handshakes from hclk: configuration (captured from the held copy), counter
// snapshot and BIST start. Each acknowledge simply follows its synchronized request, and the action takes
// place on the rising edge of the request. A BIST start that reaches a core that is not ready is dropped.
module rce_regs
  import rce_pkg::*;
(
  input  logic                                 hclk,
  input  logic                                 ahb_rst_n,
  input  logic                                 ahb_hsel,
  input  logic [11:0]                          ahb_haddr,
  input  logic [1:0]                           ahb_htrans,
  input  logic                                 ahb_hwrite,
  input  logic [2:0]                           ahb_hsize,
  input  logic [31:0]                          ahb_hwdata,
  input  logic                                 ahb_hready,
  output logic                                 ahb_hreadyout,
  output logic [31:0]                          ahb_hrdata,
  output logic                                 ahb_hresp,
  input  logic                                 clk,
  input  logic                                 gated_clk,
  input  logic                                 core_rst_n,
  input  logic                                 scan_en,
  input  logic                                 init_busy,
  input  logic                                 init_end,
  input  logic [NUM_BANKS-1:0][BANK_EVENTS-1:0] bank_event,
  input  logic                                 ev_train_drop,
  input  logic                                 ev_row_fetch,
  input  logic                                 ev_probe_drop,
  output logic                                 cfg_pf_en,
  output logic [2:0]                           cfg_pf_dist,
  output logic [1:0]                           cfg_pf_conf,
  output logic [4:0]                           cfg_window,
  output logic                                 cfg_loaded,
  input  logic                                 core_ready,
  input  logic                                 bist_busy,
  input  logic                                 bist_done,
  input  logic                                 bist_fail,
  output logic                                 bist_start,
  output logic                                 active
);

  localparam int NUM_COUNTERS = 16;

  logic                          cfg_request;
  logic                          held_pf_en;
  logic [2:0]                    held_pf_dist;
  logic [1:0]                    held_pf_conf;
  logic [4:0]                    held_window;
  logic                          cfg_acknowledge;
  logic                          snapshot_request;
  logic                          snapshot_acknowledge;
  logic                          bist_request;
  logic                          bist_acknowledge;
  logic [NUM_COUNTERS-1:0][31:0] count_snapshot;
  logic                          counters_active;

  // AHB side
  rce_regs_ahb #(
    .NUM_COUNTERS(NUM_COUNTERS)
  ) u_ahb (
    .hclk                (hclk),
    .ahb_rst_n           (ahb_rst_n),
    .scan_en             (scan_en),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .cfg_request         (cfg_request),
    .held_pf_en          (held_pf_en),
    .held_pf_dist        (held_pf_dist),
    .held_pf_conf        (held_pf_conf),
    .held_window         (held_window),
    .cfg_acknowledge     (cfg_acknowledge),
    .snapshot_request    (snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .count_snapshot      (count_snapshot),
    .bist_request        (bist_request),
    .bist_acknowledge    (bist_acknowledge),
    .core_running        (core_rst_n),
    .core_ready          (core_ready),
    .cfg_loaded          (cfg_loaded),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail)
  );

  // requests into the core clock
  logic cfg_request_sync;
  logic snapshot_request_sync;
  logic bist_request_sync;

  rce_sync #(
    .WIDTH(3)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    ({cfg_request, snapshot_request, bist_request}),
    .q    ({cfg_request_sync, snapshot_request_sync, bist_request_sync})
  );

  // core side of the handshakes
  logic cfg_capture;
  logic snapshot_take;

  assign cfg_capture = cfg_request_sync & !cfg_acknowledge;
  assign snapshot_take = snapshot_request_sync & !snapshot_acknowledge;
  assign bist_start = bist_request_sync & !bist_acknowledge & core_ready;

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      cfg_acknowledge <= 1'b0;
      snapshot_acknowledge <= 1'b0;
      bist_acknowledge <= 1'b0;
      cfg_loaded <= 1'b0;
      cfg_pf_en <= 1'b1;
      cfg_pf_dist <= 3'd2;
      cfg_pf_conf <= 2'd2;
      cfg_window <= 5'd16;
    end else begin
      cfg_acknowledge <= cfg_request_sync;
      snapshot_acknowledge <= snapshot_request_sync;
      bist_acknowledge <= bist_request_sync;
      if (cfg_capture) begin
        cfg_loaded <= 1'b1;
        cfg_pf_en <= held_pf_en;
        cfg_pf_dist <= held_pf_dist;
        cfg_pf_conf <= held_pf_conf;
        cfg_window <= held_window;
      end
    end
  end

  // counters
  rce_counters #(
    .NUM_COUNTERS(NUM_COUNTERS)
  ) u_counters (
    .clk          (gated_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .init_busy    (init_busy),
    .init_end     (init_end),
    .bank_event   (bank_event),
    .ev_train_drop(ev_train_drop),
    .ev_row_fetch (ev_row_fetch),
    .ev_probe_drop(ev_probe_drop),
    .snapshot_take(snapshot_take),
    .snapshot     (count_snapshot),
    .active       (counters_active)
  );

  assign active = (cfg_request_sync != cfg_acknowledge)
                | (snapshot_request_sync != snapshot_acknowledge)
                | (bist_request_sync != bist_acknowledge)
                | counters_active;

endmodule
