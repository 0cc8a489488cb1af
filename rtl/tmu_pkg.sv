package tmu_pkg;

  // sizing
  localparam int CLIP_LEVELS = 6;
  localparam int LEVELS = 16;
  localparam int PIPES = 4;

  // tile coordinate width, wide enough for the largest pyramid level
  localparam int TILE_BITS = (17 - CLIP_LEVELS > 7) ? 17 - CLIP_LEVELS : 7;

  // scan chains
  localparam int PIPE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = PIPES * PIPE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // cache
  localparam int LINES = 16;

endpackage
