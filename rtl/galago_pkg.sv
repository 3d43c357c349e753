// Galago-IVTC package

package galago_pkg;

  // Search range, odd, 25 to 41
  localparam int SEARCH_WIDTH = 25;
  localparam int SEARCH_REACH = (SEARCH_WIDTH - 1) / 2;
  localparam int SEARCH_ROWS = 3;
  localparam int SEARCH_POINTS = SEARCH_ROWS * SEARCH_WIDTH;

  // Configuration vector fields
  localparam int CFG_BITS = 64;
  localparam int CFG_WIDTH_LSB = 0;
  localparam int CFG_HEIGHT_LSB = 4;
  localparam int CFG_COMB_T0_LSB = 12;
  localparam int CFG_COMB_T1_LSB = 20;
  localparam int CFG_COMB_T2_LSB = 28;
  localparam int CFG_CLEAN_T_LSB = 36;
  localparam int CFG_MOTION_T_LSB = 44;
  localparam int CFG_LOCK_START_LSB = 52;
  localparam int CFG_UNLOCK_STEP_LSB = 56;
  localparam int CFG_FILM_RUN_LSB = 60;

  localparam logic [CFG_BITS-1:0] CFG_RESET = {
    4'd3,     // FILM_RUN
    4'd4,     // UNLOCK_STEP
    4'd8,     // LOCK_START
    8'd24,    // MOTION_T
    8'd12,    // CLEAN_T
    8'd64,    // COMB_T2
    8'd24,    // COMB_T1
    8'd8,     // COMB_T0
    8'd135,   // HEIGHT
    4'd15     // WIDTH
  };

  // Map and statistics sizes
  localparam int REGIONS = 32;
  localparam int ENTRIES = 33;
  localparam int STATS_WORDS = 256;
  localparam int HISTORY_FIELDS = 10;

endpackage
