// Pending-fill table
//
// Each live entry names the set, way and sectors of one flash read in flight, the LA check bits its completion must
// carry, and whether the read is speculative. An entry is live while any of its sectors is still outstanding. Entries
// are written at B4 (allocate or update) behind their own clock gates, allocation takes the lowest free entry, and the
// read port shows an entry as it will stand after the current edge so that a fill waiting in the input register
// always holds a current copy.
module rce_pft
  import rce_pkg::*;
#(
  parameter int ENTRIES = rce_pkg::PFT_ENTRIES
) (
  input  logic                      clk,
  input  logic                      clear,
  input  logic                      scan_en,

  input  logic                      write_alloc,
  input  logic                      write_update,
  input  logic [PFT_INDEX_BITS-1:0] write_index,
  input  logic [7:0]                write_set,
  input  logic [2:0]                write_way,
  input  logic [7:0]                write_sectors,
  input  logic [21:0]               write_check,
  input  logic                      write_spec,

  input  logic [PFT_INDEX_BITS-1:0] read_index,
  output logic                      read_live,
  output logic [7:0]                read_set,
  output logic [2:0]                read_way,
  output logic [7:0]                read_sectors,
  output logic [21:0]               read_check,
  output logic                      read_spec,

  output logic                      free_any,
  output logic [PFT_INDEX_BITS-1:0] free_index,
  output logic                      probe_room,
  output logic                      empty
);

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int PROBE_LIMIT = ENTRIES - 4;

  logic [ENTRIES-1:0][7:0]  entry_sectors;
  logic [ENTRIES-1:0][7:0]  entry_set;
  logic [ENTRIES-1:0][2:0]  entry_way;
  logic [ENTRIES-1:0][21:0] entry_check;
  logic [ENTRIES-1:0]       entry_spec;
  logic [ENTRIES-1:0]       live;

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        selected;
    logic        sector_clk;
    logic        info_clk;
    logic [7:0]  sectors;
    logic [7:0]  set;
    logic [2:0]  way;
    logic [21:0] check;
    logic        spec;

    assign selected = write_index == PFT_INDEX_BITS'(e);

    rce_clock_gate u_sector_gate (
      .clk         (clk),
      .enable      (((write_alloc || write_update) && selected) || clear),
      .test_enable (scan_en),
      .gated_clk   (sector_clk)
    );

    rce_clock_gate u_info_gate (
      .clk         (clk),
      .enable      ((write_alloc && selected) || clear),
      .test_enable (scan_en),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge sector_clk) begin
      if (clear) begin
        sectors <= '0;
      end else begin
        sectors <= write_sectors;
      end
    end

    always_ff @(posedge info_clk) begin
      set <= write_set;
      way <= write_way;
      check <= write_check;
      spec <= write_spec;
    end

    assign entry_sectors[e] = sectors;
    assign entry_set[e] = set;
    assign entry_way[e] = way;
    assign entry_check[e] = check;
    assign entry_spec[e] = spec;
    assign live[e] = |sectors;
  end

  // read port with forwarding from B4
  logic       forward;
  logic       forward_info;
  logic [7:0]  stored_sectors;
  logic [7:0]  stored_set;
  logic [2:0]  stored_way;
  logic [21:0] stored_check;
  logic        stored_spec;

  always_comb begin
    stored_sectors = '0;
    stored_set = '0;
    stored_way = '0;
    stored_check = '0;
    stored_spec = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      stored_sectors |= {8{read_index == PFT_INDEX_BITS'(e)}} & entry_sectors[e];
      stored_set |= {8{read_index == PFT_INDEX_BITS'(e)}} & entry_set[e];
      stored_way |= {3{read_index == PFT_INDEX_BITS'(e)}} & entry_way[e];
      stored_check |= {22{read_index == PFT_INDEX_BITS'(e)}} & entry_check[e];
      stored_spec |= (read_index == PFT_INDEX_BITS'(e)) & entry_spec[e];
    end
  end

  assign forward = (write_alloc || write_update) && write_index == read_index;
  assign forward_info = write_alloc && write_index == read_index;

  assign read_sectors = forward ? write_sectors : stored_sectors;
  assign read_set = forward_info ? write_set : stored_set;
  assign read_way = forward_info ? write_way : stored_way;
  assign read_check = forward_info ? write_check : stored_check;
  assign read_spec = forward_info ? write_spec : stored_spec;
  assign read_live = |read_sectors;

  // lowest free entry
  logic [ENTRIES-1:0] free_first;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_first[e] = !live[e] && !seen;
      seen = seen || !live[e];
    end
  end

  always_comb begin
    free_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_index |= {PFT_INDEX_BITS{free_first[e]}} & PFT_INDEX_BITS'(e);
    end
  end

  assign free_any = !(&live);

  // live count
  logic                  count_clk;
  logic                  freed;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  assign freed = write_update && write_sectors == 8'd0;

  always_comb begin
    count_next = count;
    if (write_alloc) begin
      count_next = count + COUNT_BITS'(1);
    end
    if (freed) begin
      count_next = count - COUNT_BITS'(1);
    end
  end

  rce_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (write_alloc || write_update || clear),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (clear) begin
      count <= '0;
      empty <= 1'b1;
    end else begin
      count <= count_next;
      empty <= count_next == '0;
    end
  end

  // four entries stay back for demand misses
  assign probe_room = count < COUNT_BITS'(PROBE_LIMIT);

endmodule
