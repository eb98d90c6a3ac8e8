// Stream detector row update for one training event
module rce_stream_update
  import rce_pkg::*;
(
  input  logic [STREAMS_PER_NS*49-1:0] row,
  input  logic [STREAMS_PER_NS-1:0]    near,
  input  logic [STREAMS_PER_NS-1:0]    fits,
  input  logic [STREAMS_PER_NS*8-1:0]  delta,
  input  logic                         reanchor_all,
  input  logic [33:0]                  la,
  output logic [STREAMS_PER_NS*49-1:0] row_next,
  output logic [STREAMS_PER_NS-1:0]    changed,
  output logic [STREAMS_PER_NS-1:0]    chosen,
  output logic                         confirm,
  output logic [7:0]                   confirm_stride,
  output logic [1:0]                   confirm_conf
);

  localparam int STREAM_BITS = 49;
  localparam int SE_LAST_LSB = 0;
  localparam int SE_STRIDE_LSB = 34;
  localparam int SE_CONF_LSB = 42;
  localparam int SE_VALID_BIT = 44;
  localparam int SE_REANCHOR_BIT = 45;
  localparam int SE_AGE_LSB = 46;

  function automatic logic [STREAMS_PER_NS-1:0] lowest_set(input logic [STREAMS_PER_NS-1:0] bits);
    logic found;
    found = 1'b0;
    for (int s = 0; s < STREAMS_PER_NS; s++) begin
      lowest_set[s] = bits[s] & !found;
      found = found | bits[s];
    end
  endfunction

  logic [STREAMS_PER_NS-1:0]                valid;
  logic [STREAMS_PER_NS-1:0]                reanchor;
  logic [STREAMS_PER_NS*8-1:0]              stride;
  logic [STREAMS_PER_NS*2-1:0]              conf;
  logic [STREAMS_PER_NS*3-1:0]              age;
  logic [STREAMS_PER_NS-1:0]                on_stride;
  logic [STREAMS_PER_NS-1:0]                exact;
  logic [STREAMS_PER_NS-1:0]                candidate;
  logic [STREAMS_PER_NS*STREAMS_PER_NS-1:0] younger;
  logic [STREAMS_PER_NS-1:0]                oldest;
  logic [STREAMS_PER_NS-1:0]                exact_first;
  logic [STREAMS_PER_NS-1:0]                candidate_first;
  logic [STREAMS_PER_NS-1:0]                invalid_first;
  logic [STREAMS_PER_NS-1:0]                oldest_first;
  logic [STREAMS_PER_NS-1:0]                age_step;
  logic [STREAMS_PER_NS*STREAMS_PER_NS-1:0] older;
  logic                                     any_candidate;
  logic                                     reanchor_chosen;

  // field split and per-stream match
  always_comb begin
    for (int s = 0; s < STREAMS_PER_NS; s++) begin
      valid[s] = row[s * STREAM_BITS + SE_VALID_BIT];
      reanchor[s] = row[s * STREAM_BITS + SE_REANCHOR_BIT] | reanchor_all;
      stride[s * 8 +: 8] = row[s * STREAM_BITS + SE_STRIDE_LSB +: 8];
      conf[s * 2 +: 2] = row[s * STREAM_BITS + SE_CONF_LSB +: 2];
      age[s * 3 +: 3] = row[s * STREAM_BITS + SE_AGE_LSB +: 3];
      on_stride[s] = (stride[s * 8 +: 8] != 8'd0) & fits[s] & (delta[s * 8 +: 8] == stride[s * 8 +: 8]);
      exact[s] = valid[s] & on_stride[s] & !reanchor[s];
      candidate[s] = valid[s] & (near[s] | on_stride[s]);
    end
  end

  // age order, independent of the event
  always_comb begin
    for (int s = 0; s < STREAMS_PER_NS; s++) begin
      for (int t = 0; t < STREAMS_PER_NS; t++) begin
        younger[s * STREAMS_PER_NS + t] = age[s * 3 +: 3] < age[t * 3 +: 3];
        older[s * STREAMS_PER_NS + t] = age[s * 3 +: 3] > age[t * 3 +: 3];
      end
    end
    for (int s = 0; s < STREAMS_PER_NS; s++) begin
      oldest[s] = 1'b1;
      for (int t = 0; t < STREAMS_PER_NS; t++) begin
        if (t < s) begin
          oldest[s] = oldest[s] & younger[t * STREAMS_PER_NS + s];
        end
        if (t > s) begin
          oldest[s] = oldest[s] & !younger[s * STREAMS_PER_NS + t];
        end
      end
    end
  end

  // choice
  always_comb begin
    exact_first = lowest_set(exact);
    candidate_first = lowest_set(candidate);
    invalid_first = lowest_set(~valid);
    oldest_first = lowest_set(oldest);
    confirm = |exact;
    any_candidate = |candidate;
    if (confirm) begin
      chosen = exact_first;
    end else if (any_candidate) begin
      chosen = candidate_first;
    end else if (!(&valid)) begin
      chosen = invalid_first;
    end else begin
      chosen = oldest_first;
    end
  end

  // chosen stream fields
  always_comb begin
    confirm_stride = '0;
    confirm_conf = '0;
    reanchor_chosen = 1'b0;
    for (int s = 0; s < STREAMS_PER_NS; s++) begin
      if (exact_first[s]) begin
        confirm_stride = stride[s * 8 +: 8];
        confirm_conf = (conf[s * 2 +: 2] == 2'd3) ? 2'd3 : conf[s * 2 +: 2] + 2'd1;
      end
      if (candidate_first[s]) begin
        reanchor_chosen = reanchor[s];
      end
    end
  end

  // streams no older than the chosen one age by one
  // Ties count as younger, so streams that all start at age 0 spread out as they are used.
  always_comb begin
    for (int s = 0; s < STREAMS_PER_NS; s++) begin
      age_step[s] = !chosen[s] & (age[s * 3 +: 3] != 3'd7) & !(|(chosen & older[s * STREAMS_PER_NS +: STREAMS_PER_NS]));
    end
  end

  // new row
  always_comb begin
    row_next = row;
    for (int s = 0; s < STREAMS_PER_NS; s++) begin
      row_next[s * STREAM_BITS + SE_REANCHOR_BIT] = reanchor[s];
      if (age_step[s]) begin
        row_next[s * STREAM_BITS + SE_AGE_LSB +: 3] = age[s * 3 +: 3] + 3'd1;
      end
      if (chosen[s]) begin
        row_next[s * STREAM_BITS + SE_LAST_LSB +: 34] = la;
        row_next[s * STREAM_BITS + SE_VALID_BIT] = 1'b1;
        row_next[s * STREAM_BITS + SE_REANCHOR_BIT] = 1'b0;
        row_next[s * STREAM_BITS + SE_AGE_LSB +: 3] = 3'd0;
        if (confirm) begin
          row_next[s * STREAM_BITS + SE_CONF_LSB +: 2] = confirm_conf;
        end else if (!any_candidate) begin
          row_next[s * STREAM_BITS + SE_STRIDE_LSB +: 8] = 8'd0;
          row_next[s * STREAM_BITS + SE_CONF_LSB +: 2] = 2'd0;
        end else if (!reanchor_chosen) begin
          row_next[s * STREAM_BITS + SE_STRIDE_LSB +: 8] = delta[s * 8 +: 8];
          row_next[s * STREAM_BITS + SE_CONF_LSB +: 2] = 2'd0;
        end
      end
      changed[s] = chosen[s] | age_step[s] | reanchor_all;
    end
  end

endmodule
