// Port partition: counts one port's events and drains them to the spine
module firn_part
  import firn_pkg::*;
(
  // clocks and reset
  input  logic clk_core,
  input  logic clk_core_gated,
  input  logic rst_n,

  // events, outer edge
  input  logic evt_valid,
  input  logic [ID_W-1:0] evt_id,
  input  logic [LEN_W-1:0] evt_len,

  // drain lanes
  output logic [DRAIN_LANES-1:0] drain_valid,
  input  logic [DRAIN_LANES-1:0] drain_ready,
  output logic [DRAIN_LANES*DELTA_W-1:0] drain_data,

  // apply lane
  input  logic apply_valid,
  output logic apply_ready,
  input  logic [INDEX_W-1:0] apply_index,
  input  logic [SUM_PKT_W-1:0] apply_pkts,
  input  logic [SUM_BYTE_W-1:0] apply_bytes,
  input  logic [EPOCH_W-1:0] apply_epoch,
  output logic apply_done,

  // epoch and wake
  input  logic epoch_open,
  input  logic [EPOCH_W-1:0] epoch_id,
  output logic [EPOCH_W-1:0] swept_epoch,
  output logic dirty,
  output logic clk_req,

  // register read
  input  logic rd_req,
  input  logic [RD_ADDR_W-1:0] rd_addr,
  output logic rd_valid,
  output logic [RD_DATA_W-1:0] rd_data,

  // memory test
  input  logic bist_start,
  output logic bist_done,
  output logic [BIST_MACROS-1:0] bist_fail,

  // test
  input  logic test_mode,
  input  logic test_scan_en,
  input  logic test_mbist,
  input  logic [PART_SCAN_CHAINS-1:0] test_scan_in,
  output logic [PART_SCAN_CHAINS-1:0] test_scan_out
);

endmodule
