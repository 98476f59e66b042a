// March C- engine and memory clear for the twelve collars of a partition
module part_bist
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // control
  input  logic bist_start,
  output logic busy,
  output logic run_active,
  output logic clear_active,
  output logic bist_done,
  output logic [BIST_MACROS-1:0] bist_fail,

  // collar bus
  output logic test_request,
  output logic test_access,
  output logic test_write,
  output logic [ROW_W-1:0] test_addr,
  output logic test_checker,
  output logic test_flip,
  output logic test_compare,
  output logic fail_clear,
  input  logic [BIST_MACROS-1:0] collar_fail
);

endmodule
