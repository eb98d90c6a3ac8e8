// Bank write-back (B4): way select, word and PLRU merge, macro write pins and PFT write port
module rce_bank_update
  import rce_pkg::*;
(
  input  logic                      b4_valid,
  input  logic [1:0]                bank_id,
  input  logic [3:0][127:0]         tag_word,
  input  logic [27:0]               plru_word,

  input  logic                      b4_sel_bist,
  input  logic                      b4_sel_fill,
  input  logic                      b4_sel_hit,
  input  logic                      b4_sel_new,
  input  logic [2:0]                b4_fill_way,
  input  logic [7:0]                b4_hit_way,
  input  logic [7:0]                b4_new_way,
  input  logic                      b4_tag_write,
  input  logic [61:0]               b4_entry,
  input  logic                      b4_bist_value,
  input  logic                      b4_touch,
  input  logic                      b4_bist_plru,
  input  logic                      b4_pft_alloc,
  input  logic                      b4_pft_update,
  input  logic [PFT_INDEX_BITS-1:0] b4_pft_index,
  input  logic                      b4_pft_spec,
  input  logic [7:0]                b4_set,
  input  logic [23:0]               b4_tag,
  input  logic [5:0]                b4_ns,
  input  logic [7:0]                b4_pending_mask,

  output logic [3:0]                tag_write,
  output logic [127:0]              tag_wdata,
  output logic                      plru_write,
  output logic [27:0]               plru_wdata,

  output logic                      pft_write_alloc,
  output logic                      pft_write_update,
  output logic [PFT_INDEX_BITS-1:0] pft_write_index,
  output logic [7:0]                pft_write_set,
  output logic [2:0]                pft_write_way,
  output logic [7:0]                pft_write_sectors,
  output logic [21:0]               pft_write_check,
  output logic                      pft_write_spec,

  output logic [2:0]                way,
  output logic [9:0]                line_low
);

  // one way select per cycle: BIST writes every way, else fill, hit or victim
  logic [7:0] way_select;

  assign way_select = ({8{b4_sel_fill}} & (8'd1 << b4_fill_way))
                      | ({8{b4_sel_hit}} & b4_hit_way)
                      | ({8{b4_sel_new}} & b4_new_way);

  assign way[0] = way_select[1] || way_select[3] || way_select[5] || way_select[7];
  assign way[1] = way_select[2] || way_select[3] || way_select[6] || way_select[7];
  assign way[2] = |way_select[7:4];

  // tag macro write enables
  logic write_now;

  assign write_now = b4_valid && b4_tag_write;

  for (genvar k = 0; k < 4; k++) begin : g_write
    assign tag_write[k] = write_now && (b4_sel_bist || way_select[2 * k] || way_select[2 * k + 1]);
  end

  // Merge the new entry into its word. The other way of the word comes from the read register, which still holds
  // this op's data in B4. The data pins stay at zero when no write is due.
  logic [63:0]  entry_word;
  logic         upper_new;
  logic         lower_new;
  logic [127:0] other;

  assign entry_word = b4_sel_bist ? {64{b4_bist_value}} : {(^b4_entry[61:30]), (^b4_entry[29:0]), b4_entry};
  assign upper_new = write_now && (b4_sel_bist || way_select[1] || way_select[3] || way_select[5] || way_select[7]);
  assign lower_new = write_now && (b4_sel_bist || way_select[0] || way_select[2] || way_select[4] || way_select[6]);

  always_comb begin
    other = '0;
    for (int k = 0; k < 4; k++) begin
      other |= {128{tag_write[k] && !b4_sel_bist}} & tag_word[k];
    end
  end

  assign tag_wdata[127:64] = upper_new ? entry_word : other[127:64];
  assign tag_wdata[63:0] = lower_new ? entry_word : other[63:0];

  // PLRU touch: every node on the way's path points away from it
  logic [7:0]  touch;
  logic [6:0]  tree;
  logic [6:0]  tree_next;
  logic [27:0] row_next;

  assign touch = {8{b4_touch}} & way_select;

  always_comb begin
    case (b4_set[7:6])
      2'd0: tree = plru_word[6:0];
      2'd1: tree = plru_word[13:7];
      2'd2: tree = plru_word[20:14];
      default: tree = plru_word[27:21];
    endcase
  end

  assign tree_next[0] = (|touch[3:0]) ? 1'b1 : ((|touch[7:4]) ? 1'b0 : tree[0]);
  assign tree_next[1] = (|touch[1:0]) ? 1'b1 : ((|touch[3:2]) ? 1'b0 : tree[1]);
  assign tree_next[2] = (|touch[5:4]) ? 1'b1 : ((|touch[7:6]) ? 1'b0 : tree[2]);
  assign tree_next[3] = touch[0] ? 1'b1 : (touch[1] ? 1'b0 : tree[3]);
  assign tree_next[4] = touch[2] ? 1'b1 : (touch[3] ? 1'b0 : tree[4]);
  assign tree_next[5] = touch[4] ? 1'b1 : (touch[5] ? 1'b0 : tree[5]);
  assign tree_next[6] = touch[6] ? 1'b1 : (touch[7] ? 1'b0 : tree[6]);

  always_comb begin
    row_next = plru_word;
    case (b4_set[7:6])
      2'd0: row_next[6:0] = tree_next;
      2'd1: row_next[13:7] = tree_next;
      2'd2: row_next[20:14] = tree_next;
      default: row_next[27:21] = tree_next;
    endcase
  end

  // the row is written only when it changes, and its data pins stay at zero otherwise
  assign plru_write = b4_valid && ((b4_touch && tree_next != tree) || b4_bist_plru);
  assign plru_wdata = plru_write ? (b4_sel_bist ? {28{b4_bist_value}} : row_next) : 28'd0;

  // PFT write port
  assign line_low = line_hash({b4_tag, b4_set, bank_id}, b4_ns);

  assign pft_write_alloc = b4_valid && b4_pft_alloc;
  assign pft_write_update = b4_valid && b4_pft_update;
  assign pft_write_index = b4_pft_index;
  assign pft_write_set = b4_set;
  assign pft_write_way = way;
  assign pft_write_sectors = b4_pending_mask;
  assign pft_write_check = {b4_tag[11:0], line_low};
  assign pft_write_spec = b4_pft_spec;

endmodule
