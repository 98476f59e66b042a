// Unit bench: March engine and memory clear over twelve collars with planted faults
`timescale 1ns/1ps
module part_bist_tb;
  import firn_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.3545 clk = ~clk;

  // planted fault, read by the wrapper stand-ins
  logic fault_on = 1'b0;
  string fault_path = "";
  int fault_row = 0;
  int fault_bit = 0;
  logic fault_value = 1'b0;

  // engine
  logic bist_start = 1'b0;
  logic busy;
  logic run_active;
  logic clear_active;
  logic bist_done;
  logic [BIST_MACROS-1:0] bist_fail;
  logic test_request;
  logic test_access;
  logic test_write;
  logic [ROW_W-1:0] test_addr;
  logic test_checker;
  logic test_flip;
  logic test_compare;
  logic fail_clear;
  logic [BIST_MACROS-1:0] collar_fail;
  logic [RF_MACROS-1:0] collide;

  // functional side of every macro, driven by the bench
  logic [BIST_MACROS-1:0] func_ce = '0;
  logic [BIST_MACROS-1:0] func_we = '0;
  logic [13:0] func_addr = '0;
  logic [63:0] func_wdata = '0;
  logic [63:0] func_rdata [BIST_MACROS];

  part_bist u_bist (
    .clk (clk),
    .rst_n (rst_n),
    .bist_start (bist_start),
    .busy (busy),
    .run_active (run_active),
    .clear_active (clear_active),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .test_request (test_request),
    .test_access (test_access),
    .test_write (test_write),
    .test_addr (test_addr),
    .test_checker (test_checker),
    .test_flip (test_flip),
    .test_compare (test_compare),
    .fail_clear (fail_clear),
    .collar_fail (collar_fail)
  );

  for (genvar m = 0; m < NUM_BANKS; m++) begin : g_bank
    logic [31:0] rdata;

    sram_collar #(.REGFILE(1'b0)) u_collar (
      .clk (clk),
      .rst_n (rst_n),
      .func_ce (func_ce[m]),
      .func_addr (func_addr[7:0]),
      .func_we (func_we[m]),
      .func_wdata (func_wdata[31:0]),
      .func_rdata (rdata),
      .test_mbist (1'b0),
      .test_request (test_request),
      .test_access (test_access),
      .test_write (test_write),
      .test_addr (test_addr),
      .test_checker (test_checker),
      .test_flip (test_flip),
      .test_compare (test_compare),
      .fail_clear (fail_clear),
      .fail (collar_fail[m])
    );

    assign func_rdata[m] = {32'h0, rdata};
  end

  for (genvar j = 0; j < RF_MACROS; j++) begin : g_total
    sram_collar #(.REGFILE(1'b1)) u_collar (
      .clk (clk),
      .rst_n (rst_n),
      .func_ce (func_ce[NUM_BANKS + j]),
      .func_addr ({func_addr[6:0], func_addr[6:0]}),
      .func_we (func_we[NUM_BANKS + j]),
      .func_wdata (func_wdata),
      .func_rdata (func_rdata[NUM_BANKS + j]),
      .test_mbist (1'b0),
      .test_request (test_request),
      .test_access (test_access),
      .test_write (test_write),
      .test_addr (test_addr),
      .test_checker (test_checker),
      .test_flip (test_flip),
      .test_compare (test_compare),
      .fail_clear (fail_clear),
      .fail (collar_fail[NUM_BANKS + j])
    );

    assign collide[j] = u_collar.g_regfile.ren & u_collar.g_regfile.wen
                        & (u_collar.g_regfile.raddr == u_collar.g_regfile.waddr);
  end

  int errors = 0;
  int cycle = 0;
  int bist_cycles = 0;
  int busy_cycles = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (collide != '0) begin
      $display("ERROR a regfile reads the row it writes at cycle %0d", cycle);
      errors++;
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  // every row of every macro reads 0 through the functional port
  task automatic check_cleared(int skip_macro);
    func_ce = '1;
    func_we = '0;
    for (int row = 0; row <= 256; row++) begin
      func_addr = 14'(row);
      if (row == 256) func_ce = '0;
      idle(1);
      if (row > 0) begin
        for (int m = 0; m < BIST_MACROS; m++) begin
          if (m != skip_macro && (m < NUM_BANKS || row <= 128) && func_rdata[m] !== '0 && errors < 20) begin
            $display("ERROR macro %0d row %0d holds %h after the clear", m, row - 1, func_rdata[m]);
            errors++;
          end
        end
      end
    end
  endtask

  // write noise into every macro through the functional port
  task automatic scribble();
    func_ce = BIST_MACROS'(8'hff);
    func_we = '1;
    for (int row = 0; row < 256; row++) begin
      func_addr = 14'(row);
      func_wdata = {$urandom, $urandom};
      idle(1);
    end
    func_ce = '0;
    func_we = '0;
  endtask

  task automatic run(int macro, int row, int bit_index, logic value, logic noise);
    logic [BIST_MACROS-1:0] expect_fail;
    int start_cycle;

    fault_on = (macro >= 0);
    if (macro >= NUM_BANKS) begin
      fault_path = $sformatf("part_bist_tb.g_total[%0d].u_collar.g_regfile.u_regfile", macro - NUM_BANKS);
    end else begin
      fault_path = $sformatf("part_bist_tb.g_bank[%0d].u_collar.g_sram.u_sram", macro);
    end
    fault_row = row;
    fault_bit = bit_index;
    fault_value = value;
    expect_fail = (macro >= 0) ? BIST_MACROS'(1) << macro : '0;

    scribble();
    start_cycle = cycle;
    bist_start = 1'b1;
    idle(1);
    bist_start = 1'b0;
    idle(2);
    if (bist_done) begin
      $display("ERROR bist_done still high after a start");
      errors++;
    end

    // functional traffic and a second start must not disturb the run
    while (!bist_done) begin
      if (noise && cycle - start_cycle > 4) begin
        func_ce = BIST_MACROS'($urandom);
        func_we = BIST_MACROS'($urandom);
        func_addr = 14'($urandom);
        func_wdata = {$urandom, $urandom};
        bist_start = (cycle - start_cycle == 1000);
      end
      if (!busy && cycle - start_cycle > 4) begin
        $display("ERROR busy low during the run");
        errors++;
      end
      idle(1);
    end
    func_ce = '0;
    func_we = '0;
    bist_start = 1'b0;
    bist_cycles = cycle - start_cycle;
    if (bist_fail !== expect_fail) begin
      $display("ERROR fault in macro %0d row %0d bit %0d stuck at %0d: bist_fail %b, expected %b",
               macro, row, bit_index, value, bist_fail, expect_fail);
      errors++;
    end
    while (busy) idle(1);
    busy_cycles = cycle - start_cycle;
    if (!bist_done) begin
      $display("ERROR bist_done fell before the next start");
      errors++;
    end
    $display("fault macro %0d: bist_fail %03h, done after %0d cycles, clear ended after %0d",
             macro, bist_fail, bist_cycles, busy_cycles);
    check_cleared(macro);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // reset, then the clear of 256 cycles
    idle(5);
    rst_n = 1'b1;
    busy_cycles = 0;
    while (busy) begin
      idle(1);
      busy_cycles++;
    end
    $display("clear after reset: %0d cycles", busy_cycles);
    if (bist_done || bist_fail != '0) begin
      $display("ERROR results not clear after reset");
      errors++;
    end
    check_cleared(-1);

    run(-1, 0, 0, 1'b0, 1'b1);
    run(3, 17, 5, 1'b1, 1'b0);
    run(0, 255, 31, 1'b0, 1'b0);
    run(7, 128, 12, 1'b1, 1'b0);
    run(10, 100, 63, 1'b1, 1'b0);
    run(9, 0, 0, 1'b0, 1'b0);
    run(11, 127, 40, 1'b0, 1'b0);
    run(8, 64, 33, 1'b1, 1'b1);
    run(-1, 0, 0, 1'b0, 1'b0);

    // a core reset in the middle of a run ends it and clears again
    bist_start = 1'b1;
    idle(1);
    bist_start = 1'b0;
    idle(2000);
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(1);
    if (!busy || run_active || bist_done) begin
      $display("ERROR no clear after a reset in the middle of a run");
      errors++;
    end
    while (busy) idle(1);
    check_cleared(-1);
    $display("FIGURE bist_cycles %0d", bist_cycles);

    if (errors == 0) begin
      $display("UNIT PASS part_bist");
    end else begin
      $display("UNIT FAIL part_bist: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL part_bist: watchdog");
    $finish;
  end

endmodule
