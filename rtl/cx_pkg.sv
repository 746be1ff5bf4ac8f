// Sizes and constants shared by the partition and the top.
package cx_pkg;

  // ARRAY
  localparam int COLUMNS = 16;                   // output columns, symbols per block
  localparam int ROWS = 16;                      // coefficient rows per block
  localparam int LANES = 8;                      // coefficients per row
  localparam int ECHO_ROWS = 10;                 // rows 0 .. 9 hold the 80 echo taps
  localparam int NEXT_ROWS = 2;                  // rows per NEXT canceller

  // WIDTHS
  localparam int SYM_W = 3;
  localparam int ERR_W = 8;
  localparam int COEF_W = 16;
  localparam int PROD_W = 18;
  localparam int QUAD_W = 20;                    // sum of four lanes
  localparam int ROWSUM_W = 21;                  // sum of eight lanes
  localparam int ACC_W = 25;
  localparam int REP_W = 14;
  localparam int REP_SHIFT = 6;                  // replica = sat14((acc + 32) >>> 6)
  localparam int MU_W = 3;

  // ERROR DELAY
  localparam int L_MIN = 53;
  localparam int L_MAX = 68;
  localparam int L_OFFSET_W = 4;                 // register field holds L - 53

  // HISTORY
  localparam int SLICE = COLUMNS + LANES - 1;    // symbols one row of the filter reads
  localparam int OWN_WINDOW = (79 + COLUMNS > 96) ? 79 + COLUMNS : 96;
  localparam int OTHER_WINDOW = (15 + COLUMNS > 32) ? 15 + COLUMNS : 32;
  localparam int OWN_DEPTH = (OWN_WINDOW > L_MAX + 80) ? OWN_WINDOW : L_MAX + 80;
  localparam int OTHER_DEPTH = (OTHER_WINDOW > L_MAX + 16) ? OTHER_WINDOW : L_MAX + 16;

  // LATENCY
  localparam int LATENCY = 52;                   // symbol periods from symbol to replica
  localparam int READ_BLOCKS = LATENCY / COLUMNS;       // 3 at C = 16
  localparam int READ_POSITION = LATENCY % COLUMNS;     // 4 at C = 16

  // STORE
  localparam int SRAM_ADDR_W = 6;
  localparam int SRAM_DATA_W = 32;
  localparam int MACROS = LANES / 2;

  // SCAN
  localparam int PAIR_CHAINS = 4;
  localparam int TOP_CHAINS = 4 * PAIR_CHAINS + 3;

endpackage
