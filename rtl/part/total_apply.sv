// Apply stage of the shard's 256 unified totals
module total_apply
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // apply lane
  input  logic apply_valid,
  output logic apply_ready,
  input  logic [INDEX_W-1:0] apply_index,
  input  logic [SUM_PKT_W-1:0] apply_pkts,
  input  logic [SUM_BYTE_W-1:0] apply_bytes,
  input  logic [EPOCH_W-1:0] apply_epoch,
  output logic apply_done,

  // total reads for the register port
  input  logic read_request,
  input  logic [INDEX_W-1:0] read_index,
  output logic read_valid,
  output logic [EPOCH_W+TOTAL_PKT_W+TOTAL_BYTE_W-1:0] read_word,

  // total macros, entry j for macro 8 + j
  output logic [RF_MACROS-1:0] macro_ren,
  output logic [6:0] macro_raddr,
  input  logic [RF_MACROS*64-1:0] macro_rdata,
  output logic [RF_MACROS-1:0] macro_wen,
  output logic [6:0] macro_waddr,
  output logic [RF_MACROS*64-1:0] macro_wdata
);

endmodule
