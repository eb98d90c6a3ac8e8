// Bank response and speculative read registers (B5)
module rce_bank_response
  import rce_pkg::*;
(
  input  logic                      clk,
  input  logic                      clear,
  input  logic                      scan_en,
  input  logic [1:0]                bank_id,

  input  logic                      b5_valid,
  input  logic                      b4_response,
  input  logic                      b4_fread,
  input  logic                      b4_probe,
  input  logic                      b4_bist_error,
  input  logic [BANK_EVENTS-1:0]    b4_events,
  input  logic [7:0]                b4_set,
  input  logic [23:0]               b4_tag,
  input  logic [5:0]                b4_ns,
  input  logic [23:0]               b4_aux,
  input  logic [2:0]                b4_status,
  input  logic [7:0]                b4_valid_mask,
  input  logic [7:0]                b4_pending_mask,
  input  logic                      b4_pft_alloc,
  input  logic [PFT_INDEX_BITS-1:0] b4_pft_index,
  input  logic [2:0]                way,
  input  logic [9:0]                line_low,

  output logic                      resp_valid,
  output logic [RESP_WIDTH-1:0]     resp_data,
  output logic                      fread_valid,
  output logic [FREAD_WIDTH-1:0]    fread_data,
  output logic                      probe_done,
  output logic [BANK_EVENTS-1:0]    bank_event,
  output logic                      bist_error
);

  // response word
  logic [61:0]           resp_body;
  logic [RESP_WIDTH-1:0] resp_word;

  always_comb begin
    resp_body = '0;
    resp_body[RS_ID_LSB +: 24] = b4_aux;
    resp_body[RS_STATUS_LSB +: 3] = b4_status;
    resp_body[RS_VALID_LSB +: 8] = b4_valid_mask;
    resp_body[RS_PENDING_LSB +: 8] = b4_pending_mask;
    resp_body[RS_SLOT_LSB +: 13] = {bank_id, b4_set, way};
    resp_body[RS_ENTRY_LSB +: 6] = b4_pft_alloc ? b4_pft_index : 6'd0;
  end

  assign resp_word = {(^resp_body[61:31]), (^resp_body[30:0]), resp_body};

  // speculative read word
  logic [61:0]            fread_body;
  logic [FREAD_WIDTH-1:0] fread_word;

  always_comb begin
    fread_body = '0;
    fread_body[FR_LA_LSB +: 34] = {b4_tag, line_low};
    fread_body[FR_NS_LSB +: 6] = b4_ns;
    fread_body[FR_SLOT_LSB +: 13] = {bank_id, b4_set, way};
    fread_body[FR_ENTRY_LSB +: 6] = b4_pft_index;
    fread_body[FR_DIST_LSB +: 3] = b4_aux[2:0];
  end

  assign fread_word = {(^fread_body[61:31]), (^fread_body[30:0]), fread_body};

  // output registers
  logic resp_clk;
  logic fread_clk;

  rce_clock_gate u_resp_gate (
    .clk         (clk),
    .enable      ((b5_valid && b4_response) || clear),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  rce_clock_gate u_fread_gate (
    .clk         (clk),
    .enable      ((b5_valid && b4_fread) || clear),
    .test_enable (scan_en),
    .gated_clk   (fread_clk)
  );

  always_ff @(posedge resp_clk) begin
    resp_data <= resp_word;
  end

  always_ff @(posedge fread_clk) begin
    fread_data <= fread_word;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      resp_valid <= 1'b0;
      fread_valid <= 1'b0;
      probe_done <= 1'b0;
      bank_event <= '0;
      bist_error <= 1'b0;
    end else begin
      resp_valid <= b5_valid && b4_response;
      fread_valid <= b5_valid && b4_fread;
      probe_done <= b5_valid && b4_probe;
      bank_event <= {BANK_EVENTS{b5_valid}} & b4_events;
      bist_error <= b5_valid && b4_bist_error;
    end
  end

endmodule
