// ===========================================================================
// mtt_pkg.sv : Goshen-MTT sizes, fields and codes
// ===========================================================================

package mtt_pkg;

  // Sizes
  localparam int CONTEXTS       = 32;
  localparam int SLICES         = 8;
  localparam int ENGINES        = 8;
  localparam int REQ_FIFO_DEPTH = 5;
  localparam int BST_CREDITS    = 6;
  localparam int OUT_QUEUE      = 10;

  // Transfer widths
  localparam int REQ_W = 128;
  localparam int BST_W = 112;
  localparam int UPD_W = 160;
  localparam int SLICE_UPD_W = UPD_W - 3;

  // Request fields
  localparam int REQ_KEY_LSB    = 0;
  localparam int REQ_OFFSET_LSB = 32;
  localparam int REQ_LENGTH_LSB = 64;
  localparam int REQ_TAG_LSB    = 80;
  localparam int REQ_WRITE_BIT  = 92;
  localparam int REQ_RSVD_LSB   = 93;

  // Burst fields
  localparam int BST_ADDR_LSB   = 0;
  localparam int BST_LENGTH_LSB = 48;
  localparam int BST_TAG_LSB    = 58;
  localparam int BST_STATUS_LSB = 70;
  localparam int BST_LAST_BIT   = 74;
  localparam int BST_WRITE_BIT  = 75;
  localparam int BST_SLICE_LSB  = 76;
  localparam int BST_POS_LSB    = 79;
  localparam int BST_LANE_W     = BST_POS_LSB + 16;

  // Update fields
  localparam int UPD_SLICE_LSB  = 0;
  localparam int UPD_TABLE_LSB  = 3;
  localparam int UPD_INDEX_LSB  = 6;
  localparam int UPD_INVERT_BIT = 16;
  localparam int UPD_RSVD_LSB   = 17;
  localparam int UPD_DATA_LSB   = 32;

  // Update table codes
  localparam logic [2:0] TABLE_REGION     = 3'd0;
  localparam logic [2:0] TABLE_LEVEL1     = 3'd1;
  localparam logic [2:0] TABLE_RUN        = 3'd2;
  localparam logic [2:0] TABLE_VALID_LOW  = 3'd3;
  localparam logic [2:0] TABLE_VALID_HIGH = 3'd4;

  // Burst status codes
  localparam logic [3:0] STATUS_OK           = 4'd0;
  localparam logic [3:0] STATUS_FORMAT       = 4'd1;
  localparam logic [3:0] STATUS_REGION_MISS  = 4'd2;
  localparam logic [3:0] STATUS_ACCESS       = 4'd3;
  localparam logic [3:0] STATUS_BOUNDS       = 4'd4;
  localparam logic [3:0] STATUS_UNMAPPED     = 4'd5;
  localparam logic [3:0] STATUS_INVALID_PAGE = 4'd6;
  localparam logic [3:0] STATUS_PARITY       = 4'd7;

  // Register map
  localparam logic [31:0] ID_VALUE = 32'h4D54_5401;

endpackage
