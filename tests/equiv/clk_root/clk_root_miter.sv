// Clock root against release 2.1's, compared at every output from reset on
module clk_root_miter
  import firn_pkg::*;
(
  input  logic clk,
  input  logic in_reset,
  input  logic test_mode,
  input  logic test_scan_en,
  input  logic [NUM_PARTS-1:0] clk_req,
  input  logic [NUM_PARTS-1:0] wake
);

  logic [NUM_PARTS-1:0] clk_gated;
  logic [NUM_PARTS-1:0] clk_free;
  logic [NUM_PARTS-1:0] clocked;
  logic [NUM_PARTS-1:0] reference_gated;
  logic [NUM_PARTS-1:0] reference_free;
  logic [NUM_PARTS-1:0] reference_clocked;

  clk_root u_root (
    .clk (clk),
    .in_reset (in_reset),
    .test_mode (test_mode),
    .test_scan_en (test_scan_en),
    .clk_req (clk_req),
    .wake (wake),
    .clk_gated (clk_gated),
    .clk_free (clk_free),
    .clocked (clocked)
  );

  clk_root_2_1 u_reference (
    .clk (clk),
    .in_reset (in_reset),
    .test_mode (test_mode),
    .test_scan_en (test_scan_en),
    .clk_req (clk_req),
    .wake (wake),
    .clk_gated (reference_gated),
    .clk_free (reference_free),
    .clocked (reference_clocked)
  );

  // Registers and gate latches start unknown, so the outputs are compared
  // from the first low clock phase after a reset edge, once every latch has
  // taken an enable from reset.
  logic reset_seen = 1'b0;
  logic compared = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | in_reset;
  end

  always_ff @(negedge clk) begin
    compared <= reset_seen;
  end

  always_comb begin
    if (compared) begin
      assert (clocked == reference_clocked);
      assert (clk_gated == reference_gated);
      assert (clk_free == reference_free);
    end
  end

endmodule
