// Stream detector. Training events wait in a four-entry queue and are served from two row buffers, each
// holding one namespace's eight streams. A namespace in neither buffer costs a read of its row from the two
// stream macros and, when the replaced buffer is dirty, a write-back of the old row. An event is processed
// in two stages: we take the eight distances to the streams' last lines in the first, and choose and update
// a stream in the second.
module rce_stream
  import rce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        train_valid,
  input  logic [33:0] train_la,
  input  logic [5:0]  train_ns,
  input  logic [15:0] train_remaining,
  input  logic [4:0]  cfg_window,
  output logic        cand_valid,
  output logic [33:0] cand_la,
  output logic [5:0]  cand_ns,
  output logic [7:0]  cand_stride,
  output logic [1:0]  cand_conf,
  output logic [15:0] cand_remaining,
  output logic        init_done,
  output logic        busy,
  output logic        active,
  output logic        ev_train_drop,
  output logic        ev_row_fetch,
  input  logic        clear,
  input  logic        sbist_valid,
  input  logic [5:0]  sbist_addr,
  input  logic        sbist_read,
  input  logic        sbist_expect,
  input  logic        sbist_write,
  input  logic        sbist_wdata,
  output logic        sbist_error
);

  localparam int STREAM_BITS = 49;
  localparam int BUFFER_BITS = STREAMS_PER_NS * STREAM_BITS;
  localparam int SLOT_BITS = 64;
  localparam int ROW_BITS = STREAMS_PER_NS * SLOT_BITS;
  localparam int HALF_BITS = ROW_BITS / 2;
  localparam int FIFO_DEPTH = 4;
  localparam int EVENT_BITS = 57;

  // macro initialization
  logic       init_active;
  logic [5:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 6'd1;
      if (&init_row) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // training queue
  wire  [FIFO_DEPTH*EVENT_BITS-1:0] fifo_words;
  logic [FIFO_DEPTH-1:0]            fifo_load;
  logic [FIFO_DEPTH-1:0]            fifo_select;
  logic [1:0]                       fifo_write;
  logic [1:0]                       fifo_read;
  logic [2:0]                       fifo_count;
  logic [EVENT_BITS-1:0]            head;
  logic                             head_valid;
  logic [33:0]                      head_la;
  logic [5:0]                       head_ns;
  logic                             fifo_pop;
  logic                             fifo_push;
  logic                             train_drop;
  logic [NUM_NAMESPACES-1:0]        dropped;
  logic                             mark;

  assign head_valid = fifo_count != 3'd0;
  assign head_la = head[33:0];
  assign head_ns = head[39:34];
  assign mark = dropped[train_ns];
  assign fifo_push = train_valid & !clear & ((fifo_count != 3'd4) | fifo_pop);
  assign train_drop = train_valid & !clear & !fifo_push;
  assign fifo_load = {FIFO_DEPTH{fifo_push}} & (FIFO_DEPTH'(1) << fifo_write);
  assign fifo_select = FIFO_DEPTH'(1) << fifo_read;

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_fifo
    logic                  entry_clk;
    logic [EVENT_BITS-1:0] entry_q;

    rce_clock_gate u_gate (
      .clk        (clk),
      .enable     (!rst_n | init_active | fifo_load[k]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {mark, train_remaining, train_ns, train_la};
    end

    assign fifo_words[k * EVENT_BITS +: EVENT_BITS] = entry_q;
  end

  always_comb begin
    head = '0;
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      head = head | ({EVENT_BITS{fifo_select[k]}} & fifo_words[k * EVENT_BITS +: EVENT_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'b00, fifo_push} - {2'b00, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_train_drop <= 1'b0;
    end else begin
      ev_train_drop <= train_drop;
    end
  end

  // dropped flags
  // A drop marks the namespace, and the next event of that namespace to enter the queue carries the mark.
  // Events queued ahead of the drop are processed as usual, so the mark lands on the first event after the
  // gap and no stride is learned across it.
  logic dropped_clk;

  rce_clock_gate u_gate_dropped (
    .clk        (clk),
    .enable     (!rst_n | init_active | clear | train_drop | (fifo_push & mark)),
    .test_enable(scan_en),
    .gated_clk  (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (!rst_n || clear) begin
      dropped <= '0;
    end else if (train_drop) begin
      dropped[train_ns] <= 1'b1;
    end else if (fifo_push) begin
      dropped[train_ns] <= 1'b0;
    end
  end

  // row buffers
  wire  [2*BUFFER_BITS-1:0]    buffer_rows;
  logic [11:0]                 buffer_ns;
  logic [1:0]                  buffer_valid;
  logic [1:0]                  buffer_dirty;
  logic                        recent;
  logic [1:0]                  buffer_hit;
  logic [1:0]                  buffer_load;
  logic [2*STREAMS_PER_NS-1:0] buffer_update;
  logic [1:0]                  buffer_write;
  logic [BUFFER_BITS-1:0]      buffer_next;
  logic [BUFFER_BITS-1:0]      port_row;
  logic [ROW_BITS-1:0]         table_rdata;
  logic [BUFFER_BITS-1:0]      table_row;
  logic [BUFFER_BITS-1:0]      row_next;
  logic                        victim;
  logic                        fetch_start;
  logic                        fetch_capture;
  (* keep *)
  logic                        fetch_buffer;
  logic                        fetch_old_valid;
  logic                        fetch_writeback;
  logic                        stage1_valid;
  logic                        stage1_buffer;
  logic                        stage2_valid;
  (* keep *)
  logic                        stage2_buffer;

  logic [STREAMS_PER_NS-1:0]      fetch_buffer_copy;
  logic [STREAMS_PER_NS-1:0]      stage2_buffer_copy;
  logic [STREAMS_PER_NS-1:0]      bist_write_copy;
  logic [STREAMS_PER_NS-1:0]      bist_wdata_copy;
  logic [STREAMS_PER_NS-1:0]      stream_writeback;
  logic [1:0][STREAMS_PER_NS-1:0] stream_load;
  logic [1:0][STREAMS_PER_NS-1:0] stream_write;
  logic [1:0][STREAMS_PER_NS-1:0] stream_select;
  logic [STREAMS_PER_NS-1:0]      stream_ones;

  assign buffer_hit[0] = buffer_valid[0] & (buffer_ns[5:0] == head_ns);
  assign buffer_hit[1] = buffer_valid[1] & (buffer_ns[11:6] == head_ns);
  assign fifo_pop = head_valid & (|buffer_hit);
  assign buffer_load[0] = fetch_capture & !fetch_buffer;
  assign buffer_load[1] = fetch_capture & fetch_buffer;

  always_comb begin
    for (int s = 0; s < STREAMS_PER_NS; s++) begin
      table_row[s * STREAM_BITS +: STREAM_BITS] = table_rdata[s * SLOT_BITS +: STREAM_BITS];
    end
  end

  // A capture never meets a stage 2 update, because a fetch only starts with stage 1 empty. Both buffers
  // therefore load from one AND-OR select.
  assign buffer_next = ({BUFFER_BITS{fetch_capture}} & table_row) | ({BUFFER_BITS{stage2_valid}} & row_next);

  // A stage 2 update opens the gates of all eight streams of its buffer, because the gate clocks well ahead
  // of the update logic's flops and the per-stream change flags come too late for it. An unchanged stream
  // reloads its own value (checked below).
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar s = 0; s < STREAMS_PER_NS; s++) begin : g_stream
      logic                   stream_clk;
      logic [STREAM_BITS-1:0] stream_q;

      rce_clock_gate u_gate (
        .clk        (clk),
        .enable     (!rst_n | init_active | stream_load[b][s] | stream_write[b][s]),
        .test_enable(scan_en),
        .gated_clk  (stream_clk)
      );

      always_ff @(posedge stream_clk) begin
        stream_q <= buffer_next[s * STREAM_BITS +: STREAM_BITS];
      end

      assign buffer_rows[(b * STREAMS_PER_NS + s) * STREAM_BITS +: STREAM_BITS] = stream_q;
    end
  end

  logic ns_clk;

  rce_clock_gate u_gate_ns (
    .clk        (clk),
    .enable     (!rst_n | init_active | fetch_capture),
    .test_enable(scan_en),
    .gated_clk  (ns_clk)
  );

  always_ff @(posedge ns_clk) begin
    if (buffer_load[0]) begin
      buffer_ns[5:0] <= head_ns;
    end
    if (buffer_load[1]) begin
      buffer_ns[11:6] <= head_ns;
    end
  end

  // row fetch
  // The new row is read in the cycle the miss is seen and captured in the next one. The old row of the
  // same buffer is written back in the capture cycle, because the read data is taken before that edge and
  // the buffer holds the old row until it.
  always_comb begin
    if (!buffer_valid[0]) begin
      victim = 1'b0;
    end else if (!buffer_valid[1]) begin
      victim = 1'b1;
    end else begin
      victim = !recent;
    end
  end

  assign fetch_start = !fetch_capture & head_valid & !(|buffer_hit) & !stage1_valid & init_done;
  assign fetch_writeback = fetch_capture & fetch_old_valid & buffer_dirty[fetch_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fetch_capture <= 1'b0;
      fetch_buffer <= 1'b0;
      fetch_old_valid <= 1'b0;
    end else begin
      fetch_capture <= fetch_start;
      if (fetch_start) begin
        fetch_buffer <= victim;
        fetch_old_valid <= buffer_valid[victim];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      buffer_valid <= '0;
      buffer_dirty <= '0;
      recent <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fetch_start && victim == b[0]) begin
          buffer_valid[b] <= 1'b0;
        end
        if (buffer_load[b]) begin
          buffer_valid[b] <= 1'b1;
          buffer_dirty[b] <= 1'b0;
        end
        if (|buffer_update[b * STREAMS_PER_NS +: STREAMS_PER_NS]) begin
          buffer_dirty[b] <= 1'b1;
        end
      end
      if (fifo_pop) begin
        recent <= buffer_hit[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_row_fetch <= 1'b0;
    end else begin
      ev_row_fetch <= fetch_start;
    end
  end

  // row port
  // One select serves stage 2 and the write-back, which never fall in the same cycle. During a BIST write
  // it carries the all-ones or all-zeros word to the macros. Each stream takes its selects from copies of its
  // own (see select copies below).
  always_comb begin
    for (int s = 0; s < STREAMS_PER_NS; s++) begin
      stream_writeback[s] = fetch_capture & fetch_old_valid & buffer_dirty[fetch_buffer_copy[s]];
      stream_ones[s] = bist_write_copy[s] & bist_wdata_copy[s];
      stream_load[0][s] = fetch_capture & !fetch_buffer_copy[s];
      stream_load[1][s] = fetch_capture & fetch_buffer_copy[s];
      stream_write[0][s] = stage2_valid & !stage2_buffer_copy[s];
      stream_write[1][s] = stage2_valid & stage2_buffer_copy[s];
      stream_select[0][s] = stream_write[0][s] | (stream_writeback[s] & !fetch_buffer_copy[s]);
      stream_select[1][s] = stream_write[1][s] | (stream_writeback[s] & fetch_buffer_copy[s]);
      port_row[s * STREAM_BITS +: STREAM_BITS] =
          ({STREAM_BITS{stream_select[0][s]}} & buffer_rows[s * STREAM_BITS +: STREAM_BITS])
        | ({STREAM_BITS{stream_select[1][s]}} & buffer_rows[(STREAMS_PER_NS + s) * STREAM_BITS +: STREAM_BITS])
        | {STREAM_BITS{stream_ones[s]}};
    end
  end

  // stage 1: distances to the last lines
  // A distance fits the 8-bit stride range when la + 128 - last lies in 0..255. We compare the upper bits of
  // la + 128 and la - 128 with those of last, and take the low byte from an 8-bit subtraction.
  logic [33:0]                  stage1_la;
  logic [5:0]                   stage1_ns;
  logic [15:0]                  stage1_remaining;
  logic                         stage1_mark;
  logic                         stage1_clk;
  logic [1:0]                   stage1_select;
  logic [STREAMS_PER_NS*34-1:0] stage1_last;
  logic [34:0]                  stage1_above;
  logic [34:8]                  stage1_below;
  logic [STREAMS_PER_NS-1:0]    stage1_fits;
  logic [STREAMS_PER_NS-1:0]    stage1_near;
  logic [STREAMS_PER_NS*8-1:0]  stage1_delta;
  logic                         stage1_forward_fits;
  logic                         stage1_forward_near;
  logic [7:0]                   stage1_forward_delta;
  logic [33:0]                  stage2_la;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= fifo_pop;
    end
  end

  rce_clock_gate u_gate_stage1 (
    .clk        (clk),
    .enable     (!rst_n | init_active | fifo_pop),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_buffer <= buffer_hit[1];
    stage1_la <= head_la;
    stage1_ns <= head_ns;
    stage1_remaining <= head[55:40];
    stage1_mark <= head[56];
  end

  function automatic logic [9:0] distance(input logic [34:0] above, input logic [34:8] below,
                                         input logic [33:0] last, input logic [4:0] window);
    logic [8:0] low;
    logic [7:0] delta;
    logic       fits;
    logic       near;
    low = {1'b0, above[7:0]} - {1'b0, last[7:0]};
    delta = low[7:0] ^ 8'h80;
    if (low[8]) begin
      fits = below[34:8] == {1'b0, last[33:8]};
    end else begin
      fits = above[34:8] == {1'b0, last[33:8]};
    end
    if (delta[7]) begin
      near = fits & (~delta < {3'b000, window});
    end else begin
      near = fits & (delta != 8'd0) & (delta <= {3'b000, window});
    end
    distance = {near, fits, delta};
  endfunction

  assign stage1_select[0] = stage1_valid & !stage1_buffer;
  assign stage1_select[1] = stage1_valid & stage1_buffer;
  assign stage1_above = {{1'b0, stage1_la[33:8]} + {26'd0, stage1_la[7]}, !stage1_la[7], stage1_la[6:0]};
  assign stage1_below = {1'b0, stage1_la[33:8]} - {26'd0, !stage1_la[7]};

  always_comb begin
    for (int s = 0; s < STREAMS_PER_NS; s++) begin
      stage1_last[s * 34 +: 34] = ({34{stage1_select[0]}} & buffer_rows[s * STREAM_BITS +: 34])
                                | ({34{stage1_select[1]}} & buffer_rows[(STREAMS_PER_NS + s) * STREAM_BITS +: 34]);
      {stage1_near[s], stage1_fits[s], stage1_delta[s * 8 +: 8]} = distance(stage1_above, stage1_below,
                                                                            stage1_last[s * 34 +: 34], cfg_window);
    end
    {stage1_forward_near, stage1_forward_fits, stage1_forward_delta} = distance(stage1_above, stage1_below,
                                                                                stage2_la, cfg_window);
  end

  // stage 2: choose and update
  // The row read here already holds the previous event's update, but the stage 1 distances were taken one
  // event earlier. When the previous event used the same buffer in the cycle before, we forward: the stream
  // it chose (the only one whose last line moved) takes the distance to its line address instead.
  logic [5:0]                  stage2_ns;
  logic [15:0]                 stage2_remaining;
  logic                        stage2_mark;
  logic [STREAMS_PER_NS-1:0]   stage2_near;
  logic [STREAMS_PER_NS-1:0]   stage2_fits;
  logic [STREAMS_PER_NS*8-1:0] stage2_delta;
  logic                        stage2_forward;
  logic                        stage2_forward_near;
  logic                        stage2_forward_fits;
  logic [7:0]                  stage2_forward_delta;
  logic [STREAMS_PER_NS-1:0]   previous_chosen;
  logic [STREAMS_PER_NS-1:0]   chosen;
  logic                        confirm;
  logic [7:0]                  confirm_stride;
  logic [1:0]                  confirm_conf;
  logic [STREAMS_PER_NS-1:0]   changed;
  logic [STREAMS_PER_NS-1:0]   update_near;
  logic [STREAMS_PER_NS-1:0]   update_fits;
  logic [STREAMS_PER_NS*8-1:0] update_delta;
  logic                        stage2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  rce_clock_gate u_gate_stage2 (
    .clk        (clk),
    .enable     (!rst_n | init_active | stage1_valid),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_buffer <= stage1_buffer;
    stage2_la <= stage1_la;
    stage2_ns <= stage1_ns;
    stage2_remaining <= stage1_remaining;
    stage2_mark <= stage1_mark;
    stage2_near <= stage1_near;
    stage2_fits <= stage1_fits;
    stage2_delta <= stage1_delta;
    stage2_forward <= stage2_valid & (stage2_buffer == stage1_buffer);
    stage2_forward_near <= stage1_forward_near;
    stage2_forward_fits <= stage1_forward_fits;
    stage2_forward_delta <= stage1_forward_delta;
    previous_chosen <= chosen;
  end

  always_comb begin
    for (int s = 0; s < STREAMS_PER_NS; s++) begin
      if (stage2_forward && previous_chosen[s]) begin
        update_near[s] = stage2_forward_near;
        update_fits[s] = stage2_forward_fits;
        update_delta[s * 8 +: 8] = stage2_forward_delta;
      end else begin
        update_near[s] = stage2_near[s];
        update_fits[s] = stage2_fits[s];
        update_delta[s * 8 +: 8] = stage2_delta[s * 8 +: 8];
      end
    end
  end

  rce_stream_update u_update (
    .row           (port_row),
    .near          (update_near),
    .fits          (update_fits),
    .delta         (update_delta),
    .reanchor_all  (stage2_mark),
    .la            (stage2_la),
    .row_next      (row_next),
    .changed       (changed),
    .chosen        (chosen),
    .confirm       (confirm),
    .confirm_stride(confirm_stride),
    .confirm_conf  (confirm_conf)
  );

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_write[b] = stage2_valid & (stage2_buffer == b[0]);
      for (int s = 0; s < STREAMS_PER_NS; s++) begin
        buffer_update[b * STREAMS_PER_NS + s] = buffer_write[b] & changed[s];
      end
    end
  end

  // checks start after the first reset, because the power-up state before it is arbitrary
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // an update leaves every stream it does not change as it was
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && stage2_valid) begin
      for (int s = 0; s < STREAMS_PER_NS; s++) begin
        assert (changed[s] || row_next[s * STREAM_BITS +: STREAM_BITS] == port_row[s * STREAM_BITS +: STREAM_BITS])
          else $error("rce_stream: stream %0d altered without its change flag", s);
      end
    end
  end

  // confirmed candidates
  logic cand_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= stage2_valid & confirm;
    end
  end

  rce_clock_gate u_gate_cand (
    .clk        (clk),
    .enable     (!rst_n | init_active | stage2_valid),
    .test_enable(scan_en),
    .gated_clk  (cand_clk)
  );

  // The candidate registers load on every stage 2 update, since the confirm flag comes too late for the
  // gate. Only cand_valid qualifies them.
  always_ff @(posedge cand_clk) begin
    cand_la <= stage2_la;
    cand_ns <= stage2_ns;
    cand_stride <= confirm_stride;
    cand_conf <= confirm_conf;
    cand_remaining <= stage2_remaining;
  end

  assign busy = head_valid | fetch_capture | stage1_valid | stage2_valid;

  // MBIST steps
  // A step reads in the cycle after sbist_valid and compares and writes in the cycle after that.
  logic       bist_read_cycle;
  logic       bist_write_pending;
  (* keep *)
  logic       bist_write_cycle;
  logic       bist_check;
  logic [5:0] bist_addr;
  logic       bist_expect;
  logic       bist_clk;
  logic       bist_mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_read_cycle <= 1'b0;
      bist_write_pending <= 1'b0;
      bist_write_cycle <= 1'b0;
      bist_check <= 1'b0;
      sbist_error <= 1'b0;
    end else begin
      bist_read_cycle <= sbist_valid & sbist_read;
      bist_write_pending <= sbist_valid & sbist_write;
      bist_write_cycle <= bist_write_pending;
      bist_check <= bist_read_cycle;
      sbist_error <= bist_check & bist_mismatch;
    end
  end

  rce_clock_gate u_gate_bist (
    .clk        (clk),
    .enable     (!rst_n | init_active | sbist_valid),
    .test_enable(scan_en),
    .gated_clk  (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    bist_addr <= sbist_addr;
    bist_expect <= sbist_expect;
  end

  assign bist_mismatch = bist_expect ? !(&table_rdata) : |table_rdata;

  // select copies
  // Each stream's slice of the row port, its two stream gates and its 64 bits of macro write data take their
  // selects from copies of their own, each loaded exactly as the register it copies, so that no single flop
  // drives all eight streams of both buffers. The copies and their originals carry keep, which stops
  // synthesis from merging them into one flop.
  for (genvar s = 0; s < STREAMS_PER_NS; s++) begin : g_copy
    (* keep *) logic fetch_buffer_q;
    (* keep *) logic stage2_buffer_q;
    (* keep *) logic bist_write_q;
    (* keep *) logic bist_wdata_q;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        fetch_buffer_q <= 1'b0;
      end else if (fetch_start) begin
        fetch_buffer_q <= victim;
      end
    end

    always_ff @(posedge stage2_clk) begin
      stage2_buffer_q <= stage1_buffer;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bist_write_q <= 1'b0;
      end else begin
        bist_write_q <= bist_write_pending;
      end
    end

    always_ff @(posedge bist_clk) begin
      bist_wdata_q <= sbist_wdata;
    end

    assign fetch_buffer_copy[s] = fetch_buffer_q;
    assign stage2_buffer_copy[s] = stage2_buffer_q;
    assign bist_write_copy[s] = bist_write_q;
    assign bist_wdata_copy[s] = bist_wdata_q;
  end

  // copies equal their originals
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (fetch_buffer_copy == {STREAMS_PER_NS{fetch_buffer}})
        else $error("rce_stream: fetch_buffer copies differ");
      assert (stage2_buffer_copy == {STREAMS_PER_NS{stage2_buffer}})
        else $error("rce_stream: stage2_buffer copies differ");
      assert (bist_write_copy == {STREAMS_PER_NS{bist_write_cycle}})
        else $error("rce_stream: bist_write_cycle copies differ");
      assert (bist_wdata_copy == '0 || bist_wdata_copy == '1)
        else $error("rce_stream: BIST write data copies differ");
    end
  end

  // flops that still change with no new input, for the unit clock gate
  // The event pulses and the BIST steps need no term: a dropped event leaves the queue full, a row fetch is
  // followed by its capture, and every BIST step lies inside the MBIST controller's busy.
  assign active = busy | cand_valid;

  // stream macros
  // The initialization writes wait for reset to end, so the macros see no enable during reset.
  logic                table_ce;
  logic                table_we;
  logic [5:0]          table_addr;
  logic [ROW_BITS-1:0] table_wdata;

  assign table_ce = (init_active & rst_n) | fetch_start | fetch_writeback | bist_read_cycle | bist_write_cycle;
  assign table_we = (init_active & rst_n) | fetch_writeback | bist_write_cycle;

  always_comb begin
    table_addr = ({6{init_active}} & init_row)
               | ({6{fetch_start}} & head_ns)
               | ({6{fetch_writeback & !fetch_buffer}} & buffer_ns[5:0])
               | ({6{fetch_writeback & fetch_buffer}} & buffer_ns[11:6])
               | ({6{bist_read_cycle | bist_write_cycle}} & bist_addr);
    for (int s = 0; s < STREAMS_PER_NS; s++) begin
      table_wdata[s * SLOT_BITS +: SLOT_BITS] = {{(SLOT_BITS - STREAM_BITS){stream_ones[s]}},
                                                 port_row[s * STREAM_BITS +: STREAM_BITS]};
    end
  end

  rce_sram_64x256 u_table0 (
    .clk  (clk),
    .ce   (table_ce),
    .we   (table_we),
    .addr (table_addr),
    .wdata(table_wdata[HALF_BITS-1:0]),
    .rdata(table_rdata[HALF_BITS-1:0])
  );

  rce_sram_64x256 u_table1 (
    .clk  (clk),
    .ce   (table_ce),
    .we   (table_we),
    .addr (table_addr),
    .wdata(table_wdata[ROW_BITS-1:HALF_BITS]),
    .rdata(table_rdata[ROW_BITS-1:HALF_BITS])
  );

endmodule
