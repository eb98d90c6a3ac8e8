// MBIST controller. A start first quiesces the block until every queue, bank and the stream detector are
// quiet, then runs March C- over bank addresses 0 to 255, with the stream rows 0 to 63 tested in the same steps
// whenever the address is below 64. Each step is offered to all four banks at once, and the next waits until
// every bank has taken it, so the banks stay in lock-step on their issue grid. Mismatches arrive a few cycles
// after their step, so we wait for the pipelines to drain before done.
//
// A bank's bist_valid opens the bank's root clock gate, whose clock arrives early, so every bist_valid and the
// stream's sbist_valid leave flops: a step is offered from a per-bank register that holds until the bank takes
// it, and no valid depends on the banks' bist_ready in the same cycle.
module rce_mbist
  import rce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  output logic                  quiesce,
  output logic                  run,
  input  logic                  all_quiet,
  output logic [NUM_BANKS-1:0]  bist_valid,
  output logic [BIST_WIDTH-1:0] bist_data,
  input  logic [NUM_BANKS-1:0]  bist_ready,
  input  logic [NUM_BANKS-1:0]  bist_error,
  output logic                  sbist_valid,
  output logic [5:0]            sbist_addr,
  output logic                  sbist_read,
  output logic                  sbist_expect,
  output logic                  sbist_write,
  output logic                  sbist_wdata,
  input  logic                  sbist_error,
  output logic                  stream_clear,
  output logic                  busy,
  output logic                  done,
  output logic                  fail
);

  // all_quiet must hold this long before the March starts, to cover ops still between the host port
  // registers and the dispatch queues when quiesce rose
  localparam int SETTLE_CYCLES = 4;
  // covers the bank's compare in B3 and the stream's compare two cycles after its step
  localparam int DRAIN_CYCLES = 16;
  // An element can start on the address where the previous one ended (up then down at 255, down then up at
  // 0). The bank writes in B4, three cycles after the read of the next step, so we leave a gap between
  // elements to keep that read behind the write.
  localparam int ELEMENT_GAP = 3;
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_QUIESCE,
    BIST_MARCH,
    BIST_DRAIN
  } bist_state_t;

  bist_state_t state;
  logic [2:0]  element;
  logic [7:0]  address;
  logic [3:0]  count;
  logic        element_read;
  logic        element_expect;
  logic        element_write;
  logic        element_wdata;
  logic        element_down;
  logic        last_address;
  logic        launch;
  logic        step;
  logic [NUM_BANKS-1:0] pending;
  logic        settled;
  logic        drained;
  logic        control_clk;

  // March C- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign element_read = element != 3'd0;
  assign element_expect = (element == 3'd2) | (element == 3'd4);
  assign element_write = element != 3'd5;
  assign element_wdata = (element == 3'd1) | (element == 3'd3);
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign last_address = element_down ? (address == 8'd0) : (address == 8'hFF);

  // a step is offered when no bank holds one and the element gap has passed, and completes in the cycle in
  // which the last bank that holds it takes it
  assign launch = (state == BIST_MARCH) & (pending == '0) & (count == 4'd0);
  assign step = (pending != '0) & ((pending & ~bist_ready) == '0);
  assign settled = count == 4'(SETTLE_CYCLES - 1);
  assign drained = count == 4'(DRAIN_CYCLES - 1);

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      stream_clear <= 1'b0;
    end else begin
      stream_clear <= 1'b0;
      case (state)
        BIST_IDLE: begin
          if (start) begin
            state <= BIST_QUIESCE;
          end
        end
        BIST_QUIESCE: begin
          if (all_quiet && settled) begin
            state <= BIST_MARCH;
          end
        end
        BIST_MARCH: begin
          if (step && last_address && element == 3'(LAST_ELEMENT)) begin
            state <= BIST_DRAIN;
          end
        end
        default: begin
          if (drained) begin
            state <= BIST_IDLE;
            stream_clear <= 1'b1;
          end
        end
      endcase
    end
  end

  rce_clock_gate u_gate_control (
    .clk        (clk),
    .enable     (!rst_n | start | (state != BIST_IDLE)),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  // address, element and counter
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      element <= '0;
      address <= '0;
      count <= '0;
    end else begin
      case (state)
        BIST_IDLE: begin
          element <= '0;
          address <= '0;
          count <= '0;
        end
        BIST_QUIESCE: begin
          count <= all_quiet ? count + 4'd1 : 4'd0;
          if (all_quiet && settled) begin
            count <= '0;
          end
        end
        BIST_MARCH: begin
          if (step) begin
            if (!last_address) begin
              address <= element_down ? address - 8'd1 : address + 8'd1;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? 8'hFF : 8'h00;
              count <= (element == 3'(LAST_ELEMENT)) ? 4'd0 : 4'(ELEMENT_GAP);
            end
          end else if (count != 4'd0) begin
            count <= count - 4'd1;
          end
        end
        default: begin
          count <= count + 4'd1;
        end
      endcase
    end
  end

  // step offers: one register per bank, and the stream's one-cycle strobe
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      pending <= '0;
      sbist_valid <= 1'b0;
    end else begin
      if (launch) begin
        pending <= '1;
      end else begin
        pending <= pending & ~bist_ready;
      end
      sbist_valid <= launch & (address[7:6] == 2'b00);
    end
  end

  // result
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (state == BIST_IDLE) begin
      if (start) begin
        done <= 1'b0;
        fail <= 1'b0;
      end
    end else begin
      if ((|bist_error) || sbist_error) begin
        fail <= 1'b1;
      end
      if (state == BIST_DRAIN && drained) begin
        done <= 1'b1;
      end
    end
  end

  assign busy = state != BIST_IDLE;
  assign quiesce = state != BIST_IDLE;
  assign run = (state == BIST_MARCH) | (state == BIST_DRAIN);

  // step to banks and stream
  always_comb begin
    bist_valid = pending;
    bist_data = '0;
    bist_data[BI_ADDR_LSB +: 8] = address;
    bist_data[BI_READ_BIT] = element_read;
    bist_data[BI_EXPECT_BIT] = element_expect;
    bist_data[BI_WRITE_BIT] = element_write;
    bist_data[BI_WDATA_BIT] = element_wdata;
    sbist_addr = address[5:0];
    sbist_read = element_read;
    sbist_expect = element_expect;
    sbist_write = element_write;
    sbist_wdata = element_wdata;
  end

endmodule
