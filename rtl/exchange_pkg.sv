package exchange_pkg;

  // column shape
  localparam int TILES_PER_SLICE = 8;
  localparam int SLICES = 8;
  localparam int COLUMN_TILES = SLICES * TILES_PER_SLICE;
  localparam int RING_GROUPS = SLICES - 1;
  localparam int RING_BUSES = RING_GROUPS * TILES_PER_SLICE;

  // bus and select widths
  localparam int DATA_BITS = 32;
  localparam int BUS_BITS = DATA_BITS + 1;
  localparam int SELECT_BITS = 6;

  // in-flight latency of the longest path plus one
  localparam int DRAIN_CYCLES = 12;

  // scan
  localparam int SHIFT_PHASES = 4;
  localparam int VALID_GROUP = 1;
  localparam int CONTROL_GROUP = 0;

  // select register groups by copy. The last two tiles of copies 0 and 2 shift on
  // groups 0 and 1, so that every phase fills whole chains of 50 and 51 flip-flops.
  localparam int SELECT_COPIES = 4;
  localparam int SELECT_MOVED_TILES = 2;
  localparam logic [SELECT_COPIES-1:0][1:0] SELECT_GROUP = {2'd3, 2'd3, 2'd2, 2'd2};
  localparam logic [SELECT_COPIES-1:0][1:0] SELECT_MOVED_GROUP = {2'd3, 2'd1, 2'd2, 2'd0};

  // 51 xclk chains (12 on phase 0, 13 on each other phase) and one pclk chain
  localparam int SLICE_SCAN_CHAINS = 52;
  localparam int TURN_SCAN_CHAINS = 12;
  localparam int SPINE_SCAN_CHAINS = 2 * SLICE_SCAN_CHAINS + 2 * TURN_SCAN_CHAINS;

  // apb
  localparam int APB_ADDR_BITS = 12;
  localparam int SLICE_ADDR_BITS = 8;
  localparam int APB_DATA_BITS = 32;

  // revision fields, set by tie cells that a metal change can swap
  localparam int REVISION_BITS = 4;
  localparam logic [REVISION_BITS-1:0] SLICE_REVISION = 4'd1;
  localparam logic [REVISION_BITS-1:0] SPINE_REVISION = 4'd1;

endpackage
