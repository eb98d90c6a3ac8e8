// AHB-Lite slave and the hclk side of the register crossings. Writes complete with no wait state and
// reads with one, because the address phase is registered. Errors take the usual two cycles. CTRL lives
// here and is sent to the core by a four-phase handshake with held data, after hresetn, after every CTRL
// write and whenever the core reports that it has no configuration. Counter values are read straight from
// the core's held snapshot, and only while no snapshot handshake is in flight.
module rce_regs_ahb
  import rce_pkg::*;
#(
  parameter int NUM_COUNTERS = 16
) (
  input  logic                          hclk,
  input  logic                          ahb_rst_n,
  input  logic                          scan_en,
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hresp,
  output logic                          cfg_request,
  output logic                          held_pf_en,
  output logic [2:0]                    held_pf_dist,
  output logic [1:0]                    held_pf_conf,
  output logic [4:0]                    held_window,
  input  logic                          cfg_acknowledge,
  output logic                          snapshot_request,
  input  logic                          snapshot_acknowledge,
  input  logic [NUM_COUNTERS-1:0][31:0] count_snapshot,
  output logic                          bist_request,
  input  logic                          bist_acknowledge,
  input  logic                          core_running,
  input  logic                          core_ready,
  input  logic                          cfg_loaded,
  input  logic                          bist_busy,
  input  logic                          bist_done,
  input  logic                          bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h5243_4501;

  // crossings from the core
  // Neither synchronizer is reset by hresetn, so that after it a new request
  // waits for the core's real acknowledge and the status shows the core as it is.
  logic cfg_ack_sync;
  logic snapshot_ack_sync;
  logic bist_ack_sync;
  logic core_running_sync;
  logic core_ready_sync;
  logic cfg_loaded_sync;
  logic bist_busy_sync;
  logic bist_done_sync;
  logic bist_fail_sync;

  rce_sync #(
    .WIDTH(3)
  ) u_acknowledge_sync (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    ({cfg_acknowledge, snapshot_acknowledge, bist_acknowledge}),
    .q    ({cfg_ack_sync, snapshot_ack_sync, bist_ack_sync})
  );

  rce_sync #(
    .WIDTH(6)
  ) u_status_sync (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    ({core_running, core_ready, cfg_loaded, bist_busy, bist_done, bist_fail}),
    .q    ({core_running_sync, core_ready_sync, cfg_loaded_sync, bist_busy_sync, bist_done_sync, bist_fail_sync})
  );

  logic core_available;

  assign core_available = core_running_sync & core_ready_sync;

  // address phase decode
  logic       select;
  logic       word_access;
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_bist;
  logic       hit_snapshot;
  logic       hit_count;
  logic       access_error;

  assign select = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign hit_id = ahb_haddr[11:2] == 10'h000;
  assign hit_ctrl = ahb_haddr[11:2] == 10'h001;
  assign hit_status = ahb_haddr[11:2] == 10'h002;
  assign hit_bist = ahb_haddr[11:2] == 10'h003;
  assign hit_snapshot = ahb_haddr[11:2] == 10'h004;
  assign hit_count = ahb_haddr[11:6] == 6'b000100;

  assign access_error = !word_access
                      | !(hit_id | hit_ctrl | hit_status | hit_bist | hit_snapshot | hit_count)
                      | ((hit_bist | hit_snapshot | hit_count) & !core_available);

  // address phase registers
  logic                    access_id;
  logic                    access_ctrl;
  logic                    access_status;
  logic                    access_bist;
  logic                    access_snapshot;
  logic                    access_count;
  logic [NUM_COUNTERS-1:0] count_select;
  logic                    address_clk;

  rce_clock_gate u_gate_address (
    .clk        (hclk),
    .enable     (select | !ahb_rst_n),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!ahb_rst_n) begin
      access_id <= 1'b0;
      access_ctrl <= 1'b0;
      access_status <= 1'b0;
      access_bist <= 1'b0;
      access_snapshot <= 1'b0;
      access_count <= 1'b0;
      count_select <= '0;
    end else begin
      access_id <= hit_id;
      access_ctrl <= hit_ctrl;
      access_status <= hit_status;
      access_bist <= hit_bist;
      access_snapshot <= hit_snapshot;
      access_count <= hit_count;
      count_select <= hit_count ? NUM_COUNTERS'(1) << ahb_haddr[5:2] : '0;
    end
  end

  // transfer state
  typedef enum logic [2:0] {
    AHB_IDLE,
    AHB_WRITE,
    AHB_READ_WAIT,
    AHB_READ_DONE,
    AHB_ERROR_FIRST,
    AHB_ERROR_SECOND
  } ahb_state_t;

  ahb_state_t state;
  ahb_state_t state_next;
  logic       snapshot_busy;

  always_comb begin
    case (state)
      AHB_READ_WAIT: begin
        if (access_count && !core_available) begin
          state_next = AHB_ERROR_FIRST;
        end else if (access_count && snapshot_busy) begin
          state_next = AHB_READ_WAIT;
        end else begin
          state_next = AHB_READ_DONE;
        end
      end
      AHB_ERROR_FIRST: begin
        state_next = AHB_ERROR_SECOND;
      end
      default: begin
        if (!select) begin
          state_next = AHB_IDLE;
        end else if (access_error) begin
          state_next = AHB_ERROR_FIRST;
        end else if (ahb_hwrite) begin
          state_next = AHB_WRITE;
        end else begin
          state_next = AHB_READ_WAIT;
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      state <= AHB_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next != AHB_READ_WAIT) & (state_next != AHB_ERROR_FIRST);
      ahb_hresp <= (state_next == AHB_ERROR_FIRST) | (state_next == AHB_ERROR_SECOND);
    end
  end

  // register writes, in the data phase
  logic write_phase;
  logic ctrl_write;
  logic bist_write;
  logic snapshot_write;

  assign write_phase = state == AHB_WRITE;
  assign ctrl_write = write_phase & access_ctrl;
  assign bist_write = write_phase & access_bist & ahb_hwdata[0];
  assign snapshot_write = write_phase & access_snapshot & ahb_hwdata[0];

  // CTRL
  logic       ctrl_pf_en;
  logic [2:0] ctrl_pf_dist;
  logic [1:0] ctrl_pf_conf;
  logic [4:0] ctrl_window;
  logic       ctrl_clk;

  rce_clock_gate u_gate_ctrl (
    .clk        (hclk),
    .enable     (ctrl_write | !ahb_rst_n),
    .test_enable(scan_en),
    .gated_clk  (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!ahb_rst_n) begin
      ctrl_pf_en <= 1'b1;
      ctrl_pf_dist <= 3'd2;
      ctrl_pf_conf <= 2'd2;
      ctrl_window <= 5'd16;
    end else begin
      ctrl_pf_en <= ahb_hwdata[0];
      ctrl_pf_dist <= ahb_hwdata[3:1];
      ctrl_pf_conf <= ahb_hwdata[5:4];
      ctrl_window <= ahb_hwdata[12:8];
    end
  end

  // configuration send
  // the held copy has no reset, so it stays still while hresetn cuts a handshake short
  logic send_pending;
  logic send_start;

  assign send_start = ahb_rst_n & !cfg_request & !cfg_ack_sync & (send_pending | !cfg_loaded_sync);

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      send_pending <= 1'b1;
      cfg_request <= 1'b0;
    end else begin
      if (ctrl_write) begin
        send_pending <= 1'b1;
      end else if (send_start) begin
        send_pending <= 1'b0;
      end
      if (send_start) begin
        cfg_request <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (send_start) begin
      held_pf_en <= ctrl_pf_en;
      held_pf_dist <= ctrl_pf_dist;
      held_pf_conf <= ctrl_pf_conf;
      held_window <= ctrl_window;
    end
  end

  // snapshot request
  logic snapshot_pending;
  logic snapshot_start;

  assign snapshot_start = snapshot_pending & !snapshot_request & !snapshot_ack_sync;
  assign snapshot_busy = snapshot_pending | snapshot_request | snapshot_ack_sync;

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      snapshot_pending <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (snapshot_write) begin
        snapshot_pending <= 1'b1;
      end else if (snapshot_start) begin
        snapshot_pending <= 1'b0;
      end
      if (snapshot_start) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_ack_sync) begin
        snapshot_request <= 1'b0;
      end
    end
  end

  // BIST start request
  logic bist_in_flight;

  assign bist_in_flight = bist_request | bist_ack_sync;

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      bist_request <= 1'b0;
    end else begin
      if (bist_write && !bist_in_flight) begin
        bist_request <= 1'b1;
      end else if (bist_ack_sync) begin
        bist_request <= 1'b0;
      end
    end
  end

  // read data
  // a start still crossing to the core already shows as busy, so software never sees the old DONE
  logic [5:0]  status;
  logic [31:0] read_value;
  logic        read_load;
  logic        read_clk;

  assign status = {snapshot_busy,
                   !core_running_sync,
                   bist_fail_sync & !bist_in_flight,
                   bist_done_sync & !bist_in_flight,
                   bist_busy_sync | bist_in_flight,
                   core_ready_sync};

  always_comb begin
    read_value = '0;
    if (access_id) begin
      read_value = ID_VALUE;
    end
    if (access_ctrl) begin
      read_value = {19'd0, ctrl_window, 2'b00, ctrl_pf_conf, ctrl_pf_dist, ctrl_pf_en};
    end
    if (access_status) begin
      read_value = {26'd0, status};
    end
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      if (count_select[counter]) begin
        read_value = read_value | count_snapshot[counter];
      end
    end
  end

  assign read_load = (state == AHB_READ_WAIT) & (state_next == AHB_READ_DONE);

  rce_clock_gate u_gate_read (
    .clk        (hclk),
    .enable     (read_load | !ahb_rst_n),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!ahb_rst_n) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
