// Unit bench: apply pipeline, register reads and memory clear of one shard
`timescale 1ns/1ps
module total_apply_tb;
  import firn_pkg::*;

  localparam int WORD_W = EPOCH_W + TOTAL_PKT_W + TOTAL_BYTE_W;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.3545 clk = ~clk;

  // apply lane
  logic apply_valid = 1'b0;
  logic apply_ready;
  logic [INDEX_W-1:0] apply_index = '0;
  logic [SUM_PKT_W-1:0] apply_pkts = '0;
  logic [SUM_BYTE_W-1:0] apply_bytes = '0;
  logic [EPOCH_W-1:0] apply_epoch = '0;
  logic apply_done;

  // register read bus
  logic rd_req = 1'b0;
  logic [RD_ADDR_W-1:0] rd_addr = '0;
  logic rd_valid;
  logic [RD_DATA_W-1:0] rd_data;
  logic [17:0] port_status = 18'h2a5c3;

  // memory test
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
  logic [RF_MACROS-1:0] total_fail;

  // between the units
  logic total_request;
  logic [INDEX_W-1:0] total_index;
  logic total_valid;
  logic [WORD_W-1:0] total_word;
  logic [RF_MACROS-1:0] macro_ren;
  logic [6:0] macro_raddr;
  logic [RF_MACROS*64-1:0] macro_rdata;
  logic [RF_MACROS-1:0] macro_wen;
  logic [6:0] macro_waddr;
  logic [RF_MACROS*64-1:0] macro_wdata;
  logic [RF_MACROS-1:0] collide;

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
    .collar_fail ({total_fail, 8'h00})
  );

  total_apply u_apply (
    .clk (clk),
    .rst_n (rst_n & ~busy),
    .apply_valid (apply_valid),
    .apply_ready (apply_ready),
    .apply_index (apply_index),
    .apply_pkts (apply_pkts),
    .apply_bytes (apply_bytes),
    .apply_epoch (apply_epoch),
    .apply_done (apply_done),
    .read_request (total_request),
    .read_index (total_index),
    .read_valid (total_valid),
    .read_word (total_word),
    .macro_ren (macro_ren),
    .macro_raddr (macro_raddr),
    .macro_rdata (macro_rdata),
    .macro_wen (macro_wen),
    .macro_waddr (macro_waddr),
    .macro_wdata (macro_wdata)
  );

  reg_read u_read (
    .clk (clk),
    .rst_n (rst_n),
    .rd_req (rd_req),
    .rd_addr (rd_addr),
    .rd_valid (rd_valid),
    .rd_data (rd_data),
    .port_status (port_status),
    .memory_busy (busy),
    .total_request (total_request),
    .total_index (total_index),
    .total_valid (total_valid),
    .total_word (total_word)
  );

  for (genvar j = 0; j < RF_MACROS; j++) begin : g_total
    sram_collar #(.REGFILE(1'b1)) u_collar (
      .clk (clk),
      .rst_n (rst_n),
      .func_ce (macro_ren[j]),
      .func_addr ({macro_waddr, macro_raddr}),
      .func_we (macro_wen[j]),
      .func_wdata (macro_wdata[64*j +: 64]),
      .func_rdata (macro_rdata[64*j +: 64]),
      .test_mbist (1'b0),
      .test_request (test_request),
      .test_access (test_access),
      .test_write (test_write),
      .test_addr (test_addr),
      .test_checker (test_checker),
      .test_flip (test_flip),
      .test_compare (test_compare),
      .fail_clear (fail_clear),
      .fail (total_fail[j])
    );

    assign collide[j] = u_collar.g_regfile.ren & u_collar.g_regfile.wen
                        & (u_collar.g_regfile.raddr == u_collar.g_regfile.waddr);
  end

  // reference model
  typedef struct {
    int seq;
    logic [WORD_W-1:0] value;
  } step_t;

  step_t history [TOTALS][$];
  logic [WORD_W-1:0] model [TOTALS];
  int accepted = 0;
  int completed = 0;
  int order [$];
  int errors = 0;
  int cycle = 0;
  logic busy_before = 1'b1;
  int latency_min = 1000;
  int latency_max = 0;
  int accept_cycle [$];
  int collisions = 0;
  int reads_checked = 0;
  int read_include = -1;
  int read_target = 0;
  logic [WORD_W-1:0] read_expect;

  function automatic logic [WORD_W-1:0] apply_rule(logic [WORD_W-1:0] old, int pkts, int bytes, int epoch);
    logic [EPOCH_W-1:0] old_epoch;
    logic [TOTAL_PKT_W-1:0] old_pkts;
    logic [TOTAL_BYTE_W-1:0] old_bytes;
    logic [EPOCH_W-1:0] delta_epoch;
    {old_epoch, old_pkts, old_bytes} = old;
    delta_epoch = EPOCH_W'(epoch);
    old_pkts = old_pkts + TOTAL_PKT_W'(pkts);
    old_bytes = old_bytes + TOTAL_BYTE_W'(bytes);
    if (old_epoch != EPOCH_W'(delta_epoch + 1)) begin
      old_epoch = delta_epoch;
    end
    return {old_epoch, old_pkts, old_bytes};
  endfunction

  function automatic logic [WORD_W-1:0] value_after(int index, int included);
    logic [WORD_W-1:0] value = '0;
    foreach (history[index][k]) begin
      if (history[index][k].seq < included) begin
        value = history[index][k].value;
      end
    end
    return value;
  endfunction

  task automatic clear_model();
    for (int i = 0; i < TOTALS; i++) begin
      model[i] = '0;
      history[i].delete();
    end
    order.delete();
    accept_cycle.delete();
  endtask

  // observe at the falling edge, where every register has settled
  always @(negedge clk) begin
    cycle <= cycle + 1;
    busy_before <= busy;

    // a read issues in the cycle in which read_pending is high
    if (rst_n && !busy && u_apply.read_pending) begin
      read_include = accepted - int'(u_apply.head_valid) - int'(u_apply.spare_valid);
      read_target = int'(u_apply.read_pending_index);
      read_expect = value_after(read_target, read_include);
    end

    if (apply_valid && apply_ready) begin
      model[apply_index] = apply_rule(model[apply_index], int'(apply_pkts), int'(apply_bytes), int'(apply_epoch));
      history[apply_index].push_back('{seq: accepted, value: model[apply_index]});
      order.push_back(int'(apply_index));
      accept_cycle.push_back(cycle);
      accepted++;
    end

    if (apply_done) begin
      int latency;
      if (order.size() == 0) begin
        $display("ERROR apply_done without a delta at cycle %0d", cycle);
        errors++;
      end else begin
        void'(order.pop_front());
        latency = cycle - accept_cycle.pop_front();
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
      completed++;
    end

    if (busy && busy_before && apply_ready) begin
      $display("ERROR apply_ready high during a memory test or clear at cycle %0d", cycle);
      errors++;
    end

    if (collide != '0) begin
      $display("ERROR a total macro reads the row it writes at cycle %0d (%b)", cycle, collide);
      collisions++;
      errors++;
    end
  end

  // apply lane driver
  task automatic send(int index, int pkts, int bytes, int epoch);
    apply_valid = 1'b1;
    apply_index = INDEX_W'(index);
    apply_pkts = SUM_PKT_W'(pkts);
    apply_bytes = SUM_BYTE_W'(bytes);
    apply_epoch = EPOCH_W'(epoch);
    @(negedge clk);
    while (!apply_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #0.1;
    apply_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  // register read: request, collect eight beats
  task automatic read_word(int addr, output logic [WORD_W-1:0] word);
    rd_req = 1'b1;
    rd_addr = RD_ADDR_W'(addr);
    @(posedge clk);
    #0.1;
    rd_req = 1'b0;
    while (!rd_valid) begin
      @(posedge clk);
      #0.1;
    end
    for (int beat = 0; beat < RD_BEATS; beat++) begin
      if (!rd_valid) begin
        $display("ERROR beat %0d of a read missing", beat);
        errors++;
      end
      word[RD_DATA_W*beat +: RD_DATA_W] = rd_data;
      @(posedge clk);
      #0.1;
    end
    if (rd_valid) begin
      $display("ERROR more than eight beats");
      errors++;
    end
  endtask

  task automatic check_total_read(int index);
    logic [WORD_W-1:0] word;
    read_include = -1;
    read_word(index, word);
    if (read_include < 0) begin
      $display("ERROR read of total %0d never issued", index);
      errors++;
    end else if (read_target != index || word !== read_expect) begin
      $display("ERROR read of total %0d: got %h, expected %h (after %0d deltas)", index, word, read_expect, read_include);
      errors++;
    end
    reads_checked++;
  endtask

  // read in parallel with the apply traffic
  task automatic read_later(int delay, int index);
    fork
      begin
        idle(delay);
        check_total_read(index);
      end
    join_none
  endtask

  task automatic drain();
    idle(12);
    if (order.size() != 0) begin
      $display("ERROR %0d deltas never completed", order.size());
      errors++;
    end
  endtask

  task automatic check_all_totals();
    for (int i = 0; i < TOTALS; i++) begin
      logic [WORD_W-1:0] word;
      read_word(i, word);
      if (word !== model[i]) begin
        $display("ERROR total %0d holds %h, expected %h", i, word, model[i]);
        errors++;
      end
    end
  endtask

  initial begin
    logic [WORD_W-1:0] word;
    int seed;
    int bist_cycles;
    int hot [4] = '{9, 10, 137, 138};

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    clear_model();

    // reset, then the memory clear
    idle(5);
    rst_n = 1'b1;
    idle(1);
    if (!busy) begin
      $display("ERROR no memory clear after reset");
      errors++;
    end
    while (busy) idle(1);

    // status word
    read_word(9'h100, word);
    if (word !== WORD_W'(port_status)) begin
      $display("ERROR status read %h", word);
      errors++;
    end
    // the partition ignores the low address bits of a status read
    read_word(9'h105, word);
    if (word !== WORD_W'(port_status)) begin
      $display("ERROR status read at 105 %h", word);
      errors++;
    end

    // isolated delta: latency
    send(3, 1, 100, 0);
    drain();
    check_total_read(3);
    // transfer cycle is cycle 7 of the delta pipeline, apply_done rises in cycle 12
    $display("apply_done latency from the transfer cycle: %0d cycles", latency_min);
    if (latency_min != 5 || latency_max != 5) begin
      $display("ERROR apply latency %0d..%0d, expected 5", latency_min, latency_max);
      errors++;
    end

    // same counter 1, 2, 3 and 4 cycles apart, idle between
    for (int gap = 1; gap <= 4; gap++) begin
      for (int total = 0; total < 2; total++) begin
        int index = 17 + 128 * total + gap;
        send(index, 3 + gap, 1000 * gap + 7, 2);
        idle(gap - 1);
        send(index, 5 + gap, 50000 + gap, 2);
        idle(gap - 1);
        send(index, 11, 16777215, 3);
      end
    end
    drain();

    // same counter with other counters between
    for (int gap = 1; gap <= 3; gap++) begin
      send(40, 1, 111, 4);
      for (int other = 0; other < gap - 1; other++) begin
        send(41 + other + 128 * (other % 2), 2, 222, 4);
      end
      send(40, 3, 333, 4);
      for (int other = 0; other < gap - 1; other++) begin
        send(141 + other, 2, 222, 4);
      end
      send(40, 5, 555, 5);
    end
    drain();

    // back to back on one counter, long run
    for (int beat = 0; beat < 40; beat++) begin
      send(200, beat + 1, 65536 * beat + 3, 6);
    end
    drain();

    // epoch rule, including the wrap at 255
    begin
      int epochs [] = '{5, 5, 6, 5, 7, 255, 0, 255, 0, 1, 3, 2};
      foreach (epochs[k]) begin
        send(90, 1, 1, epochs[k]);
        idle(k % 4);
      end
      drain();
      foreach (epochs[k]) begin
        send(91, 1, 1, epochs[k]);
      end
      drain();
      check_total_read(90);
      check_total_read(91);
      if (model[90][WORD_W-1 -: EPOCH_W] !== 8'd3 || model[91][WORD_W-1 -: EPOCH_W] !== 8'd3) begin
        $display("ERROR epoch model %0d %0d", model[90][WORD_W-1 -: EPOCH_W], model[91][WORD_W-1 -: EPOCH_W]);
        errors++;
      end
    end

    // register reads placed against writes of the same counter
    for (int offset = 0; offset < 8; offset++) begin
      for (int gap = 1; gap <= 3; gap++) begin
        read_later(offset, 60);
        send(60, 1, 10 + offset, 7);
        idle(gap - 1);
        send(60, 2, 20 + offset, 7);
        idle(gap - 1);
        send(60, 4, 40 + offset, 8);
        idle(24);
      end
    end
    drain();

    // random traffic over a few hot counters in both pairs, with reads
    for (int beat = 0; beat < 3000; beat++) begin
      int index = ($urandom % 8 == 0) ? int'($urandom % TOTALS) : hot[$urandom % 4];
      send(index, int'($urandom % 65536), int'($urandom % 16777216), int'($urandom % 4) + 10);
      if ($urandom % 4 == 0) idle(int'($urandom % 4));
      if (beat % 40 == 5) read_later(int'($urandom % 6), hot[$urandom % 4]);
    end
    drain();
    idle(20);
    check_all_totals();

    // a memory test in the middle of traffic clears every total
    for (int beat = 0; beat < 10; beat++) begin
      send(beat, 1, 1, 1);
    end
    bist_start = 1'b1;
    idle(1);
    bist_start = 1'b0;
    bist_cycles = 0;
    while (!bist_done) begin
      idle(1);
      bist_cycles++;
    end
    $display("bist_done %0d cycles after start", bist_cycles);
    if (bist_fail !== '0) begin
      $display("ERROR bist_fail %h on good macros", bist_fail);
      errors++;
    end
    read_word(5, word);
    if (word !== '0) begin
      $display("ERROR total read during the clear returned %h", word);
      errors++;
    end
    while (busy) idle(1);
    clear_model();
    accepted = 0;
    completed = 0;
    check_all_totals();
    send(5, 1, 9, 0);
    drain();
    check_total_read(5);

    $display("reads checked %0d, deltas completed %0d, same-row collisions %0d", reads_checked, completed, collisions);
    if (errors == 0) begin
      $display("UNIT PASS total_apply");
    end else begin
      $display("UNIT FAIL total_apply: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL total_apply: watchdog");
    $finish;
  end

endmodule
