// Falsterbo-RCE shared field layouts, codes and sizes
package rce_pkg;

  // sizing
  localparam int PFT_ENTRIES = 48;
  localparam int PFT_INDEX_BITS = 6;
  localparam int NUM_BANKS = 4;
  localparam int NUM_WAYS = 8;
  localparam int NUM_SETS = 256;
  localparam int NUM_SECTORS = 8;
  localparam int NUM_NAMESPACES = 64;
  localparam int STREAMS_PER_NS = 8;

  // lookup_data
  localparam int LOOKUP_WIDTH = 96;
  localparam int LK_LA_LSB = 0;
  localparam int LK_NS_LSB = 34;
  localparam int LK_MASK_LSB = 40;
  localparam int LK_ID_LSB = 48;
  localparam int LK_REMAIN_LSB = 72;
  localparam int LK_ALLOC_BIT = 88;
  localparam int LK_TRAIN_BIT = 89;
  localparam int LK_PARITY_LSB = 90;

  // winv_data
  localparam int WINV_WIDTH = 48;
  localparam int WI_LA_LSB = 0;
  localparam int WI_NS_LSB = 34;
  localparam int WI_MASK_LSB = 40;

  // resp_data
  localparam int RESP_WIDTH = 64;
  localparam int RS_ID_LSB = 0;
  localparam int RS_STATUS_LSB = 24;
  localparam int RS_VALID_LSB = 27;
  localparam int RS_PENDING_LSB = 35;
  localparam int RS_SLOT_LSB = 43;
  localparam int RS_ENTRY_LSB = 56;
  localparam int RS_PARITY_LSB = 62;

  // fread_data
  localparam int FREAD_WIDTH = 64;
  localparam int FR_LA_LSB = 0;
  localparam int FR_NS_LSB = 34;
  localparam int FR_SLOT_LSB = 40;
  localparam int FR_ENTRY_LSB = 53;
  localparam int FR_DIST_LSB = 59;
  localparam int FR_PARITY_LSB = 62;

  // fill_data
  localparam int FILL_WIDTH = 40;
  localparam int FL_BANK_LSB = 0;
  localparam int FL_ENTRY_LSB = 2;
  localparam int FL_SECTORS_LSB = 8;
  localparam int FL_STATUS_LSB = 16;
  localparam int FL_CHECK_LSB = 18;

  // response status
  localparam logic [2:0] ST_MISS = 3'd0;
  localparam logic [2:0] ST_HIT = 3'd1;
  localparam logic [2:0] ST_ALLOC = 3'd2;
  localparam logic [2:0] ST_PENDING = 3'd3;
  localparam logic [2:0] ST_ERROR = 3'd4;

  // fill completion status
  localparam logic [1:0] FS_OK = 2'd0;
  localparam logic [1:0] FS_ERROR = 2'd1;

  // bank operations
  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_INVAL = 3'd1;
  localparam logic [2:0] OP_FILL = 3'd2;
  localparam logic [2:0] OP_PROBE = 3'd3;
  localparam logic [2:0] OP_REJECT = 3'd4;

  // bank request word
  localparam int BREQ_WIDTH = 80;
  localparam int BQ_OP_LSB = 0;
  localparam int BQ_SET_LSB = 3;
  localparam int BQ_TAG_LSB = 11;
  localparam int BQ_NS_LSB = 35;
  localparam int BQ_MASK_LSB = 41;
  localparam int BQ_AUX_LSB = 49;
  localparam int BQ_ALLOC_BIT = 79;

  // aux field by operation
  localparam int AUX_ID_LSB = 0;
  localparam int AUX_ENTRY_LSB = 0;
  localparam int AUX_FSTATUS_LSB = 6;
  localparam int AUX_CHECK_LSB = 8;
  localparam int AUX_DIST_LSB = 0;

  // tag entry
  localparam int TE_TAG_LSB = 0;
  localparam int TE_NS_LSB = 24;
  localparam int TE_VALID_LSB = 30;
  localparam int TE_PREF_LSB = 38;
  localparam int TE_PEND_LSB = 46;
  localparam int TE_CANC_LSB = 54;
  localparam int TE_PARITY_LSB = 62;

  // bank event pulses
  localparam int EV_LOOKUP = 0;
  localparam int EV_HIT = 1;
  localparam int EV_MISS = 2;
  localparam int EV_ALLOC = 3;
  localparam int EV_PENDING = 4;
  localparam int EV_INVAL_HIT = 5;
  localparam int EV_CANCEL = 6;
  localparam int EV_FILL_DONE = 7;
  localparam int EV_FILL_STRAY = 8;
  localparam int EV_PROBE_ISSUED = 9;
  localparam int EV_PROBE_DROPPED = 10;
  localparam int EV_PREF_USED = 11;
  localparam int EV_TAG_PARITY = 12;
  localparam int EV_REQ_ERROR = 13;
  localparam int BANK_EVENTS = 14;

  // MBIST step to every bank
  localparam int BIST_WIDTH = 12;
  localparam int BI_ADDR_LSB = 0;
  localparam int BI_READ_BIT = 8;
  localparam int BI_EXPECT_BIT = 9;
  localparam int BI_WRITE_BIT = 10;
  localparam int BI_WDATA_BIT = 11;

  // set and bank hash
  function automatic logic [9:0] line_hash(input logic [33:0] la, input logic [5:0] ns);
    line_hash = la[9:0] ^ la[19:10] ^ la[29:20] ^ {la[33:30], ns};
  endfunction

endpackage
