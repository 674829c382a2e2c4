// Field positions and sizes shared by every level
package rqd_pkg;

  // message types
  localparam logic [2:0] TYPE_ADD = 3'd0;
  localparam logic [2:0] TYPE_EXECUTE = 3'd1;
  localparam logic [2:0] TYPE_REDUCE = 3'd2;
  localparam logic [2:0] TYPE_DELETE = 3'd3;
  localparam logic [2:0] TYPE_ORIGIN = 3'd4;
  localparam logic [2:0] TYPE_SYNC = 3'd7;

  // feed message
  localparam int FEED_WIDTH = 128;
  localparam int FEED_QUANTITY_LSB = 0;
  localparam int FEED_HANDLE_LSB = 20;
  localparam int FEED_LEVEL_LSB = 29;
  localparam int FEED_SIDE_BIT = 32;
  localparam int FEED_SLOT_LSB = 33;
  localparam int FEED_LANE_LSB = 37;
  localparam int FEED_TYPE_LSB = 39;
  localparam int FEED_OWN_BIT = 42;

  // compact message, top to lane
  localparam int MSG_WIDTH = 41;
  localparam int MSG_QUANTITY_LSB = 0;
  localparam int MSG_HANDLE_LSB = 20;
  localparam int MSG_LEVEL_LSB = 29;
  localparam int MSG_SIDE_BIT = 32;
  localparam int MSG_SLOT_LSB = 33;
  localparam int MSG_TYPE_LSB = 37;
  localparam int MSG_OWN_BIT = 40;

  // field sizes
  localparam int QUANTITY_WIDTH = 20;
  localparam int HANDLE_WIDTH = 9;
  localparam int LEVEL_WIDTH = 3;
  localparam int SLOT_WIDTH = 4;
  localparam int EPOCH_WIDTH = 12;
  localparam int CODE_WIDTH = 5;
  localparam int LEVELS = 8;
  localparam int SLOTS = 16;
  localparam int LANES = 4;

  // update, lane to top; the top adds the lane number above it
  localparam int UPD_WIDTH = 103;
  localparam int UPD_LANE_WIDTH = 105;
  localparam int UPD_SLOT_LSB = 0;
  localparam int UPD_SIDE_BIT = 4;
  localparam int UPD_EPOCH_LSB = 5;
  localparam int UPD_LEVEL_LSB = 17;
  localparam int UPD_AHEAD_LSB = 20;
  localparam int UPD_SIZE_LSB = 40;
  localparam int UPD_ORIGIN_LSB = 60;
  localparam int UPD_TOTALS_LSB = 63;
  localparam int UPD_LANE_LSB = 103;

  // action
  localparam int ACT_WIDTH = 96;
  localparam int ACT_SEQUENCE_LSB = 0;
  localparam int ACT_SCORE_LSB = 11;
  localparam int ACT_SIZE_LSB = 49;
  localparam int ACT_TARGET_LSB = 69;
  localparam int ACT_LEVEL_LSB = 72;
  localparam int ACT_EPOCH_LSB = 75;
  localparam int ACT_SIDE_BIT = 87;
  localparam int ACT_INSTR_LSB = 88;
  localparam int ACT_KIND_LSB = 94;
  localparam int SCORE_WIDTH = 38;
  localparam int SEQUENCE_WIDTH = 11;

  localparam logic [1:0] KIND_KEEP = 2'd0;
  localparam logic [1:0] KIND_CANCEL = 2'd1;
  localparam logic [1:0] KIND_REPRICE = 2'd2;

  // candidate levels scored beside ours, 2 to 6; set from the first synthesis
  localparam int DECIDER_CANDIDATES = 2;

  // configuration
  localparam int CFG_ADDR_WIDTH = 7;
  localparam int CFG_DATA_WIDTH = 24;

  // ring frame
  localparam int RING_WIDTH = 34;
  localparam int RING_DATA_LSB = 0;
  localparam int RING_ADDR_LSB = 24;
  localparam int RING_DONE_BIT = 32;
  localparam int RING_WRITE_BIT = 33;

  // credits and buffers
  localparam int LANE_CREDITS = 4;
  localparam int DECIDER_CREDITS = 4;
  localparam int ACTION_CREDITS_MAX = 16;
  localparam int SLICE_DEPTH = 16;

  // scan chains
  localparam int LANE_CHAINS = 2;
  localparam int DECIDER_CHAINS = 2;
  localparam int TOP_CHAINS = 13;

endpackage
