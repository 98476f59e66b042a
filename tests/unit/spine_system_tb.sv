// Developer test of the spine with the real partitions: the lane-to-write
// latency through internal probes, the close delay of the two epochs of the
// specification at the ports, totals after random traffic, and the edges at
// which a BIST run stops and resumes counting
module spine_system_tb;
  import firn_pkg::*;

  localparam int CORE_PS = 666;
  localparam int REG_PS = 4000;
  localparam int X = 7;
  localparam int Y = 2047;

  // BIST edges: the first dropped event after the pin, the pin to
  // test_bist_done, and test_bist_done to the first event taken again
  localparam int BIST_DROP_EDGE = 6;
  localparam int BIST_PIN_CYCLES = 5131;
  localparam int BIST_RESUME_EDGE = 255;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [NUM_PARTS-1:0] evt_valid = '0;
  logic [ID_W-1:0] evt_id = '0;
  logic [LEN_W-1:0] evt_len = '0;
  logic reg_req = 1'b0;
  logic [15:0] reg_addr = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic epoch_done;
  logic test_bist_start = 1'b0;
  logic test_bist_done;
  logic test_bist_fail;
  logic [TOP_SCAN_CHAINS-1:0] test_scan_out;
  longint cycle = 0;

  always #(CORE_PS / 2) clk_core = ~clk_core;
  always #(REG_PS / 2) clk_reg = ~clk_reg;
  always @(posedge clk_core) cycle <= cycle + 1;

  firn_top dut (
    .clk_core (clk_core),
    .clk_reg (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n (rst_reg_n),
    .evt0_valid (evt_valid[0]), .evt0_id (evt_id), .evt0_len (evt_len),
    .evt1_valid (evt_valid[1]), .evt1_id (evt_id), .evt1_len (evt_len),
    .evt2_valid (evt_valid[2]), .evt2_id (evt_id), .evt2_len (evt_len),
    .evt3_valid (evt_valid[3]), .evt3_id (evt_id), .evt3_len (evt_len),
    .evt4_valid (evt_valid[4]), .evt4_id (evt_id), .evt4_len (evt_len),
    .evt5_valid (evt_valid[5]), .evt5_id (evt_id), .evt5_len (evt_len),
    .evt6_valid (evt_valid[6]), .evt6_id (evt_id), .evt6_len (evt_len),
    .evt7_valid (evt_valid[7]), .evt7_id (evt_id), .evt7_len (evt_len),
    .reg_req (reg_req),
    .reg_we (1'b0),
    .reg_addr (reg_addr),
    .reg_wdata ('0),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .epoch_done (epoch_done),
    .test_mode (1'b0),
    .test_scan_en (1'b0),
    .test_mbist (1'b0),
    .test_bist_start (test_bist_start),
    .test_bist_done (test_bist_done),
    .test_bist_fail (test_bist_fail),
    .test_scan_in ('0),
    .test_scan_out (test_scan_out)
  );

  // probes: the delta of a counter leaving partition 0 and its write in shard 7
  longint leave_cycle = -1;
  longint write_cycle = -1;
  longint swept_cycle = -1;
  longint done_cycle = -1;
  int watch_id = -1;
  always @(posedge clk_core) begin
    if (dut.drain_valid[0][1] && dut.drain_ready[0][1]
        && int'(dut.drain_data[0][DELTA_W + ID_W + PART_PKT_W + PART_BYTE_W + EPOCH_W - 1 -: ID_W]) == watch_id) begin
      leave_cycle = cycle;
    end
    if (dut.u_part7.u_total_apply.w_valid && int'(dut.u_part7.u_total_apply.w_index) == watch_id >> 3) begin
      write_cycle = cycle;
    end
    if (dut.apply_done[7]) begin
      done_cycle = cycle;
    end
    if (dut.swept_epoch[0] != dut.u_epoch_tracker.last_closed && dut.swept_epoch[0] == dut.u_epoch_tracker.epoch
        && swept_cycle < 0 && dut.u_epoch_tracker.is_open) begin
      swept_cycle = cycle;
    end
  end

  longint unsigned expect_pkts [2048];
  longint unsigned expect_bytes [2048];
  int errors = 0;

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_addr = addr;
    while (!reg_ack) begin
      @(negedge clk_reg);
    end
    value = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) begin
      @(negedge clk_reg);
    end
  endtask

  // events on every port, at most one every two cycles
  task automatic traffic(input int length);
    logic [NUM_PARTS-1:0] last;
    last = '0;
    for (int t = 0; t < length; t++) begin
      @(negedge clk_core);
      evt_valid = '0;
      for (int p = 0; p < NUM_PARTS; p++) begin
        if (!last[p] && $urandom_range(99) < 45) begin
          evt_valid[p] = 1'b1;
        end
      end
      evt_id = ID_W'($urandom_range(2047));
      evt_len = LEN_W'($urandom_range(16383));
      for (int p = 0; p < NUM_PARTS; p++) begin
        if (evt_valid[p]) begin
          expect_pkts[evt_id] += 1;
          expect_bytes[evt_id] += longint'(evt_len);
        end
      end
      last = evt_valid;
    end
    @(negedge clk_core);
    evt_valid = '0;
  endtask

  task automatic one_event(input int id, output longint event_cycle, output longint close_cycle);
    @(negedge clk_core);
    evt_valid[0] = 1'b1;
    evt_id = ID_W'(id);
    evt_len = 14'd64;
    event_cycle = cycle;
    @(negedge clk_core);
    evt_valid[0] = 1'b0;
    while (!epoch_done) begin
      @(posedge clk_core);
    end
    close_cycle = cycle;
  endtask

  // STATUS bit 17 is the spine's clear flag, taken after each edge
  longint clear_fall = -1;
  logic clear_last = 1'b0;

  always @(posedge clk_core) begin
    #1;
    if (clear_last && !dut.clearing) begin
      clear_fall = cycle;
    end
    clear_last = dut.clearing;
  end

  task automatic port_drops(output int drops [NUM_PARTS]);
    logic [31:0] value;
    for (int p = 0; p < NUM_PARTS; p++) begin
      reg_read(16'(16'h0020 + 4 * p), value);
      drops[p] = int'(value[15:0]);
    end
  endtask

  // One event on port k at the k-th edge after the one that first samples
  // the pin, and one on port k at edge 251 + k after test_bist_done rises.
  // Events are dropped from the sixth edge after the pin, and taken again
  // from edge 255 after test_bist_done, where STATUS bit 17 falls.
  task automatic bist_edges();
    int drops_before [NUM_PARTS];
    int drops_after [NUM_PARTS];
    int expected;
    longint start_edge;
    longint done_edge;
    port_drops(drops_before);
    @(negedge clk_core);
    #(CORE_PS / 4);
    test_bist_start = 1'b1;
    start_edge = cycle + 1;
    evt_id = ID_W'(X);
    evt_len = 14'd64;
    for (int k = 0; k < NUM_PARTS; k++) begin
      evt_valid = NUM_PARTS'(1) << k;
      @(negedge clk_core);
    end
    evt_valid = '0;
    test_bist_start = 1'b0;
    while (test_bist_done !== 1'b1) begin
      @(negedge clk_core);
    end
    done_edge = cycle;
    if (done_edge - start_edge != BIST_PIN_CYCLES) begin
      $display("FAIL test_bist_done rose %0d cycles after the pin, %0d expected", done_edge - start_edge,
               BIST_PIN_CYCLES);
      errors++;
    end
    while (cycle < done_edge + BIST_RESUME_EDGE - 5) begin
      @(negedge clk_core);
    end
    for (int k = 0; k < NUM_PARTS; k++) begin
      evt_valid = NUM_PARTS'(1) << k;
      @(negedge clk_core);
    end
    evt_valid = '0;
    repeat (300) @(negedge clk_core);
    $display("BIST: pin at edge %0d, test_bist_done at %0d, STATUS bit 17 fell at %0d", start_edge, done_edge,
             clear_fall);
    if (clear_fall != done_edge + BIST_RESUME_EDGE) begin
      $display("FAIL STATUS bit 17 fell %0d cycles after test_bist_done, %0d expected", clear_fall - done_edge,
               BIST_RESUME_EDGE);
      errors++;
    end
    port_drops(drops_after);
    for (int p = 0; p < NUM_PARTS; p++) begin
      expected = drops_before[p] + (p >= BIST_DROP_EDGE ? 1 : 0) + (done_edge + BIST_RESUME_EDGE - 4 + p < clear_fall ? 1 : 0);
      if (drops_after[p] != expected) begin
        $display("FAIL port %0d: %0d drops, %0d expected (events at pin + %0d, and %0d cycles from the fall of STATUS bit 17)", p,
                 drops_after[p], expected, p, done_edge + BIST_RESUME_EDGE - 4 + p - clear_fall);
        errors++;
      end
    end
  endtask

  initial begin
    longint event_x;
    longint close_x;
    longint event_y;
    longint close_y;
    longint latency;
    longint delay;
    repeat (10) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (600) @(posedge clk_core);

    watch_id = X;
    swept_cycle = -1;
    one_event(X, event_x, close_x);
    $display("X: event %0d, leaves %0d, write %0d, swept seen %0d, close %0d",
             event_x, leave_cycle, write_cycle, swept_cycle, close_x);
    repeat (1000) @(posedge clk_core);

    watch_id = Y;
    swept_cycle = -1;
    leave_cycle = -1;
    write_cycle = -1;
    one_event(Y, event_y, close_y);
    $display("Y: event %0d, leaves %0d, write %0d, swept seen %0d, done %0d, close %0d",
             event_y, leave_cycle, write_cycle, swept_cycle, done_cycle, close_y);

    latency = write_cycle - leave_cycle;
    delay = (close_y - event_y) - (close_x - event_x);
    $display("FIGURE lane_to_write_cycles %0d", latency);
    $display("FIGURE close_delay_cycles %0d", delay);
    $display("FIGURE latency_offset_cycles %0d", latency - delay);

    // random traffic, then totals through the register port
    for (int i = 0; i < 2048; i++) begin
      expect_pkts[i] = 0;
      expect_bytes[i] = 0;
    end
    expect_pkts[X] = 1;
    expect_bytes[X] = 64;
    expect_pkts[Y] = 1;
    expect_bytes[Y] = 64;
    traffic(4000);
    repeat (6000) @(posedge clk_core);
    for (int k = 0; k < 400; k++) begin
      int id;
      logic [31:0] bytes_low;
      logic [31:0] pkts_low;
      id = (k < 2) ? (k == 0 ? X : Y) : $urandom_range(2047);
      reg_read(16'(16'h8000 + 16 * id), bytes_low);
      reg_read(16'(16'h8000 + 16 * id + 8), pkts_low);
      if (bytes_low != 32'(expect_bytes[id]) || pkts_low != 32'(expect_pkts[id])) begin
        $display("FAIL counter %0d reads %0d/%0d, expected %0d/%0d", id, pkts_low, bytes_low,
                 expect_pkts[id], expect_bytes[id]);
        errors++;
      end
    end
    $display("epochs closed %0d", dut.u_epoch_tracker.closed_count);

    bist_edges();
    if (latency == 11 && errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #(64'd2000000000);
    $display("watchdog");
    $finish;
  end

endmodule
