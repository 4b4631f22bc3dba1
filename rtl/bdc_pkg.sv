`ifndef BDC_LANES
`define BDC_LANES 9
`endif

package bdc_pkg;

  // sizing
  localparam int LANES = `BDC_LANES;
  localparam int TILES = 8;
  localparam int SLOTS = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int MASK_BANKS = 4;
  localparam int WEIGHT_BANKS = 2 * LANES;
  localparam int ROW_BITS = 16 * 8 * LANES;
  localparam int SLICE_BITS = 16 * LANES;
  localparam int DRAIN_BEATS = LANES;

  // scan
  localparam int TILE_CHAINS = 10;
  localparam int TOP_CHAINS = 24;
  localparam int SCAN_CHAINS = TOP_CHAINS + TILES * TILE_CHAINS;

  // gin beat types
  localparam logic [1:0] BEAT_PAIR = 2'd0;
  localparam logic [1:0] BEAT_SINGLE = 2'd1;
  localparam logic [1:0] BEAT_END = 2'd2;
  localparam logic [1:0] BEAT_CONFIG = 2'd3;

  // configuration map
  localparam logic [15:0] REGION_CONTROL = 16'h0000;
  localparam logic [15:0] REGION_WEIGHT = 16'h0001;
  localparam logic [15:0] ADDR_MASK_PTR = 16'h0000;

  // feed operations
  localparam logic OP_ACCUMULATE = 1'b0;
  localparam logic OP_DRAIN = 1'b1;

endpackage
