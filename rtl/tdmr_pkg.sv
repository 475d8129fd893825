package tdmr_pkg;

  // trellis
  localparam int NUM_STATES = 8;
  localparam int PAIRS_PER_WINDOW = 64;
  localparam int MAX_WINDOWS = 512;

  // arithmetic widths
  localparam int SAMPLE_WIDTH = 7;
  localparam int NBR_WIDTH = 6;
  localparam int BM_WIDTH = 8;
  localparam int BM_LANES = 32;
  localparam int BM_WORD_WIDTH = BM_LANES * BM_WIDTH;
  localparam int GAMMA_WIDTH = 9;
  localparam int GAMMAS = NUM_STATES * 4;
  localparam int SM_WIDTH = 11;
  localparam int ALPHA_WIDTH = 8;
  localparam int ALPHA_WORD_WIDTH = NUM_STATES * ALPHA_WIDTH;
  localparam int LLR_WIDTH = 6;
  localparam int WINDOW_INDEX_WIDTH = 9;

  // configuration
  localparam int TABLE_ENTRIES = 72;
  localparam int TABLE_ENTRY_WIDTH = 23;
  localparam int TARGET_TERMS = 16;
  localparam int TARGET_TERM_WIDTH = 11;
  localparam int PREDICTOR_WIDTH = 6;
  localparam int CTX_WIDTH = 2;

  // pipeline depths, in cycles
  localparam int BMU_DEPTH = 5;
  localparam int LLR_DEPTH = 4;
  localparam int CORE_RESET_HOLD = 16;

endpackage
