// Reset synchronizers and the core reset pipeline
module rst_sync
  import firn_pkg::*;
(
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,

  // register side, released on clk_reg
  output logic rst_reg,

  // spine and partitions, two stages behind the synchronizer
  output logic rst_core,
  output logic [NUM_PARTS-1:0] part_rst_n,

  // high from the reset's assertion until the last stage has released
  output logic core_in_reset
);

  logic reg_sync_n;
  logic core_sync_n;
  logic core_stage;

  firn_reset_sync u_reg_sync (
    .clk (clk_reg),
    .arst_n (rst_reg_n),
    .rst_n (reg_sync_n)
  );

  firn_reset_sync u_core_sync (
    .clk (clk_core),
    .arst_n (rst_core_n),
    .rst_n (core_sync_n)
  );

  assign rst_reg = ~reg_sync_n;

  // pipeline, last stage copied for the spine and for each partition
  always_ff @(posedge clk_core) begin
    core_stage <= core_sync_n;
    rst_core <= ~core_stage;
    part_rst_n <= {NUM_PARTS{core_stage}};
  end

  assign core_in_reset = ~core_sync_n | ~core_stage | rst_core;

endmodule
