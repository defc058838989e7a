// Uzhhorod-OPU shared parameters

package opu_pkg;

  // pooling depth
  localparam int LEVELS = 4;

  // voxel and key fields
  localparam int CODE_W = 18;
  localparam int INDEX_W = 9;
  localparam int KEY_W = CODE_W + INDEX_W;
  localparam int FEATURE_W = 288;
  localparam int LANE_W = 64;
  localparam int SLICES = 4;
  localparam int LEVEL_W = 3;
  localparam int GEO_W = 34;

  // scan chains: four slices, two in geometry, top core, top register port
  localparam int SCAN_CHAINS = 8;
  localparam int GEO_SCAN_CHAINS = 2;

  // command credits held by geometry, equal to the slice command FIFO depth
  localparam int CMD_CREDITS = 16;

  // geometry command queue between segmenter and broadcast
  localparam int CMD_QUEUE_DEPTH = 256;

  // parent credits held by each slice, equal to the top's lane FIFO depth
  localparam int PARENT_CREDITS = 8;

  // register stages between geometry and the slices, both directions
  localparam int BCAST_STAGES = 3;

  // register addresses (word addresses on csr_addr)
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_POOL_MODE = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_TILE_COUNT = 6'h03;
  localparam logic [5:0] ADDR_VOXEL_COUNT = 6'h04;
  localparam logic [5:0] ADDR_DROP_COUNT = 6'h05;
  localparam logic [5:0] ADDR_PARENT_COUNT = 6'h06;
  localparam logic [5:0] ADDR_SCRATCH = 6'h07;

  localparam logic [31:0] ID_VALUE = {16'h4F50, 8'h00, 8'(LEVELS)};

endpackage
