// Firn-CAE top: eight port partitions around the merge spine
module firn_top
  import firn_pkg::*;
(
  // clocks and resets
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,

  // events, one port per partition
  input  logic evt0_valid,
  input  logic [ID_W-1:0] evt0_id,
  input  logic [LEN_W-1:0] evt0_len,
  input  logic evt1_valid,
  input  logic [ID_W-1:0] evt1_id,
  input  logic [LEN_W-1:0] evt1_len,
  input  logic evt2_valid,
  input  logic [ID_W-1:0] evt2_id,
  input  logic [LEN_W-1:0] evt2_len,
  input  logic evt3_valid,
  input  logic [ID_W-1:0] evt3_id,
  input  logic [LEN_W-1:0] evt3_len,
  input  logic evt4_valid,
  input  logic [ID_W-1:0] evt4_id,
  input  logic [LEN_W-1:0] evt4_len,
  input  logic evt5_valid,
  input  logic [ID_W-1:0] evt5_id,
  input  logic [LEN_W-1:0] evt5_len,
  input  logic evt6_valid,
  input  logic [ID_W-1:0] evt6_id,
  input  logic [LEN_W-1:0] evt6_len,
  input  logic evt7_valid,
  input  logic [ID_W-1:0] evt7_id,
  input  logic [LEN_W-1:0] evt7_len,

  // register port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // epoch
  output logic epoch_done,

  // test
  input  logic test_mode,
  input  logic test_scan_en,
  input  logic test_mbist,
  input  logic test_bist_start,
  output logic test_bist_done,
  output logic test_bist_fail,
  input  logic [TOP_SCAN_CHAINS-1:0] test_scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] test_scan_out
);

endmodule
