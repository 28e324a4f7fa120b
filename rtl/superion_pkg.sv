// Superion-FBC design package
package superion_pkg;

  // decoder lanes a partition (1, 2 or 4), set by the trial synthesis
  localparam int LANES = 1;

  // panel and slice geometry
  localparam int PANEL_WIDTH = 1440;
  localparam int PANEL_LINES = 3200;
  localparam int SLICE_WIDTH = 90;
  localparam int SLICE_LINES = 8;
  localparam int SLICE_COLUMNS = 16;
  localparam int GROUPS = 30;

  // record layout in 64-bit GRAM words
  localparam int SLOT_WORDS = 14;
  localparam int RECORD_WORDS = 112;
  localparam int LINE_BUDGET = 896;

  // spare record slots in the frame memory
  localparam int SPARE_SLOTS = 8;
  localparam logic [19:0] SPARE_BASE_RESET = 20'hAF000;

  // partitions
  localparam int PARTITIONS = 4;
  localparam int PARTITION_SLICES = 4;
  localparam int LANE_SLICES = PARTITION_SLICES / LANES;

  // strobe to first source-driver pixel, in core cycles
  localparam int RELEASE_CYCLES = 16;

  // scan chains
  localparam int PARTITION_CHAINS = 2;
  localparam int SCAN_CHAINS = 12;

endpackage
