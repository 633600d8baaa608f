// Bhilai-SpMV package

package spmv_pkg;

  // sizing
  localparam int PIPES = 2;
  localparam int PARTS = 8;
  localparam int LANES = 16;
  localparam int PORT_LANES = 3;

  // stream widths
  localparam int NZ_WIDTH = 64 * LANES;
  localparam int VEC_ENTRIES = 8;
  localparam int VEC_WIDTH = 32 * VEC_ENTRIES;
  localparam int DRAIN_WIDTH = 512;

  // rows and columns
  localparam int ROW_BITS = 13;
  localparam int COL_BITS = 16;
  localparam int LOCAL_ROW_BITS = 10;
  localparam int MAX_ROWS = 8192;

  // partition storage
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 128;
  localparam int WORD_BITS = 7;
  localparam int DRAIN_INDEX_BITS = 9;

  // input queue and credits
  localparam int QUEUE_DEPTH = 32;
  localparam int CREDIT_BITS = 6;

  // scan
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = PARTS * PART_CHAINS + TOP_CHAINS;

  // drain request to read data at the partition pins, in cycles
  localparam int DRAIN_LATENCY = 3;

endpackage
