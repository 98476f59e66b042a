// Scan shift through every chain of a routed netlist, firn_part or firn_top (SCAN_TOP)
module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 80;
`else
  localparam int CHAINS = 8;
`endif
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int MAX_LENGTH = 800;
  localparam int LONGEST_SEARCHED = 1024;
  localparam int CYCLES = 2 * LONGEST_SEARCHED;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode: both enables high, resets idle, functional inputs at 0.
`ifdef SCAN_TOP
  firn_top dut (
    .clk_core (clk),
    .clk_reg (clk),
    .rst_core_n (1'b1),
    .rst_reg_n (1'b1),
    .evt0_valid (1'b0), .evt0_id ('0), .evt0_len ('0),
    .evt1_valid (1'b0), .evt1_id ('0), .evt1_len ('0),
    .evt2_valid (1'b0), .evt2_id ('0), .evt2_len ('0),
    .evt3_valid (1'b0), .evt3_id ('0), .evt3_len ('0),
    .evt4_valid (1'b0), .evt4_id ('0), .evt4_len ('0),
    .evt5_valid (1'b0), .evt5_id ('0), .evt5_len ('0),
    .evt6_valid (1'b0), .evt6_id ('0), .evt6_len ('0),
    .evt7_valid (1'b0), .evt7_id ('0), .evt7_len ('0),
    .reg_req (1'b0),
    .reg_we (1'b0),
    .reg_addr ('0),
    .reg_wdata ('0),
    .reg_ack (),
    .reg_rdata (),
    .epoch_done (),
    .test_mode (1'b1),
    .test_scan_en (1'b1),
    .test_mbist (1'b0),
    .test_bist_start (1'b0),
    .test_bist_done (),
    .test_bist_fail (),
    .test_scan_in (scan_in),
    .test_scan_out (scan_out)
  );
`else
  firn_part dut (
    .clk_core (clk),
    .clk_core_gated (clk),
    .rst_n (1'b1),
    .evt_valid (1'b0),
    .evt_id ('0),
    .evt_len ('0),
    .drain_valid (),
    .drain_ready ('0),
    .drain_data (),
    .apply_valid (1'b0),
    .apply_ready (),
    .apply_index ('0),
    .apply_pkts ('0),
    .apply_bytes ('0),
    .apply_epoch ('0),
    .apply_done (),
    .epoch_open (1'b0),
    .epoch_id ('0),
    .swept_epoch (),
    .dirty (),
    .clk_req (),
    .rd_req (1'b0),
    .rd_addr ('0),
    .rd_valid (),
    .rd_data (),
    .bist_start (1'b0),
    .bist_done (),
    .bist_fail (),
    .test_mode (1'b1),
    .test_scan_en (1'b1),
    .test_mbist (1'b0),
    .test_scan_in (scan_in),
    .test_scan_out (scan_out)
  );
`endif

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  // Between two rising edges the outputs are sampled and the next inputs
  // driven, so a chain of L flops returns a bit L samples after it was driven.
  logic [CHAINS-1:0] driven [CYCLES];
  logic [CHAINS-1:0] sampled [CYCLES];

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      sampled[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        driven[cycle][chain] = $urandom % 2;
      scan_in = driven[cycle];
    end
  end

  // A chain of length L returns its input L cycles later, inverted when L is
  // odd, because every scan flop drives the next from QN.
  function automatic bit delivers(int chain, int length, bit inverted);
    for (int cycle = length; cycle < CYCLES; cycle++)
      if (sampled[cycle][chain] !== (driven[cycle - length][chain] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  int failures;
  int longest;

  initial begin
    repeat (CYCLES + 1) @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int opposite;
      found = 0;
      opposite = 0;
      for (int length = 1; length <= LONGEST_SEARCHED && found == 0; length++) begin
        if (delivers(chain, length, length % 2))
          found = length;
        else if (opposite == 0 && delivers(chain, length, !(length % 2)))
          opposite = length;
      end
      if (found == 0 && opposite != 0) begin
        failures++;
        $error("chain %0d: pattern returns after %0d cycles with the wrong polarity", chain, opposite);
      end else if (found == 0) begin
        failures++;
        $error("chain %0d: pattern never returns, last output %b", chain, sampled[CYCLES - 1][chain]);
      end else if (found > MAX_LENGTH) begin
        failures++;
        $error("chain %0d: %0d flops, over %0d", chain, found, MAX_LENGTH);
      end else begin
        $display("CHAIN %0d LENGTH %0d", chain, found);
      end
      longest = found > longest ? found : longest;
    end
    $display("FIGURE scan_longest_chain %0d", longest);
    if (failures == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $fatal(1, "SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
