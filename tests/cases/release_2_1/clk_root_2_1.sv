// From commit a835f77, rtl/spine/clk_root.sv, module renamed: git show a835f77:rtl/spine/clk_root.sv | sed 's/^module clk_root$/module clk_root_2_1/'
// Partition clock gates at the clock root
//
// The gated branch of every partition runs while its clk_req is high, for 16
// cycles after any valid that the spine sends toward it, during a core reset
// and in test mode. The enable is registered, so the gate's enable pin sees a
// short path, and every wake input is taken from the cycle in which the
// spine loads its boundary register, so the partition's first edge comes in
// time. A partition may still pause for a few cycles when its own work
// starts at the end of a wake, so clocked tells the spine's edge registers
// in which cycles the partition's outputs are taken. The free branch is the
// root clock itself.
module clk_root_2_1
  import firn_pkg::*;
(
  input  logic clk,
  input  logic in_reset,
  input  logic test_mode,
  input  logic test_scan_en,

  input  logic [NUM_PARTS-1:0] clk_req,
  input  logic [NUM_PARTS-1:0] wake,

  output logic [NUM_PARTS-1:0] clk_gated,
  output logic [NUM_PARTS-1:0] clk_free,

  // the partition's gated clock has an edge at the end of this cycle
  output logic [NUM_PARTS-1:0] clocked
);

  localparam int HOLD_CYCLES = 16;
  localparam int HOLD_W = $clog2(HOLD_CYCLES + 1);

  logic [NUM_PARTS-1:0] clk_req_seen;
  logic [NUM_PARTS-1:0][HOLD_W-1:0] hold_count;
  logic [NUM_PARTS-1:0] enable;

  for (genvar p = 0; p < NUM_PARTS; p++) begin : gen_part
    always_ff @(posedge clk) begin
      if (in_reset) begin
        clk_req_seen[p] <= 1'b0;
        hold_count[p] <= '0;
        enable[p] <= 1'b1;
      end else begin
        clk_req_seen[p] <= clk_req[p];
        if (wake[p]) begin
          hold_count[p] <= HOLD_W'(HOLD_CYCLES - 1);
        end else if (hold_count[p] != '0) begin
          hold_count[p] <= hold_count[p] - 1'b1;
        end
        enable[p] <= clk_req_seen[p] | wake[p] | (hold_count[p] != '0);
      end
    end

    // test mode is static and joins after the register
    assign clocked[p] = enable[p] | test_mode;

    firn_clock_gate u_gate (
      .clk (clk),
      .enable (clocked[p]),
      .test_en (test_scan_en),
      .gated_clk (clk_gated[p])
    );

    assign clk_free[p] = clk;
  end

endmodule
