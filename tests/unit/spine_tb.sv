// Developer testbench of the spine, with behavioural partitions
module spine_tb;
  import firn_pkg::*;

  localparam int CORE_PS = 666;
  localparam int REG_PS = 4000;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [NUM_PARTS-1:0] evt_valid = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic epoch_done;
  logic test_bist_start = 1'b0;
  logic test_bist_done;
  logic test_bist_fail;
  logic [TOP_SCAN_CHAINS-1:0] test_scan_out;

  always #(CORE_PS / 2) clk_core = ~clk_core;
  always #(REG_PS / 2) clk_reg = ~clk_reg;

  firn_top dut (
    .clk_core (clk_core),
    .clk_reg (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n (rst_reg_n),
    .evt0_valid (1'b0), .evt0_id ('0), .evt0_len ('0),
    .evt1_valid (1'b0), .evt1_id ('0), .evt1_len ('0),
    .evt2_valid (1'b0), .evt2_id ('0), .evt2_len ('0),
    .evt3_valid (1'b0), .evt3_id ('0), .evt3_len ('0),
    .evt4_valid (1'b0), .evt4_id ('0), .evt4_len ('0),
    .evt5_valid (1'b0), .evt5_id ('0), .evt5_len ('0),
    .evt6_valid (1'b0), .evt6_id ('0), .evt6_len ('0),
    .evt7_valid (1'b0), .evt7_id ('0), .evt7_len ('0),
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
    .test_bist_start (test_bist_start),
    .test_bist_done (test_bist_done),
    .test_bist_fail (test_bist_fail),
    .test_scan_in ('0),
    .test_scan_out (test_scan_out)
  );

  // expected totals
  longint unsigned expect_pkts [2048];
  longint unsigned expect_bytes [2048];
  int errors = 0;
  int closes = 0;

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // model access by partition number
  task automatic add_event(input int p, input int id, input int pkts, input int bytes);
    case (p)
      0: dut.u_part0.add_event(ID_W'(id), pkts, bytes);
      1: dut.u_part1.add_event(ID_W'(id), pkts, bytes);
      2: dut.u_part2.add_event(ID_W'(id), pkts, bytes);
      3: dut.u_part3.add_event(ID_W'(id), pkts, bytes);
      4: dut.u_part4.add_event(ID_W'(id), pkts, bytes);
      5: dut.u_part5.add_event(ID_W'(id), pkts, bytes);
      6: dut.u_part6.add_event(ID_W'(id), pkts, bytes);
      default: dut.u_part7.add_event(ID_W'(id), pkts, bytes);
    endcase
    expect_pkts[id] += longint'(pkts);
    expect_bytes[id] += longint'(bytes);
  endtask

  task automatic send_direct(input int p, input int id, input int pkts, input int bytes);
    case (p)
      0: dut.u_part0.send_direct(ID_W'(id), pkts, bytes);
      1: dut.u_part1.send_direct(ID_W'(id), pkts, bytes);
      2: dut.u_part2.send_direct(ID_W'(id), pkts, bytes);
      3: dut.u_part3.send_direct(ID_W'(id), pkts, bytes);
      4: dut.u_part4.send_direct(ID_W'(id), pkts, bytes);
      5: dut.u_part5.send_direct(ID_W'(id), pkts, bytes);
      6: dut.u_part6.send_direct(ID_W'(id), pkts, bytes);
      default: dut.u_part7.send_direct(ID_W'(id), pkts, bytes);
    endcase
    expect_pkts[id] += longint'(pkts);
    expect_bytes[id] += longint'(bytes);
  endtask

  function automatic longint unsigned model_pkts(input int id);
    int index;
    index = id >> 3;
    case (id & 7)
      0: return dut.u_part0.total_pkts[index];
      1: return dut.u_part1.total_pkts[index];
      2: return dut.u_part2.total_pkts[index];
      3: return dut.u_part3.total_pkts[index];
      4: return dut.u_part4.total_pkts[index];
      5: return dut.u_part5.total_pkts[index];
      6: return dut.u_part6.total_pkts[index];
      default: return dut.u_part7.total_pkts[index];
    endcase
  endfunction

  function automatic longint unsigned model_bytes(input int id);
    int index;
    index = id >> 3;
    case (id & 7)
      0: return dut.u_part0.total_bytes[index];
      1: return dut.u_part1.total_bytes[index];
      2: return dut.u_part2.total_bytes[index];
      3: return dut.u_part3.total_bytes[index];
      4: return dut.u_part4.total_bytes[index];
      5: return dut.u_part5.total_bytes[index];
      6: return dut.u_part6.total_bytes[index];
      default: return dut.u_part7.total_bytes[index];
    endcase
  endfunction

  function automatic int model_applies(input int s);
    case (s)
      0: return dut.u_part0.applies;
      1: return dut.u_part1.applies;
      2: return dut.u_part2.applies;
      3: return dut.u_part3.applies;
      4: return dut.u_part4.applies;
      5: return dut.u_part5.applies;
      6: return dut.u_part6.applies;
      default: return dut.u_part7.applies;
    endcase
  endfunction

  function automatic longint unsigned sent_of(input int epoch);
    return dut.u_part0.sent_pkts[epoch] + dut.u_part1.sent_pkts[epoch]
         + dut.u_part2.sent_pkts[epoch] + dut.u_part3.sent_pkts[epoch]
         + dut.u_part4.sent_pkts[epoch] + dut.u_part5.sent_pkts[epoch]
         + dut.u_part6.sent_pkts[epoch] + dut.u_part7.sent_pkts[epoch];
  endfunction

  function automatic longint unsigned applied_of(input int epoch);
    return dut.u_part0.applied_pkts[epoch] + dut.u_part1.applied_pkts[epoch]
         + dut.u_part2.applied_pkts[epoch] + dut.u_part3.applied_pkts[epoch]
         + dut.u_part4.applied_pkts[epoch] + dut.u_part5.applied_pkts[epoch]
         + dut.u_part6.applied_pkts[epoch] + dut.u_part7.applied_pkts[epoch];
  endfunction

  task automatic set_knobs(input int gap, input int stall);
    dut.u_part0.drain_gap_percent = gap; dut.u_part0.apply_stall_percent = stall;
    dut.u_part1.drain_gap_percent = gap; dut.u_part1.apply_stall_percent = stall;
    dut.u_part2.drain_gap_percent = gap; dut.u_part2.apply_stall_percent = stall;
    dut.u_part3.drain_gap_percent = gap; dut.u_part3.apply_stall_percent = stall;
    dut.u_part4.drain_gap_percent = gap; dut.u_part4.apply_stall_percent = stall;
    dut.u_part5.drain_gap_percent = gap; dut.u_part5.apply_stall_percent = stall;
    dut.u_part6.drain_gap_percent = gap; dut.u_part6.apply_stall_percent = stall;
    dut.u_part7.drain_gap_percent = gap; dut.u_part7.apply_stall_percent = stall;
  endtask

  // beats dropped by a BIST run never arrive, so the per-epoch sums restart
  task automatic clear_counts();
    dut.u_part0.clear_counts();
    dut.u_part1.clear_counts();
    dut.u_part2.clear_counts();
    dut.u_part3.clear_counts();
    dut.u_part4.clear_counts();
    dut.u_part5.clear_counts();
    dut.u_part6.clear_counts();
    dut.u_part7.clear_counts();
  endtask

  task automatic clear_expect();
    for (int i = 0; i < 2048; i++) begin
      expect_pkts[i] = 0;
      expect_bytes[i] = 0;
    end
  endtask

  task automatic check_totals(input string phase);
    int bad;
    bad = 0;
    for (int i = 0; i < 2048; i++) begin
      if (model_pkts(i) != expect_pkts[i] || model_bytes(i) != expect_bytes[i]) begin
        if (bad < 5) begin
          fail($sformatf("%s: counter %0d holds %0d/%0d, expected %0d/%0d", phase, i,
                         model_pkts(i), model_bytes(i), expect_pkts[i], expect_bytes[i]));
        end
        bad++;
      end
    end
    $display("%s: totals checked, %0d wrong", phase, bad);
  endtask

  // rest: no epoch open, nothing dirty, nothing in flight, for a while
  task automatic wait_rest(input string phase);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 600) begin
      @(posedge clk_core);
      waited++;
      if (!dut.u_epoch_tracker.is_open && dut.dirty_seen == '0 && (&dut.inflight_empty)
          && !dut.u_epoch_tracker.pending) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > 200000) begin
        fail($sformatf("%s: no rest", phase));
        return;
      end
    end
  endtask

  // register port, four-phase on clk_reg
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic ok);
    int waited;
    ok = 1'b1;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    while (!reg_ack) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("no acknowledge for address %h", addr));
        ok = 1'b0;
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) begin
      @(negedge clk_reg);
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    logic ok;
    reg_access(1'b0, addr, '0, rdata, ok);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    logic ok;
    reg_access(1'b1, addr, wdata, unused, ok);
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: read %h at %h, expected %h", what, value, addr, expected));
    end
  endtask

  // monitors
  always @(posedge clk_core) begin
    if (dut.u_epoch_tracker.done_early) begin
      int closed;
      closed = int'(dut.u_epoch_tracker.last_closed);
      closes++;
      if (sent_of(closed) != applied_of(closed)) begin
        fail($sformatf("epoch %0d closed with %0d packets sent and %0d applied",
                       closed, sent_of(closed), applied_of(closed)));
      end
    end
    if (dut.u_inflight.count[0] > 9'd400 || dut.u_inflight.count[1] > 9'd400) begin
      fail("in-flight count out of range");
    end
  end

  // Every valid that the spine sends toward a partition keeps its gated
  // clock running for the 16 cycles after it.
  int wake_left [NUM_PARTS];
  initial begin
    foreach (wake_left[p]) wake_left[p] = 0;
  end
  always @(posedge clk_core) begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      if (!rst_core_n || dut.core_in_reset) begin
        wake_left[p] = 0;
      end else begin
        if (wake_left[p] > 0) begin
          if (!dut.clocked[p]) begin
            fail($sformatf("partition %0d's gated clock stopped %0d cycles after a valid toward it",
                           p, 17 - wake_left[p]));
          end
          wake_left[p]--;
        end
        if (dut.wake[p]) begin
          wake_left[p] = 16;
        end
      end
    end
  end

  // epoch_done follows done_early by one cycle, and the next open comes later
  logic done_early_last = 1'b0;
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (epoch_done !== done_early_last) begin
        fail("epoch_done is not done_early one cycle later");
      end
      if (epoch_done && (|dut.epoch_open)) begin
        fail("epoch opened applies_before epoch_done was driven");
      end
    end
    done_early_last <= dut.u_epoch_tracker.done_early;
  end

  // traffic
  task automatic traffic(input int length, input int event_percent, input int direct_permille,
                         input int one_shard);
    for (int t = 0; t < length; t++) begin
      @(negedge clk_core);
      for (int p = 0; p < NUM_PARTS; p++) begin
        int id;
        id = $urandom_range(2047);
        if (one_shard >= 0) begin
          id = (id & ~7) | one_shard;
        end
        if ($urandom_range(99) < event_percent) begin
          add_event(p, id, 1, $urandom_range(16383));
        end
        if ($urandom_range(999) < direct_permille) begin
          send_direct(p, id, 1, $urandom_range(16383));
        end
      end
    end
  endtask

  task automatic core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    cycles(4);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    clear_expect();
  endtask

  // tests
  task automatic test_traffic();
    set_knobs(30, 30);
    traffic(6000, 40, 5, -1);
    wait_rest("traffic");
    check_totals("traffic");
  endtask

  task automatic test_stalls();
    set_knobs(60, 70);
    traffic(3000, 30, 30, 5);
    wait_rest("stalls");
    check_totals("stalls");
    set_knobs(0, 0);
  endtask

  task automatic test_merge();
    int applies_before;
    int id;
    set_knobs(0, 0);
    wait_rest("merge");
    id = 8 * 77 + 3;
    applies_before = model_applies(3);
    @(negedge clk_core);
    for (int p = 0; p < NUM_PARTS; p++) begin
      send_direct(p, id, p + 1, 100 * (p + 1));
    end
    cycles(40);
    if (model_applies(3) - applies_before != 1) begin
      fail($sformatf("eight aligned deltas of one counter gave %0d applies", model_applies(3) - applies_before));
    end
    if (model_pkts(id) != expect_pkts[id] || model_bytes(id) != expect_bytes[id]) begin
      fail("merged sum wrong");
    end

    // another epoch does not merge
    applies_before = model_applies(3);
    @(negedge clk_core);
    dut.u_part5.stamp = dut.u_part5.stamp + 1'b1;
    for (int p = 0; p < NUM_PARTS; p++) begin
      send_direct(p, id, 1, 1);
    end
    dut.u_part5.stamp = dut.u_part5.stamp - 1'b1;
    cycles(40);
    if (model_applies(3) - applies_before != 2) begin
      fail($sformatf("deltas of two epochs gave %0d applies, expected 2", model_applies(3) - applies_before));
    end
    wait_rest("merge");
    check_totals("merge");
  endtask

  // eight lanes to one shard, distinct counters: every lane gets one turn in eight
  int pops [NUM_PARTS];
  logic fairness_on = 1'b0;
  always @(posedge clk_core) begin
    if (fairness_on) begin
      logic all_waiting;
      int low;
      int high;
      all_waiting = 1'b1;
      for (int p = 0; p < NUM_PARTS; p++) begin
        all_waiting = all_waiting & dut.u_merge_xbar.request[0][p];
      end
      for (int p = 0; p < NUM_PARTS; p++) begin
        if (dut.u_merge_xbar.match[0][p]) begin
          pops[p]++;
        end
      end
      low = pops[0];
      high = pops[0];
      for (int p = 1; p < NUM_PARTS; p++) begin
        low = pops[p] < low ? pops[p] : low;
        high = pops[p] > high ? pops[p] : high;
      end
      if (all_waiting && high - low > 1) begin
        fail($sformatf("round robin: pops range %0d to %0d", low, high));
      end
    end
  end

  task automatic test_fairness();
    int id;
    set_knobs(0, 0);
    wait_rest("fairness");
    for (int p = 0; p < NUM_PARTS; p++) begin
      pops[p] = 0;
    end
    @(negedge clk_core);
    for (int k = 0; k < 40; k++) begin
      for (int p = 0; p < NUM_PARTS; p++) begin
        id = 8 * (p * 32 + k);
        send_direct(p, id, 1, 10);
      end
    end
    fairness_on = 1'b1;
    cycles(400);
    fairness_on = 1'b0;
    for (int p = 0; p < NUM_PARTS; p++) begin
      if (pops[p] != 40) begin
        fail($sformatf("lane of partition %0d popped %0d times", p, pops[p]));
      end
    end
    wait_rest("fairness");
    check_totals("fairness");
  endtask

  // one partition sweeps slowly: its old report must not close the epoch
  task automatic test_stale_sweep();
    int start_closes;
    int open_time;
    set_knobs(10, 10);
    wait_rest("stale");
    dut.u_part3.sweep_cycles = 3000;
    start_closes = closes;
    traffic(1, 100, 0, -1);
    while (!dut.epoch_open[3]) begin
      @(posedge clk_core);
    end
    open_time = 0;
    while (closes == start_closes && open_time < 10000) begin
      @(posedge clk_core);
      open_time++;
    end
    if (open_time < 3000) begin
      fail($sformatf("epoch closed %0d cycles after it opened, before the slow sweep ended", open_time));
    end
    dut.u_part3.sweep_cycles = 256;
    wait_rest("stale");
    check_totals("stale");
  endtask

  // a lone delta that leaves as the sweep ends is the only one in flight
  // when its partition reports the sweep
  task automatic test_last_delta();
    set_knobs(0, 0);
    for (int p = 0; p < NUM_PARTS - 1; p++) begin
      wait_rest("last delta");
      @(negedge clk_core);
      add_event(p, 2047, 1, 64);
    end
    wait_rest("last delta");
    check_totals("last delta");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] word0;
    int id;
    int epochs_before;
    set_knobs(0, 0);
    wait_rest("registers");
    check_read(16'h0000, 32'h4649_524E, "ID");
    check_read(16'h0008, 32'h0, "CONTROL");
    check_read(16'h0010, 32'h0, "unused");
    for (int p = 0; p < NUM_PARTS; p++) begin
      check_read(16'(16'h0020 + 4 * p),
                 {dut.swept_seen[p], 5'd0, 1'b0, 18'(p * 32'h1111 + 32'h20000)}, "PORT");
    end

    // totals and the snapshot
    id = 8 * 200 + 6;
    add_event(2, id, 5, 70000);
    wait_rest("registers");
    check_read(16'(16'h8000 + 16 * id), 32'(expect_bytes[id]), "TOTAL word 0");
    check_read(16'(16'h8000 + 16 * id + 8), 32'(expect_pkts[id]), "TOTAL word 2");
    // a change after word 0 is not seen in words 1 to 3 of the same counter
    dut.u_part6.total_pkts[200] = dut.u_part6.total_pkts[200] + 1;
    check_read(16'(16'h8000 + 16 * id + 8), 32'(expect_pkts[id]), "snapshot word 2");
    check_read(16'(16'h8000 + 16 * id + 12), {dut.u_part6.total_epoch[200], 24'd0}, "snapshot word 3");
    // another counter takes a new snapshot
    check_read(16'(16'h8000 + 16 * (id + 8) + 8), 32'(expect_pkts[id + 8]), "other counter");
    check_read(16'(16'h8000 + 16 * id + 8), 32'(expect_pkts[id] + 1), "new snapshot word 2");
    dut.u_part6.total_pkts[200] = dut.u_part6.total_pkts[200] - 1;
    reg_read(16'h8000 + 16'(16 * id), word0);

    // an epoch on request
    reg_read(16'h000C, value);
    epochs_before = int'(value);
    reg_write(16'h0008, 32'h1);
    cycles(800);
    check_read(16'h000C, 32'(epochs_before + 1), "EPOCHS after a request");
    reg_read(16'h0004, value);
    if (value[16] || value[17] || value[22] || value[15:8] != 8'(value[7:0] - 8'd1)) begin
      fail($sformatf("STATUS %h after a requested epoch", value));
    end
  endtask

  // An epoch request that reaches the tracker in the cycle in which a dirty
  // partition opens an epoch is remembered, and one more epoch follows.
  // The register port cannot place a write on a given core cycle, so the
  // event is moved against the write one cycle at a time, and the tracker's
  // inputs tell which trials met.
  int request_at_open = 0;
  always @(posedge clk_core) begin
    if (rst_core_n && dut.u_epoch_tracker.request && !dut.u_epoch_tracker.hold && !dut.u_epoch_tracker.is_open
        && !dut.u_epoch_tracker.pending && (|dut.u_epoch_tracker.dirty)) begin
      request_at_open++;
    end
  end

  task automatic test_request_open();
    logic [31:0] value;
    int met;
    int seen_before;
    int epochs;
    int id;
    set_knobs(0, 0);
    met = 0;
    id = 8 * 40 + 2;
    for (int offset = 0; offset < 48; offset++) begin
      wait_rest("request at open");
      reg_read(16'h000C, value);
      epochs = int'(value);
      seen_before = request_at_open;
      fork
        reg_write(16'h0008, 32'h1);
        begin
          cycles(offset);
          @(negedge clk_core);
          add_event(2, id, 1, 64);
        end
      join
      wait_rest("request at open");
      reg_read(16'h000C, value);
      epochs = int'(value) - epochs;
      if (request_at_open != seen_before) begin
        met++;
        if (epochs != 2) begin
          fail($sformatf("a request in the cycle of an open by a dirty partition gave %0d epochs, 2 expected", epochs));
        end
      end else if (epochs < 1 || epochs > 2) begin
        fail($sformatf("a request and an event %0d cycles apart gave %0d epochs, 1 or 2 expected", offset, epochs));
      end
    end
    $display("request at open: %0d of 48 trials met the open", met);
    if (met == 0) begin
      fail("no trial put the request on the open");
    end
    check_totals("request at open");
  endtask

  // An epoch request against a BIST start from the pin. A request that is
  // pending, or reaches the tracker, in the cycle in which the run starts is
  // kept through the run and its clear, and then opens one epoch. One that
  // comes earlier has opened its epoch, and the run that ends that epoch
  // hands the request back, so it too gives one epoch after the run. One
  // that comes later is a write in the run, which is ignored. The
  // pin is moved against the write one cycle at a time, and the tracker's
  // and the BIST controller's inputs tell how far apart the two landed.
  longint spine_cycle = 0;
  longint request_cycle = -1;
  longint start_cycle = -1;
  always @(posedge clk_core) begin
    spine_cycle <= spine_cycle + 1;
    if (dut.u_epoch_tracker.request) begin
      request_cycle = spine_cycle;
    end
    if (dut.u_mbist_ctrl.start_now) begin
      start_cycle = spine_cycle;
    end
  end

  task automatic test_request_pin();
    logic [31:0] value;
    int epochs;
    int waited;
    int expected;
    int met;
    longint apart;
    set_knobs(0, 0);
    met = 0;
    for (int offset = 0; offset < 40; offset++) begin
      wait_rest("request and pin");
      reg_read(16'h000C, value);
      epochs = int'(value);
      request_cycle = -1;
      start_cycle = -1;
      fork
        reg_write(16'h0008, 32'h1);
        begin
          cycles(offset);
          @(negedge clk_core);
          test_bist_start = 1'b1;
          cycles(8);
          test_bist_start = 1'b0;
        end
      join
      waited = 0;
      while ((!test_bist_done || dut.u_mbist_ctrl.hold) && waited < 20000) begin
        @(posedge clk_core);
        waited++;
      end
      cycles(1200);
      wait_rest("request and pin");
      reg_read(16'h000C, value);
      epochs = int'(value) - epochs;
      clear_counts();
      clear_expect();
      if (start_cycle < 0) begin
        fail($sformatf("request and pin, offset %0d: no BIST run started", offset));
        continue;
      end

      // a write that the run ignored never reaches the tracker
      apart = request_cycle < 0 ? 2 : request_cycle - start_cycle;
      expected = apart <= 1 ? 1 : 0;
      if (apart >= -1 && apart <= 1) begin
        met++;
      end
      if (epochs != expected) begin
        fail($sformatf("a request that reached the tracker %0d cycles from a pin start's edge gave %0d epochs after the run, %0d expected",
                       apart, epochs, expected));
      end
    end
    $display("request and pin: %0d of 40 trials within a cycle of the start", met);
    if (met == 0) begin
      fail("no trial put the request within a cycle of the pin start");
    end
  endtask

  // An epoch that a request opened, ended by a pin start at offsets from
  // its open to past its close. The request outlives the run: the epoch
  // either closed before the run started or opens again once the run's
  // clear has ended, so EPOCHS moves on by exactly one either way, and
  // STATUS shows the request pending while the run holds it.
  longint open_cycle = -1;
  logic open_at_start = 1'b0;
  always @(posedge clk_core) begin
    if (dut.u_epoch_tracker.open_pulse) begin
      open_cycle = spine_cycle;
    end
    if (dut.u_mbist_ctrl.start_now) begin
      open_at_start = dut.u_epoch_tracker.is_open;
    end
  end

  task automatic test_request_run();
    logic [31:0] value;
    int offsets [$];
    int epochs;
    int waited;
    int met;
    set_knobs(0, 0);
    met = 0;
    for (int k = 0; k < 8; k++) begin
      offsets.push_back(k);
    end
    for (int k = 10; k <= 300; k += 10) begin
      offsets.push_back(k);
    end
    foreach (offsets[n]) begin
      wait_rest("request and run");
      reg_read(16'h000C, value);
      epochs = int'(value);
      open_cycle = -1;
      start_cycle = -1;
      fork
        reg_write(16'h0008, 32'h1);
        begin
          waited = 0;
          while (open_cycle < 0 && waited < 1000) begin
            @(posedge clk_core);
            waited++;
          end
          cycles(offsets[n]);
          @(negedge clk_core);
          test_bist_start = 1'b1;
          cycles(8);
          test_bist_start = 1'b0;
        end
      join
      if (open_cycle < 0) begin
        fail("request and run: the request opened no epoch");
      end
      if (start_cycle >= 0 && open_at_start) begin
        met++;
        reg_read(16'h0004, value);
        if (!value[18] || !value[22]) begin
          fail($sformatf("request and run, start %0d cycles after the open: STATUS %h in the run, bits 18 and 22 expected",
                         start_cycle - open_cycle, value));
        end
      end
      waited = 0;
      while ((!test_bist_done || dut.u_mbist_ctrl.hold) && waited < 20000) begin
        @(posedge clk_core);
        waited++;
      end
      cycles(1200);
      wait_rest("request and run");
      reg_read(16'h000C, value);
      epochs = int'(value) - epochs;
      clear_counts();
      clear_expect();
      if (start_cycle < 0) begin
        fail($sformatf("request and run, offset %0d: no BIST run started", offsets[n]));
      end else if (epochs != 1) begin
        fail($sformatf("request and run: a run that started %0d cycles after the requested epoch opened (epoch open %b) gave %0d epochs, 1 expected",
                       start_cycle - open_cycle, open_at_start, epochs));
      end
    end
    $display("request and run: %0d of %0d trials started the run in the open epoch", met, offsets.size());
    if (met < 20) begin
      fail("fewer than 20 trials started the run in the open epoch");
    end
  endtask

  // register reset alone in the middle of an access, at every offset
  task automatic test_register_reset();
    logic [31:0] value;
    int id;
    id = 8 * 9 + 1;
    for (int offset = 0; offset < 40; offset++) begin
      fork
        begin
          logic ok;
          reg_access(1'b0, 16'(16'h8000 + 16 * id), '0, value, ok);
        end
        begin
          cycles(offset);
          rst_reg_n = 1'b0;
          repeat (2) @(posedge clk_reg);
          #1;
          rst_reg_n = 1'b1;
        end
      join_any
      disable fork;
      reg_req = 1'b0;
      @(negedge clk_reg);
      // first access after the reset
      check_read(16'h0000, 32'h4649_524E, $sformatf("ID after register reset at %0d", offset));
      check_read(16'(16'h8000 + 16 * id), 32'(expect_bytes[id]), "TOTAL after register reset");
    end
  endtask

  // core reset alone in the middle of an access, at every offset
  task automatic test_core_reset();
    logic [31:0] value;
    logic ok;
    int id;
    id = 8 * 10 + 4;
    for (int offset = 0; offset < 60; offset += 3) begin
      add_event(1, id, 3, 300);
      wait_rest("core reset");
      fork
        reg_access(1'b0, 16'(16'h8000 + 16 * id), '0, value, ok);
        begin
          cycles(offset);
          core_reset();
        end
      join
      if (!ok || (value != 32'd300 && value != 32'd0)) begin
        fail($sformatf("total read across a core reset at %0d returned %h", offset, value));
      end
      check_read(16'h0000, 32'h4649_524E, "ID after core reset");
    end

    // an access in the first cycle after the reset ends waits for the clear
    core_reset();
    fork
      check_read(16'h0004, 32'h0000_FF00, "STATUS right after a core reset");
      begin
        cycles(CLEAR_CYCLES);
        if (!reg_req || reg_ack) begin
          fail("register access answered during the memory clear");
        end
      end
    join

    // both resets together
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    core_reset();
    repeat (2) @(posedge clk_reg);
    rst_reg_n = 1'b1;
    check_read(16'h0000, 32'h4649_524E, "ID after both resets");
    traffic(500, 30, 5, -1);
    wait_rest("after resets");
    check_totals("after resets");
  endtask

  task automatic test_bist();
    logic [31:0] value;
    int waited;
    dut.u_part4.bist_pattern = 12'h021;
    traffic(200, 30, 0, -1);
    reg_write(16'h0008, 32'h2);
    reg_read(16'h0004, value);
    if (!value[18] && !value[17]) begin
      fail($sformatf("STATUS %h: no BIST run after the start", value));
    end
    waited = 0;
    while (!test_bist_done && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!test_bist_done || !test_bist_fail) begin
      fail("BIST run did not finish with the fault flag");
    end
    check_read(16'h0050, 32'h021, "BIST 4");
    check_read(16'h0044, 32'h0, "BIST 1");
    // totals read 0, and wait for the clear
    clear_expect();
    check_read(16'h8000 + 16'(16 * 5), 32'h0, "TOTAL after BIST");
    reg_read(16'h0004, value);
    if (value[17] || value[18] || !value[19] || !value[20] || value[7:0] != 8'd0 || value[16]) begin
      fail($sformatf("STATUS %h after BIST", value));
    end

    // pin start, no fault
    dut.u_part4.bist_pattern = '0;
    @(negedge clk_core);
    test_bist_start = 1'b1;
    cycles(50);
    if (test_bist_done) begin
      fail("test_bist_done still high after a pin start");
    end
    test_bist_start = 1'b0;
    waited = 0;
    while (!test_bist_done && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!test_bist_done || test_bist_fail) begin
      fail("pin-started BIST run did not finish clean");
    end
    cycles(300);
    clear_counts();
    traffic(2000, 30, 5, -1);
    wait_rest("after BIST");
    check_totals("after BIST");
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "all";
    end
    dut.u_part0.part_number = 0;
    dut.u_part1.part_number = 1;
    dut.u_part2.part_number = 2;
    dut.u_part3.part_number = 3;
    dut.u_part4.part_number = 4;
    dut.u_part5.part_number = 5;
    dut.u_part6.part_number = 6;
    dut.u_part7.part_number = 7;
    clear_expect();
    cycles(10);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    cycles(300);

    if (name == "all" || name == "traffic") test_traffic();
    if (name == "all" || name == "stalls") test_stalls();
    if (name == "all" || name == "merge") test_merge();
    if (name == "all" || name == "fairness") test_fairness();
    if (name == "all" || name == "stale") test_stale_sweep();
    if (name == "all" || name == "last_delta") test_last_delta();
    if (name == "all" || name == "registers") test_registers();
    if (name == "all" || name == "request_open") test_request_open();
    if (name == "all" || name == "request_pin") test_request_pin();
    if (name == "all" || name == "request_run") test_request_run();
    if (name == "all" || name == "register_reset") test_register_reset();
    if (name == "all" || name == "core_reset") test_core_reset();
    if (name == "all" || name == "bist") test_bist();

    $display("epochs closed: %0d", closes);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd2000000000);
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
