// Four-state check: no control output of firn_top is unknown after reset
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.666;
  localparam real REG_PERIOD_NS = 4.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 2;
  localparam int RUN_CYCLES = 900;
  localparam int ACCESS_LIMIT = 400;
  localparam int PORTS = 8;
  localparam int SCAN_CHAINS = 80;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic [PORTS-1:0] evt_valid = '0;
  logic [10:0] evt_id [PORTS];
  logic [13:0] evt_len [PORTS];
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic epoch_done;
  logic test_bist_done;
  logic test_bist_fail;
  logic [SCAN_CHAINS-1:0] test_scan_out;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      evt_id[port] = '0;
      evt_len[port] = '0;
    end
  end

  // The design starts with every register and memory unknown.
  firn_top dut (
    .clk_core (clk_core),
    .clk_reg (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n (rst_reg_n),
    .evt0_valid (evt_valid[0]),
    .evt0_id (evt_id[0]),
    .evt0_len (evt_len[0]),
    .evt1_valid (evt_valid[1]),
    .evt1_id (evt_id[1]),
    .evt1_len (evt_len[1]),
    .evt2_valid (evt_valid[2]),
    .evt2_id (evt_id[2]),
    .evt2_len (evt_len[2]),
    .evt3_valid (evt_valid[3]),
    .evt3_id (evt_id[3]),
    .evt3_len (evt_len[3]),
    .evt4_valid (evt_valid[4]),
    .evt4_id (evt_id[4]),
    .evt4_len (evt_len[4]),
    .evt5_valid (evt_valid[5]),
    .evt5_id (evt_id[5]),
    .evt5_len (evt_len[5]),
    .evt6_valid (evt_valid[6]),
    .evt6_id (evt_id[6]),
    .evt6_len (evt_len[6]),
    .evt7_valid (evt_valid[7]),
    .evt7_id (evt_id[7]),
    .evt7_len (evt_len[7]),
    .reg_req (reg_req),
    .reg_we (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .epoch_done (epoch_done),
    .test_mode (1'b0),
    .test_scan_en (1'b0),
    .test_mbist (1'b0),
    .test_bist_start (1'b0),
    .test_bist_done (test_bist_done),
    .test_bist_fail (test_bist_fail),
    .test_scan_in ('0),
    .test_scan_out (test_scan_out)
  );

  // clocks, with unrelated phases
  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #1.37;
    forever #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;
  end

  // checks
  // Outputs are judged from the release of their reset on, sampled midway
  // between two rising edges.
  bit core_checked;
  bit reg_checked;
  int core_samples;
  int reg_samples;
  int errors;

  always @(negedge clk_core) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown({epoch_done, test_bist_done, test_bist_fail})) begin
        errors++;
        $error("unknown core output at %0t: epoch_done %b test_bist_done %b test_bist_fail %b", $realtime,
               epoch_done, test_bist_done, test_bist_fail);
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_checked) begin
      reg_samples++;
      if ($isunknown(reg_ack)) begin
        errors++;
        $error("unknown reg_ack at %0t", $realtime);
      end
    end
  end

  // register port host, four-phase on clk_reg
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata);
    int waited = 0;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge clk_reg);
      waited++;
    end
    if (waited == ACCESS_LIMIT) begin
      errors++;
      $error("no acknowledge for address 0x%04x", address);
    end
    $display("xcheck: %s 0x%04x data 0x%08x", write ? "write" : "read", address, write ? wdata : reg_rdata);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(negedge clk_reg);
      waited++;
    end
  endtask

  // one event on a port, for one cycle
  task automatic send_event(input int port, input logic [10:0] id, input logic [13:0] length);
    @(negedge clk_core);
    evt_valid[port] = 1'b1;
    evt_id[port] = id;
    evt_len[port] = length;
    @(negedge clk_core);
    evt_valid[port] = 1'b0;
  endtask

  initial begin
    // a few cycles from the unknown start, then both resets at their minimum
    repeat (3) @(posedge clk_reg);
    #0.3;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD_NS);
        rst_core_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        #(REG_RESET_CYCLES * REG_PERIOD_NS);
        rst_reg_n = 1'b1;
        reg_checked = 1'b1;
      end
    join

    // register accesses during the memory clear, then events and an epoch
    access(1'b0, 16'h0000, '0);
    access(1'b0, 16'h0004, '0);
    for (int port = 0; port < PORTS; port++)
      send_event(port, 11'(8 * port + 3), 14'(64 + port));
    send_event(2, 11'd1021, 14'd1500);
    access(1'b1, 16'h0008, 32'd1);
    access(1'b0, 16'h0024, '0);
    access(1'b0, 16'h8000 + 16 * 3, '0);
    access(1'b0, 16'h000C, '0);
    while (core_samples < RUN_CYCLES)
      @(negedge clk_core);

    $display("xcheck: %0d clk_core and %0d clk_reg samples, %0d unknown", core_samples, reg_samples, errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $fatal(1, "XCHECK FAIL");
    $finish;
  end

endmodule
