// Register reads of a total or the port status, returned in beats
module reg_read
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // register read bus
  input  logic rd_req,
  input  logic [RD_ADDR_W-1:0] rd_addr,
  output logic rd_valid,
  output logic [RD_DATA_W-1:0] rd_data,

  // sources
  input  logic [17:0] port_status,
  input  logic memory_busy,
  output logic total_request,
  output logic [INDEX_W-1:0] total_index,
  input  logic total_valid,
  input  logic [EPOCH_W+TOTAL_PKT_W+TOTAL_BYTE_W-1:0] total_word
);

endmodule
