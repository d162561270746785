// Heaven-ESS lane constants

package ess_pkg;

  // shaping function
  localparam int INDEX_BITS = 48;
  localparam int COUNT_FIELD_BITS = 49;
  localparam int COUNT_DATA_BITS = 245;
  localparam int COUNT_PARITY_BITS = 11;
  localparam int SUBSEQ_DATA_BITS = 60;
  localparam int SUBSEQ_PARITY_BITS = 4;
  localparam int SEGMENT_BITS = 12;
  localparam int SEGMENTS = 5;
  localparam int SHELLS = 5;
  localparam int SHELL_SIZE_BITS = 8;
  localparam int BUDGET_BITS = 4;
  localparam logic [BUDGET_BITS-1:0] BUDGET_MAX = 4'd6;

  // memories
  localparam int COUNT_WORD_BITS = 256;
  localparam int COUNT_ADDR_BITS = 6;
  localparam int COUNT_WORDS = 64;
  localparam int SUBSEQ_WORD_BITS = 64;
  localparam int SUBSEQ_ADDR_BITS = 8;

  // lane
  // The block's engine count (1 to MAX_ENGINES). Both levels read it from here,
  // so a block with another count is synthesized, hardened and signed off with
  // its own lane.
  localparam int ENGINES = 8;
  localparam int MAX_ENGINES = 8;
  localparam int LANE_CHAINS = 8;
  localparam int LANE_MACROS = 16;
  localparam int SLICE_BITS = 32;

  // A job holds the engines for this many cycles after the cycle that
  // follows idx_valid, until its segment 4 leaves the output register.
  localparam int JOB_CYCLES = 24;

endpackage
