// Firn-CAE shared sizes and word formats
package firn_pkg;

  // sizing
  localparam int DRAIN_LANES = 2;
  localparam int NUM_PARTS = 8;
  localparam int NUM_BANKS = 8;
  localparam int BANKS_PER_LANE = NUM_BANKS / DRAIN_LANES;
  localparam int NUM_LANES = NUM_PARTS * DRAIN_LANES;

  // counter space
  localparam int ID_W = 11;
  localparam int LEN_W = 14;
  localparam int ROW_W = 8;
  localparam int BANK_W = 3;
  localparam int ROWS = 256;

  // partials
  localparam int PART_PKT_W = 12;
  localparam int PART_BYTE_W = 20;
  localparam int PARTIAL_W = PART_PKT_W + PART_BYTE_W;
  localparam int EPOCH_W = 8;

  // drain lane word: {id, pkts, bytes, epoch}
  localparam int DELTA_W = ID_W + PART_PKT_W + PART_BYTE_W + EPOCH_W;

  // merged delta toward a shard
  localparam int INDEX_W = 8;
  localparam int SUM_PKT_W = 16;
  localparam int SUM_BYTE_W = 24;

  // unified totals
  localparam int TOTAL_PKT_W = 56;
  localparam int TOTAL_BYTE_W = 64;
  localparam int TOTALS = 256;

  // register read bus toward a partition
  localparam int RD_ADDR_W = 9;
  localparam int RD_DATA_W = 16;
  localparam int RD_BEATS = 8;

  // memories of one partition
  localparam int BIST_MACROS = 12;
  localparam int RF_MACROS = 4;
  localparam int CLEAR_CYCLES = 256;

  // scan chains, fixed at the first synthesis
  localparam int PART_SCAN_CHAINS = 8;
  localparam int SPINE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = NUM_PARTS * PART_SCAN_CHAINS + SPINE_SCAN_CHAINS;

  typedef struct packed {
    logic [ID_W-1:0] id;
    logic [PART_PKT_W-1:0] pkts;
    logic [PART_BYTE_W-1:0] bytes;
    logic [EPOCH_W-1:0] epoch;
  } delta_t;

endpackage
