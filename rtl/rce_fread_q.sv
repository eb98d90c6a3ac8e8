// Speculative read queue and fill router. Each bank's flash-read requests wait in a small buffer and leave
// round-robin through the fread_ output register. A request also waits until every response its bank
// produced before it has been accepted at resp_, so the controller never writes new flash data into a slot
// that an earlier response still points at. Each entry counts those responses down as resp_ accepts them.
// Fill completions enter through a port register with a skid and go to the fill queue of the bank they name.
// The fill port registers run on port_clk, the ungated clock, through their own gates.
module rce_fread_q
  import rce_pkg::*;
#(
  parameter int BUFFER_DEPTH = 2
) (
  input  logic                                  clk,
  input  logic                                  port_clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  init_busy,
  input  logic [NUM_BANKS-1:0]                  bank_fread_valid,
  input  logic [NUM_BANKS-1:0][FREAD_WIDTH-1:0] bank_fread_data,
  input  logic [NUM_BANKS-1:0]                  bank_resp_valid,
  input  logic [NUM_BANKS-1:0]                  resp_accepted,
  output logic                                  fread_valid,
  input  logic                                  fread_ready,
  output logic [FREAD_WIDTH-1:0]                fread_data,
  output logic [NUM_BANKS-1:0]                  credit_return,
  input  logic                                  fill_accept_enable,
  input  logic                                  fill_valid,
  output logic                                  fill_ready,
  input  logic [FILL_WIDTH-1:0]                 fill_data,
  input  logic [NUM_BANKS-1:0]                  fill_space,
  output logic [NUM_BANKS-1:0]                  fill_push,
  output logic [FILL_WIDTH-FL_ENTRY_LSB-1:0]    fill_word,
  output logic                                  fill_empty,
  output logic                                  active,
  output logic                                  wake,
  output logic [NUM_BANKS-1:0]                  fill_bank_wake
);

  // DEPTH is a power of two, at least 2
  localparam int INDEX_BITS = $clog2(BUFFER_DEPTH);
  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);
  // responses of one bank produced and not yet accepted: 4 buffered, 2 in the response output stage and
  // 1 whose accepted pulse is still in its register
  localparam int WAIT_BITS = 3;

  logic [NUM_BANKS-1:0]                  head_ready;
  logic [NUM_BANKS-1:0][FREAD_WIDTH-1:0] head_data;
  logic [NUM_BANKS-1:0]                  pop;
  logic [NUM_BANKS-1:0]                  buffer_used;

  // bank buffers
  // checks start after the first reset, because the power-up state before it is arbitrary
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_buffer
    logic [INDEX_BITS-1:0]                   write_index;
    logic [INDEX_BITS-1:0]                   read_index;
    logic [COUNT_BITS-1:0]                   count;
    logic [WAIT_BITS-1:0]                    outstanding;
    logic [WAIT_BITS-1:0]                    outstanding_next;
    logic [BUFFER_DEPTH-1:0][WAIT_BITS-1:0]  wait_count;
    logic [BUFFER_DEPTH-1:0][FREAD_WIDTH-1:0] slot_data;

    assign outstanding_next = outstanding
                            + WAIT_BITS'(bank_resp_valid[bank])
                            - WAIT_BITS'(resp_accepted[bank]);

    // A pop needs an entry, so the gate takes the count instead of the late pop.
    logic control_clk;

    rce_clock_gate u_gate_control (
      .clk        (clk),
      .enable     (bank_fread_valid[bank] | (count != '0) | bank_resp_valid[bank] | resp_accepted[bank]
                   | !rst_n | init_busy),
      .test_enable(scan_en),
      .gated_clk  (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        write_index <= '0;
        read_index <= '0;
        count <= '0;
        outstanding <= '0;
        wait_count <= '0;
      end else begin
        outstanding <= outstanding_next;
        count <= count + COUNT_BITS'(bank_fread_valid[bank]) - COUNT_BITS'(pop[bank]);
        write_index <= write_index + INDEX_BITS'(bank_fread_valid[bank]);
        read_index <= read_index + INDEX_BITS'(pop[bank]);
        for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
          if (bank_fread_valid[bank] && write_index == INDEX_BITS'(slot)) begin
            wait_count[slot] <= outstanding_next;
          end else if (resp_accepted[bank] && wait_count[slot] != '0) begin
            wait_count[slot] <= wait_count[slot] - 1'b1;
          end
        end
      end
    end

    for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_slot
      logic                   slot_load;
      logic                   slot_clk;
      logic [FREAD_WIDTH-1:0] value;

      assign slot_load = bank_fread_valid[bank] & (write_index == INDEX_BITS'(slot));

      rce_clock_gate u_gate (
        .clk        (clk),
        .enable     (slot_load | !rst_n | init_busy),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= bank_fread_data[bank];
      end

      assign slot_data[slot] = value;
    end

    assign head_ready[bank] = (count != '0) & (wait_count[read_index] == '0);
    assign head_data[bank] = slot_data[read_index];
    assign buffer_used[bank] = (count != '0) | (outstanding != '0);

    // fread credits in rce_dispatch bound the buffer, and the response credits bound the count
    always @(posedge clk) begin
      if (rst_n && checks_armed) begin
        assert (!(bank_fread_valid[bank] && !pop[bank] && count == COUNT_BITS'(BUFFER_DEPTH)))
          else $error("rce_fread_q: fread buffer overflow");
        assert (!(bank_resp_valid[bank] && !resp_accepted[bank] && (&outstanding)))
          else $error("rce_fread_q: outstanding response count overflow");
      end
    end
  end

  // round-robin grant among released heads
  logic [1:0]           last_bank;
  logic [1:0]           grant_bank;
  logic [NUM_BANKS-1:0] grant;
  logic                 any_ready;

  always_comb begin
    grant_bank = last_bank;
    for (int offset = NUM_BANKS; offset >= 1; offset--) begin
      if (head_ready[2'(last_bank + 2'(offset))]) begin
        grant_bank = 2'(last_bank + 2'(offset));
      end
    end
  end

  assign any_ready = |head_ready;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      grant[bank] = any_ready & (grant_bank == 2'(bank));
    end
  end

  // output register
  logic                   advance;
  logic                   load;
  logic                   out_clk;
  logic [FREAD_WIDTH-1:0] granted_head;

  assign advance = !fread_valid | fread_ready;
  assign load = advance & any_ready;
  assign pop = load ? grant : '0;

  always_comb begin
    granted_head = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      granted_head = granted_head | (grant[bank] ? head_data[bank] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fread_valid <= 1'b0;
      last_bank <= 2'd3;
      credit_return <= '0;
    end else begin
      fread_valid <= load | (fread_valid & !fread_ready);
      if (load) begin
        last_bank <= grant_bank;
      end
      credit_return <= pop;
    end
  end

  rce_clock_gate u_gate_out (
    .clk        (clk),
    .enable     (load | !rst_n | init_busy),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      fread_data <= '0;
    end else begin
      fread_data <= granted_head;
    end
  end

  // fill port registers
  logic                  fill_head_valid;
  logic                  fill_skid_valid;
  logic [FILL_WIDTH-1:0] fill_head;
  logic [FILL_WIDTH-1:0] fill_skid;
  logic                  fill_take;
  logic [1:0]            fill_bank;
  logic                  fill_head_pop;
  logic                  fill_head_free;
  logic                  fill_head_from_skid;
  logic                  fill_head_from_port;
  logic                  fill_skid_from_port;
  logic                  fill_ready_next;

  assign fill_take = fill_valid & fill_ready;
  assign fill_bank = fill_head[FL_BANK_LSB +: 2];
  assign fill_head_pop = fill_head_valid & fill_space[fill_bank];
  assign fill_head_free = !fill_head_valid | fill_head_pop;
  assign fill_head_from_skid = fill_head_free & fill_skid_valid;
  assign fill_head_from_port = fill_head_free & !fill_skid_valid & fill_take;
  assign fill_skid_from_port = !fill_head_free & fill_take;
  assign fill_ready_next = fill_accept_enable
                         & !fill_skid_from_port
                         & !(fill_skid_valid & !fill_head_from_skid);

  // fill control gate
  // With no fill at the port and the head and skid empty, only a change of fill_accept_enable moves these flops.
  logic fill_control_enable;
  logic fill_control_clk;

  assign fill_control_enable = fill_valid
                             | fill_head_valid
                             | fill_skid_valid
                             | (fill_ready != fill_accept_enable)
                             | !rst_n
                             | init_busy;

  rce_clock_gate u_gate_fill_control (
    .clk        (port_clk),
    .enable     (fill_control_enable),
    .test_enable(scan_en),
    .gated_clk  (fill_control_clk)
  );

  always_ff @(posedge fill_control_clk) begin
    if (!rst_n) begin
      fill_head_valid <= 1'b0;
      fill_skid_valid <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      fill_head_valid <= fill_head_from_skid | fill_head_from_port | (fill_head_valid & !fill_head_pop);
      fill_skid_valid <= fill_skid_from_port | (fill_skid_valid & !fill_head_from_skid);
      fill_ready <= fill_ready_next;
    end
  end

  logic fill_head_clk;
  logic fill_skid_clk;

  rce_clock_gate u_gate_fill_head (
    .clk        (port_clk),
    .enable     (fill_head_from_skid | fill_head_from_port | !rst_n | init_busy),
    .test_enable(scan_en),
    .gated_clk  (fill_head_clk)
  );

  rce_clock_gate u_gate_fill_skid (
    .clk        (port_clk),
    .enable     (fill_skid_from_port | !rst_n | init_busy),
    .test_enable(scan_en),
    .gated_clk  (fill_skid_clk)
  );

  always_ff @(posedge fill_head_clk) begin
    fill_head <= fill_skid_valid ? fill_skid : fill_data;
  end

  always_ff @(posedge fill_skid_clk) begin
    fill_skid <= fill_data;
  end

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      fill_push[bank] = fill_head_pop & (fill_bank == 2'(bank));
    end
  end

  assign fill_word = fill_head[FILL_WIDTH-1:FL_ENTRY_LSB];
  assign fill_empty = !fill_head_valid & !fill_skid_valid;

  // flops only, because this keeps the top's root gate open
  assign active = (|buffer_used)
                | fread_valid
                | (|credit_return)
                | (|bank_fread_valid)
                | (|resp_accepted)
                | !fill_empty;

  // fill port registers only, for the top's root gate
  assign wake = !fill_empty;

  // the fill head holds a completion for the bank, for the dispatch gates
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      fill_bank_wake[bank] = fill_head_valid & (fill_bank == 2'(bank));
    end
  end

endmodule
