// Filter parameters and field widths

package aff_pkg;

  // Array and band geometry
  localparam int ROWS = 240;
  localparam int BAND_COLUMNS = 80;
  localparam int BANDS = 4;

  // Region size in pixels (20 to 40), sets the table depths
  localparam int REGION_SIZE = 20;
  localparam int REGION_COLUMNS = (BAND_COLUMNS + REGION_SIZE - 1) / REGION_SIZE;
  localparam int REGION_ROWS = (ROWS + REGION_SIZE - 1) / REGION_SIZE;
  localparam int BAND_REGIONS = REGION_COLUMNS * REGION_ROWS;
  localparam int REGION_BITS = 6;
  localparam int ALL_REGIONS = BANDS * BAND_REGIONS;

  // Event fields
  localparam int EVENT_WIDTH = 32;
  localparam int TIMESTAMP_BITS = 14;
  localparam int TIME_BITS = 16;

  // Pixel map: five 12-bit pixels and a 4-bit epoch per 64-bit word
  localparam int MAP_ADDR_BITS = 10;
  localparam int MAP_DATA_BITS = 64;
  localparam int MAP_WORDS_USED = 960;
  localparam int PIXELS_PER_WORD = 5;
  localparam int PIXEL_BITS = 12;
  localparam int MAP_TIME_BITS = 11;
  localparam int EPOCH_BITS = 4;

  // Aging limits in 8 us map steps
  localparam int MAX_PERIOD_STEPS = 1500;
  localparam int MIN_PERIOD_STEPS = 50;

  // Scrubber spacing, and the scrub time's forward movement that one scrub of a bank pays for
  localparam int SCRUB_SPACING_SLOTS = 32;
  localparam int SCRUB_TAKE_MICROSECONDS = 42;

  // Estimator state
  localparam int PERIOD_BITS = 14;
  localparam int CONFIDENCE_BITS = 4;
  localparam int LOCK_CONFIDENCE = 4;
  localparam int LOCK_STATE_BIT = CONFIDENCE_BITS + PERIOD_BITS;
  localparam int EST_ADDR_BITS = 8;
  localparam int EST_DATA_BITS = 32;

  // Links between a band and the top
  localparam int OBS_WIDTH = REGION_BITS + MAP_TIME_BITS + TIME_BITS;
  localparam int PRED_WIDTH = REGION_BITS + 1 + PERIOD_BITS + TIME_BITS;

  // Local prediction table: edges advanced without a broadcast before the entry unlocks
  localparam int STALE_ADVANCE_LIMIT = 15;

  // Output FIFOs
  localparam int BAND_FIFO_DEPTH = 8;
  localparam int OBS_FIFO_DEPTH = 4;

  // Scan chains
  localparam int BAND_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int ALL_CHAINS = BANDS * BAND_CHAINS + TOP_CHAINS;

  // Register defaults
  localparam logic [7:0] TICK_DIVIDER_RESET = 8'd100;
  localparam logic [7:0] WINDOW_MIN_RESET = 8'd32;
  localparam logic [3:0] NEIGHBOR_MIN_RESET = 4'd2;
  localparam logic [3:0] LOCK_AT_RESET = 4'(LOCK_CONFIDENCE);
  localparam logic [3:0] UNLOCK_AT_RESET = 4'(LOCK_CONFIDENCE);

endpackage
