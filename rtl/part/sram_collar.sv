// Memory test collar around one SRAM wrapper
module sram_collar
  import firn_pkg::*;
#(
  parameter bit REGFILE = 1'b0,
  localparam int ADDR_W = REGFILE ? 7 : 8,
  localparam int DATA_W = REGFILE ? 64 : 32
) (
  input  logic clk,
  input  logic rst_n,

  // functional side
  input  logic func_ce,
  input  logic [ADDR_W-1:0] func_addr,
  input  logic func_we,
  input  logic [ADDR_W-1:0] func_waddr,
  input  logic [DATA_W-1:0] func_wdata,
  output logic [DATA_W-1:0] func_rdata,

  // test side, from the March engine
  input  logic test_mbist,
  input  logic test_request,
  input  logic test_access,
  input  logic test_write,
  input  logic [ROW_W-1:0] test_addr,
  input  logic test_checker,
  input  logic test_flip,
  input  logic test_compare,
  input  logic fail_clear,
  output logic fail
);

endmodule
