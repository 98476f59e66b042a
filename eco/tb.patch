diff -ruN a/tb/firn_tb.sv b/tb/firn_tb.sv
--- a/tb/firn_tb.sv
+++ b/tb/firn_tb.sv
@@ -46,6 +46,18 @@
   // edges after a core reset release clear of an edge that see the core still in reset
   localparam int IGNORED_EDGES = 5;
 
+  // A register read raised this long after an event sees its partition
+  // dirty: the wake queue, the bank write and the edge registers.
+  localparam int DIRTY_RISE = 16;
+
+  // A read acknowledged this long before the epoch_done of a sweep saw the
+  // sweep still running: the last delta's apply, the close, the epoch_done
+  // register and the acknowledge's way back.
+  localparam int DIRTY_END = 40;
+
+  // counter 2041 sits in the last row of bank 1, the last one its sweep reads
+  localparam int LAST_ROW_COUNTER = 2041;
+
   // ports
   logic clk_core;
   logic clk_reg;
@@ -118,6 +130,7 @@
 
   // run settings
   string test_name;
+  string tests [$];
   int seed;
   real period_ns;
   real core_high_ns;
@@ -2465,6 +2478,281 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // dirty across a sweep
+
+  typedef struct {
+    longint raised;
+    longint acknowledged;
+    bit status;
+    bit dirty;
+  } dirty_read_t;
+
+  // PORT port and STATUS read in turn until count more epochs have closed
+  task automatic dirty_reads(input int port, input int count, output dirty_read_t reads [$]);
+    logic [31:0] data;
+    access_t access;
+    longint ack_cycle;
+    longint start;
+    longint target;
+    bit ok;
+    int address;
+    dirty_read_t read;
+    reads.delete();
+    start = cycle;
+    target = pulse_count + count;
+    read.status = 1'b0;
+    host.get(1);
+    while (pulse_count < target) begin
+      address = read.status ? ADDR_STATUS : ADDR_PORT + 4 * port;
+      access_raw(1'b0, address, '0, 0, data, access, ack_cycle, ok);
+      if (!ok)
+        break;
+      check(model.check_register(address, access, data, ack_cycle, 1'b0));
+      read.raised = access.cycle;
+      read.acknowledged = ack_cycle;
+      read.dirty = read.status ? data[21] : data[18];
+      reads.push_back(read);
+      read.status = !read.status;
+      if (cycle - start > 4000 * count) begin
+        fail($sformatf("dirty: %0d epochs did not close within %0d cycles (%0d did)", count, 4000 * count,
+                       count - (target - pulse_count)));
+        break;
+      end
+    end
+    host.put(1);
+  endtask
+
+  // every read between the event and the end of the last sweep shows the port dirty
+  function void check_dirty_reads(dirty_read_t reads [$], int port, longint event_at, longint closed_at,
+                                  string what);
+    int judged;
+    judged = 0;
+    foreach (reads[k]) begin
+      if (reads[k].raised < event_at + DIRTY_RISE || reads[k].acknowledged > closed_at - DIRTY_END)
+        continue;
+      judged++;
+      if (!reads[k].dirty)
+        fail($sformatf("dirty: %s reads clean %0d cycles after the event and %0d before the epoch_done at cycle %0d, with a sweep still to finish (%s)",
+                       reads[k].status ? "STATUS bit 21" : $sformatf("PORT %0d bit 18", port),
+                       reads[k].raised - event_at, closed_at - reads[k].acknowledged, closed_at, what));
+    end
+    if (judged < 8)
+      fail($sformatf("dirty: bench judged only %0d reads inside the sweep (%s)", judged, what));
+  endfunction
+
+  // the port is clean and no epoch is open once its last sweep has closed
+  task automatic expect_clean(input int port, input string what);
+    logic [31:0] data;
+    bit ok;
+    reg_read(ADDR_PORT + 4 * port, data, ok);
+    if (ok && data[18] !== 1'b0)
+      fail($sformatf("dirty: PORT %0d reads 0x%08x after its sweep closed with nothing more sent, bit 18 clear expected (%s)",
+                     port, data, what));
+    reg_read(ADDR_STATUS, data, ok);
+    if (ok && (data[21] !== 1'b0 || data[16] !== 1'b0))
+      fail($sformatf("dirty: STATUS 0x%08x after the sweep closed with nothing more sent, bits 21 and 16 clear expected (%s)",
+                     data, what));
+  endtask
+
+  // One event in the last row that the sweep reads, and optionally a
+  // second one on the same port while that sweep runs. Every read of the
+  // port and of STATUS shows dirty until the last sweep, and clean after it.
+  task automatic dirty_sweep(input int late_id, input int late_delay, input string what);
+    dirty_read_t reads [$];
+    longint event_at;
+    longint first_epoch;
+    int sweeps;
+    sweeps = late_id < 0 ? 1 : 2;
+    first_epoch = model.epochs;
+    event_at = cycle + 8;
+    schedule(0, event_at, LAST_ROW_COUNTER, 100);
+    if (late_id >= 0)
+      schedule(0, event_at + late_delay, late_id, 77);
+    traffic_resumes();
+    dirty_reads(0, sweeps, reads);
+    check_dirty_reads(reads, 0, event_at, last_pulse, what);
+    wait_cycles(16);
+    expect_clean(0, what);
+    wait_rest(4000, "dirty");
+    total_check(LAST_ROW_COUNTER);
+    if (late_id >= 0) begin
+      total_check(late_id);
+      if (late_id / 8 < 128)
+        expect_epoch_field(late_id, first_epoch + 1, "an event behind the sweep waits for the next one");
+    end
+  endtask
+
+  // F1: a partition stays dirty through every sweep, and after it when an
+  // event came in during the sweep
+  task automatic test_dirty();
+    start_up(0);
+    r3_on = 1'b0;
+
+    // the partial in row 255 of bank 1
+    dirty_sweep(-1, 0, "one event in the last row");
+
+    // an event behind the sweep (bank 3, row 0), and one still ahead of it (bank 2, row 255)
+    dirty_sweep(3, 300, "an event during the sweep into a row already swept");
+    dirty_sweep(255 * 8 + 2, 300, "an event during the sweep into a row still ahead");
+
+    reg_check(ADDR_EPOCHS);
+    check_ports();
+  endtask
+
+  // ---------------------------------------------------------------------
+  // epoch requests against BIST starts
+
+  // Waits through a BIST run that a remembered epoch request must outlast.
+  // The request reads pending in the run and its clear, and one epoch opens
+  // and closes once the clear has ended.
+  task automatic request_through_run(input longint epochs_before, input string what);
+    logic [31:0] data;
+    longint cycles;
+    longint start;
+    longint pulses;
+    longint clear_end;
+    bit ok;
+    pulses = pulse_count;
+    settled = 1'b0;
+    reg_read(ADDR_STATUS, data, ok);
+    if (ok && (data[18] !== 1'b1 || data[22] !== 1'b1))
+      fail($sformatf("requests: STATUS 0x%08x in the BIST run, bits 18 and 22 expected (%s)", data, what));
+    wait_bist_done(cycles);
+
+    // the request outlasts the clear
+    start = cycle;
+    clear_end = -1;
+    while (clear_end < 0) begin
+      reg_read(ADDR_STATUS, data, ok);
+      if (ok && data[17] !== 1'b1)
+        clear_end = cycle;
+      else if (ok && data[22] !== 1'b1)
+        fail($sformatf("requests: STATUS 0x%08x in the memory clear after the run, bit 22 expected (%s)", data, what));
+      if (cycle - start > 2 * CLEAR_CYCLES) begin
+        fail($sformatf("requests: STATUS bit 17 still set %0d cycles after test_bist_done (%s)", cycle - start, what));
+        return;
+      end
+    end
+    if (pulse_count != pulses)
+      fail($sformatf("requests: epoch_done before the memory clear after the run had ended (%s)", what));
+
+    // then one epoch of its own
+    start = cycle;
+    while (pulse_count == pulses && cycle - start < 4000)
+      wait_cycles(1);
+    if (pulse_count == pulses)
+      fail($sformatf("requests: no epoch_done within 4000 cycles of the memory clear's end, the request was lost (%s)",
+                     what));
+    wait_rest(4000, "requests");
+    if (pulse_count - pulses > 1)
+      fail($sformatf("requests: %0d epochs closed after the run, 1 expected (%s)", pulse_count - pulses, what));
+    reg_read(ADDR_EPOCHS, data, ok);
+    if (ok && data != epochs_before + 1)
+      fail($sformatf("requests: EPOCHS reads %0d after the run, %0d expected (%s)", data, epochs_before + 1, what));
+  endtask
+
+  // reads EPOCHS as it stands
+  task automatic epochs_now(output longint count);
+    logic [31:0] data;
+    bit ok;
+    reg_read(ADDR_EPOCHS, data, ok);
+    count = data;
+  endtask
+
+  // F2: an epoch request that meets a BIST start is served after the run
+  // and its clear; CONTROL writes in the run or its clear stay ignored
+  task automatic test_requests();
+    logic [31:0] data;
+    longint epochs_before;
+    longint pulses;
+    longint cycles;
+    longint start;
+    bit ok;
+    start_up(0);
+    r3_on = 1'b0;
+    bist_plan = no_faults;
+
+    // both bits at rest
+    epochs_now(epochs_before);
+    if (epochs_before != 0)
+      fail($sformatf("requests: EPOCHS reads %0d after the core reset", epochs_before));
+    reg_write(ADDR_CONTROL, 32'h3);
+    request_through_run(epochs_before, "CONTROL = 3 at rest");
+    reg_check(ADDR_STATUS);
+    reg_check(ADDR_EPOCHS);
+
+    // a request remembered while an epoch is open, then a BIST start before it closes
+    epochs_now(epochs_before);
+    pulses = pulse_count;
+    schedule(0, cycle + 8, LAST_ROW_COUNTER, 100);
+    traffic_resumes();
+    start = cycle;
+    data = '0;
+    while (data[16] !== 1'b1 && cycle - start < 400)
+      reg_read(ADDR_STATUS, data, ok);
+    if (data[16] !== 1'b1)
+      fail("requests: an event in the last row opened no epoch");
+    reg_write(ADDR_CONTROL, 32'h1);
+    reg_read(ADDR_STATUS, data, ok);
+    if (ok && (data[16] !== 1'b1 || data[22] !== 1'b1))
+      fail($sformatf("requests: STATUS 0x%08x after a request while an epoch is open, bits 16 and 22 expected", data));
+    reg_write(ADDR_CONTROL, 32'h2);
+    if (pulse_count != pulses)
+      fail("requests: bench's epoch closed before the BIST start");
+    request_through_run(epochs_before, "CONTROL = 1 in an open epoch, then CONTROL = 2");
+    total_check(LAST_ROW_COUNTER);
+    reg_check(ADDR_STATUS);
+
+    // requests in a run and in its clear are ignored
+    epochs_now(epochs_before);
+    pulses = pulse_count;
+    reg_write(ADDR_CONTROL, 32'h2);
+    settled = 1'b0;
+    wait_cycles(200);
+    reg_write(ADDR_CONTROL, 32'h1);
+    reg_read(ADDR_STATUS, data, ok);
+    if (ok && (data[18] !== 1'b1 || data[22] !== 1'b0))
+      fail($sformatf("requests: STATUS 0x%08x after a request in a BIST run, bit 18 and no pending request expected", data));
+    wait_bist_done(cycles);
+    wait_cycles(40);
+    reg_write(ADDR_CONTROL, 32'h3);
+    reg_read(ADDR_STATUS, data, ok);
+    if (ok && (data[17] !== 1'b1 || data[22] !== 1'b0))
+      fail($sformatf("requests: STATUS 0x%08x after a request in the memory clear, bit 17 and no pending request expected",
+                     data));
+    wait_cycles(CLEAR_CYCLES + BIST_CLEAR_LATE + 1000);
+    if (pulse_count != pulses)
+      fail($sformatf("requests: %0d epochs closed after requests in a BIST run and its clear, none expected",
+                     pulse_count - pulses));
+    settled = 1'b1;
+    reg_read(ADDR_EPOCHS, data, ok);
+    if (ok && data != epochs_before)
+      fail($sformatf("requests: EPOCHS reads %0d after requests in a BIST run and its clear, %0d expected", data,
+                     epochs_before));
+    reg_check(ADDR_STATUS);
+    check_ports();
+  endtask
+
+  // bench state back to its start between the tests of one run; the next
+  // test's start-up resets the design
+  task automatic next_test();
+    gen_stop_all();
+    use_directed_counters(0);
+    directed_share = 0;
+    redirect_uncertain = 1'b0;
+    r3_on = 1'b0;
+    measure_epochs = 1'b0;
+    epoch_max = 0;
+    epoch_limit = EPOCH_STALL;
+    tight_host = 1'b0;
+    settled = 1'b0;
+    wait_cycles(4);
+    for (int p = 0; p < PORTS; p++)
+      directed[p].delete();
+    core_reset_assert();
+  endtask
+
+  // ---------------------------------------------------------------------
   // main
 
   initial begin
@@ -2553,20 +2841,41 @@
     test_scan_in = '0;
 
     $display("NOTE [%s] seed %0d, clk_core %0.3f ns, clk_reg %0.1f ns", test_name, seed, period_ns, REG_PERIOD_NS);
-    case (test_name)
-      "workload": test_workload();
-      "idle": test_idle();
-      "latency": test_latency();
-      "bist": test_bist();
-      "registers": test_registers();
-      "hot": test_hot();
-      "shard": test_shard();
-      "merge": test_merge();
-      "resets": test_resets();
-      "sweep": test_sweep();
-      "wake": test_wake();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A run may name several tests, separated by commas. Each one resets
+    // the design at its start, so the run keeps to the sign-off's count of
+    // runs.
+    tests.delete();
+    begin
+      int from;
+      from = 0;
+      for (int k = 0; k <= test_name.len(); k++) begin
+        if (k == test_name.len() || test_name[k] == ",") begin
+          tests.push_back(test_name.substr(from, k - 1));
+          from = k + 1;
+        end
+      end
+    end
+    foreach (tests[k]) begin
+      test_name = tests[k];
+      if (k > 0)
+        next_test();
+      case (test_name)
+        "workload": test_workload();
+        "idle": test_idle();
+        "latency": test_latency();
+        "bist": test_bist();
+        "registers": test_registers();
+        "hot": test_hot();
+        "shard": test_shard();
+        "merge": test_merge();
+        "resets": test_resets();
+        "sweep": test_sweep();
+        "wake": test_wake();
+        "dirty": test_dirty();
+        "requests": test_requests();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
     $display("NOTE [%s] %0d cycles, %0d events, %0d epochs, %0d sampled totals at epoch_done", test_name, cycle,
              events_sent, pulse_count, r3_checks);
     finish_run();
diff -ruN a/tests/unit/firn_part_count_tb.sv b/tests/unit/firn_part_count_tb.sv
--- a/tests/unit/firn_part_count_tb.sv
+++ b/tests/unit/firn_part_count_tb.sv
@@ -5,6 +5,14 @@
   import firn_pkg::*;
 
   localparam int COUNTERS = 1 << ID_W;
+  localparam int TOTALS = 1 << INDEX_W;
+
+  // row 255 of bank 1, the last row that its bank's sweep reads
+  localparam int LAST_ROW_COUNTER = 2041;
+
+  // An event sets dirty within this many cycles: the wake of a stopped
+  // gated clock, the queue, the bank's read and write and the flag.
+  localparam int DIRTY_RISE = 12;
 
   // clocks and the spine's clock gate
   logic clk_core = 1'b0;
@@ -29,7 +37,12 @@
   logic [DRAIN_LANES-1:0] drain_valid;
   logic [DRAIN_LANES-1:0] drain_ready;
   logic [DRAIN_LANES*DELTA_W-1:0] drain_data;
+  logic apply_valid = 1'b0;
   logic apply_ready;
+  logic [INDEX_W-1:0] apply_index = '0;
+  logic [SUM_PKT_W-1:0] apply_pkts = '0;
+  logic [SUM_BYTE_W-1:0] apply_bytes = '0;
+  logic [EPOCH_W-1:0] apply_epoch = '0;
   logic apply_done;
   logic epoch_open;
   logic [EPOCH_W-1:0] epoch_id;
@@ -55,12 +68,12 @@
     .drain_valid (drain_valid),
     .drain_ready (drain_ready),
     .drain_data (drain_data),
-    .apply_valid (1'b0),
+    .apply_valid (apply_valid),
     .apply_ready (apply_ready),
-    .apply_index ('0),
-    .apply_pkts ('0),
-    .apply_bytes ('0),
-    .apply_epoch ('0),
+    .apply_index (apply_index),
+    .apply_pkts (apply_pkts),
+    .apply_bytes (apply_bytes),
+    .apply_epoch (apply_epoch),
     .apply_done (apply_done),
     .epoch_open (epoch_open),
     .epoch_id (epoch_id),
@@ -250,8 +263,10 @@
     forever begin
       @(negedge clk_core);
       if (!stop_epochs && rst_n && cycle > 400 && (dirty || epoch_pending)) begin
-        epoch_pending = 1'b0;
+        // the request stays up until the epoch number has moved, so that the
+        // drain at the end never sees a pending epoch as done
         open_next();
+        epoch_pending = 1'b0;
         while (swept_epoch != EPOCH_W'(open_epoch)) begin
           @(negedge clk_core);
         end
@@ -261,6 +276,105 @@
     end
   end
 
+  // clk_req is a register on the free clock, so it follows the work by one
+  // cycle. From the second rising edge after a delta is taken or a read is
+  // requested, through the edge after that delta's apply_done or that
+  // read's last beat, every edge must sample it high.
+  int applies_open = 0;
+  int reads_open = 0;
+  int beats_seen = 0;
+  bit work_before = 1'b0;
+  bit apply_taken = 1'b0;
+
+  int low_from = -1;
+
+  always @(posedge clk_core) begin
+    if (rst_n && work_before && clk_req !== 1'b1) begin
+      if (low_from < 0) begin
+        fail($sformatf("clk_req low with %0d deltas in the apply path and %0d reads in progress a cycle earlier",
+                       applies_open, reads_open));
+        low_from = cycle;
+      end
+    end else if (low_from >= 0) begin
+      $display("  clk_req stayed low for %0d cycles, to cycle %0d", cycle - low_from, cycle);
+      low_from = -1;
+    end
+    work_before = rst_n & ((applies_open > 0) | (reads_open > 0));
+    apply_taken = apply_valid & apply_ready;
+    if (apply_taken && !gate_latch) begin
+      fail("bench: an apply was offered while the gated clock was stopped");
+    end
+    if (apply_taken) begin
+      applies_open++;
+    end
+    if (apply_done) begin
+      if (applies_open == 0) begin
+        fail("apply_done with no delta taken");
+      end else begin
+        applies_open--;
+      end
+    end
+    if (rd_req) begin
+      reads_open++;
+      beats_seen = 0;
+    end
+    if (rd_valid) begin
+      beats_seen++;
+      if (beats_seen == RD_BEATS) begin
+        reads_open--;
+      end
+    end
+  end
+
+  // dirty as the test expects it (1 or 0, or -1 for either) in every
+  // cycle. While a counter is watched, a cycle counts only if it lies
+  // LANE_CYCLES or more before the counter's delta is first valid on its
+  // lane, because the row is cleared that much ahead of the lane's output.
+  localparam int LANE_CYCLES = 2;
+  int dirty_expect = -1;
+  string dirty_case = "";
+  int watch_id = -1;
+  int watch_left = -1;
+  int wrong_from = -1;
+  int expect_history [LANE_CYCLES + 1];
+  logic dirty_history [LANE_CYCLES + 1];
+
+  initial begin
+    for (int k = 0; k <= LANE_CYCLES; k++) begin
+      expect_history[k] = -1;
+      dirty_history[k] = 1'b0;
+    end
+  end
+
+  always @(posedge clk_core) begin
+    for (int lane = 0; lane < DRAIN_LANES; lane++) begin
+      delta_t beat;
+      beat = drain_data[lane * DELTA_W +: DELTA_W];
+      if (drain_valid[lane] && int'(beat.id) == watch_id && watch_left < 0) begin
+        watch_left = cycle;
+      end
+    end
+    for (int k = LANE_CYCLES; k > 0; k--) begin
+      expect_history[k] = expect_history[k - 1];
+      dirty_history[k] = dirty_history[k - 1];
+    end
+    expect_history[0] = rst_n ? dirty_expect : -1;
+    dirty_history[0] = dirty;
+
+    // judged LANE_CYCLES late
+    if (expect_history[LANE_CYCLES] >= 0 && watch_left < 0 && dirty_history[LANE_CYCLES] !== 1'(expect_history[LANE_CYCLES])) begin
+      if (wrong_from < 0) begin
+        fail($sformatf("dirty %b at cycle %0d, %0d expected (%s)", dirty_history[LANE_CYCLES], cycle - LANE_CYCLES,
+                       expect_history[LANE_CYCLES], dirty_case));
+        wrong_from = cycle - LANE_CYCLES;
+      end
+    end else if (wrong_from >= 0) begin
+      $display("  dirty stayed wrong for %0d cycles, to cycle %0d", cycle - LANE_CYCLES - wrong_from,
+               cycle - LANE_CYCLES);
+      wrong_from = -1;
+    end
+  end
+
   // event stimulus
   task automatic send(input int id, input int len);
     evt_valid = 1'b1;
@@ -334,6 +448,128 @@
     status = word[17:0];
   endtask
 
+  // apply lane and total reads of the stand-in spine
+  typedef struct {
+    int index;
+    int pkts;
+    int bytes;
+    int epoch;
+  } apply_t;
+
+  typedef logic [RD_DATA_W*RD_BEATS-1:0] total_word_t;
+
+  longint total_pkts [TOTALS];
+  longint total_bytes [TOTALS];
+  int total_epoch [TOTALS];
+
+  function automatic total_word_t expected_total(input int index);
+    return {8'(total_epoch[index]), 56'(total_pkts[index]), 64'(total_bytes[index])};
+  endfunction
+
+  // The gated clock is opened a cycle ahead of each valid and held after
+  // it, as the spine's hold does, so that the stand-in never offers a
+  // transfer to a stopped clock.
+  task automatic apply_deltas(input apply_t deltas [$]);
+    hold_cycles = 16;
+    @(negedge clk_core);
+    foreach (deltas[k]) begin
+      apply_valid = 1'b1;
+      apply_index = INDEX_W'(deltas[k].index);
+      apply_pkts = SUM_PKT_W'(deltas[k].pkts);
+      apply_bytes = SUM_BYTE_W'(deltas[k].bytes);
+      apply_epoch = EPOCH_W'(deltas[k].epoch);
+      hold_cycles = 16;
+      @(negedge clk_core);
+      while (!apply_taken) begin
+        hold_cycles = 16;
+        @(negedge clk_core);
+      end
+      total_pkts[deltas[k].index] += deltas[k].pkts;
+      total_bytes[deltas[k].index] += deltas[k].bytes;
+      if (total_epoch[deltas[k].index] != (deltas[k].epoch + 1) % 256) begin
+        total_epoch[deltas[k].index] = deltas[k].epoch;
+      end
+    end
+    apply_valid = 1'b0;
+    while (applies_open > 0) begin
+      @(negedge clk_core);
+    end
+  endtask
+
+  task automatic read_total(input int index, output total_word_t word);
+    int beat;
+    hold_cycles = 16;
+    @(negedge clk_core);
+    rd_req = 1'b1;
+    rd_addr = RD_ADDR_W'(index);
+    hold_cycles = 16;
+    @(negedge clk_core);
+    rd_req = 1'b0;
+    beat = 0;
+    while (beat < RD_BEATS) begin
+      @(posedge clk_core);
+      if (rd_valid) begin
+        word[beat * RD_DATA_W +: RD_DATA_W] = rd_data;
+        beat++;
+      end
+    end
+  endtask
+
+  task automatic check_total(input int index);
+    total_word_t word;
+    read_total(index, word);
+    if (word != expected_total(index)) begin
+      fail($sformatf("total %0d reads %h, %h expected", index, word, expected_total(index)));
+    end
+  endtask
+
+  // One event in the last row that its sweep reads, and optionally one
+  // more on the same port 300 cycles into the sweep. dirty is sampled in
+  // every cycle: high until the counter's delta is on its lane, then after
+  // the sweep low, or high when the second event came.
+  task automatic dirty_sweep(input int late_id, input string what);
+    int event_cycle;
+    dirty_case = what;
+    watch_id = LAST_ROW_COUNTER;
+    watch_left = -1;
+    send(LAST_ROW_COUNTER, 100);
+    event_cycle = cycle;
+    idle(DIRTY_RISE);
+    dirty_expect = 1;
+    idle(2);
+    open_next();
+    if (late_id >= 0) begin
+      idle(300 - (cycle - open_cycle));
+      send(late_id, 77);
+    end
+    while (watch_left < 0) begin
+      idle(1);
+    end
+    dirty_expect = -1;
+    idle(LANE_CYCLES + 1);
+    watch_left = -1;
+    watch_id = -1;
+    while (swept_epoch != EPOCH_W'(open_epoch)) begin
+      idle(1);
+    end
+    check_swept();
+    dirty_case = {what, ", after the sweep"};
+    dirty_expect = late_id < 0 ? 0 : 1;
+    idle(200);
+    dirty_expect = -1;
+    if (late_id >= 0) begin
+      open_next();
+      while (swept_epoch != EPOCH_W'(open_epoch)) begin
+        idle(1);
+      end
+      check_swept();
+      dirty_case = {what, ", after the next sweep"};
+      dirty_expect = 0;
+      idle(200);
+      dirty_expect = -1;
+    end
+  endtask
+
   initial begin
     logic [17:0] status;
     int drain_wait;
@@ -349,6 +585,11 @@
       next_packets[counter] = 0;
       snapshot_packets[counter] = 0;
     end
+    for (int index = 0; index < TOTALS; index++) begin
+      total_pkts[index] = 0;
+      total_bytes[index] = 0;
+      total_epoch[index] = 0;
+    end
     rst_n = 1'b0;
     evt_valid = 1'b0;
     evt_id = '0;
@@ -460,6 +701,82 @@
         end
         stop_epochs = 1'b0;
       end
+      "dirty": begin
+        // dirty through a sweep with a partial in its last row
+        stop_epochs = 1'b1;
+        dirty_sweep(-1, "one event in the last row");
+        dirty_sweep(3, "an event during the sweep into a row already swept");
+        dirty_sweep(255 * NUM_BANKS + 2, "an event during the sweep into a row still ahead");
+        stop_epochs = 1'b0;
+      end
+      "clk_req": begin
+        // applies and reads into a partition at rest, with the spine's hold only
+        apply_t deltas [$];
+        apply_t delta;
+        total_word_t word;
+        total_word_t seen [$];
+        longint pkts;
+        longint bytes;
+        int epoch;
+        bit matched;
+        stop_epochs = 1'b1;
+        while (clk_req || gate_latch) begin
+          idle(1);
+        end
+        idle(5);
+        delta = '{index: 5, pkts: 3, bytes: 1000, epoch: 0};
+        deltas.push_back(delta);
+        apply_deltas(deltas);
+        idle(30);
+        check_total(5);
+        idle(30);
+
+        // back to back, one total one, two and three deltas apart, and a read among them
+        deltas.delete();
+        for (int k = 0; k < 40; k++) begin
+          delta.index = (k % 4 == 3) ? 9 : (k % 5 == 0 ? 9 : 200 + k % 7);
+          delta.pkts = $urandom_range(65535, 1);
+          delta.bytes = $urandom_range(16777215);
+          delta.epoch = k / 20;
+          deltas.push_back(delta);
+        end
+
+        // every value that total 9 passes through
+        pkts = total_pkts[9];
+        bytes = total_bytes[9];
+        epoch = total_epoch[9];
+        seen.push_back({8'(epoch), 56'(pkts), 64'(bytes)});
+        foreach (deltas[k]) begin
+          if (deltas[k].index == 9) begin
+            pkts += deltas[k].pkts;
+            bytes += deltas[k].bytes;
+            epoch = epoch == (deltas[k].epoch + 1) % 256 ? epoch : deltas[k].epoch;
+            seen.push_back({8'(epoch), 56'(pkts), 64'(bytes)});
+          end
+        end
+        fork
+          apply_deltas(deltas);
+          begin
+            idle(12);
+            read_total(9, word);
+          end
+        join
+        matched = 1'b0;
+        foreach (seen[k]) begin
+          matched |= word == seen[k];
+        end
+        if (!matched) begin
+          fail($sformatf("total 9 read among its applies gave %h, none of the %0d totals that it passed through",
+                         word, seen.size()));
+        end
+        idle(30);
+        check_total(5);
+        check_total(9);
+        for (int index = 200; index < 207; index++) begin
+          check_total(index);
+        end
+        stop_epochs = 1'b0;
+      end
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
diff -ruN a/tests/unit/part_count.sh b/tests/unit/part_count.sh
--- a/tests/unit/part_count.sh
+++ b/tests/unit/part_count.sh
@@ -0,0 +1,15 @@
+#!/bin/sh
+# Builds and runs the partition's counting testbench: part_count.sh [test] [plusargs]
+set -e
+root=$(cd "$(dirname "$0")/../.." && pwd)
+build=${BUILD:-/var/cache/firn/pc/unit}
+mkdir -p "$build"
+verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
+  --top-module firn_part_count_tb -Mdir "$build" -o firn_part_count_tb \
+  "$root/model/firn_fault_pkg.sv" "$root/rtl/firn_pkg.sv" "$root"/rtl/lib/*.sv "$root"/rtl/macros/*.sv \
+  "$root/tests/unit/ICGx2_ASAP7_75t_R.sv" "$root"/rtl/part/*.sv "$root/rtl/firn_part.sv" \
+  "$root/tests/unit/firn_part_count_tb.sv" > "$build/build.log" 2>&1 \
+  || { tail -40 "$build/build.log"; exit 1; }
+test=${1:-hot}
+[ $# -gt 0 ] && shift
+"$build/firn_part_count_tb" +test="$test" "$@" | grep -v '^- '
diff -ruN a/tests/unit/spine_tb.sv b/tests/unit/spine_tb.sv
--- a/tests/unit/spine_tb.sv
+++ b/tests/unit/spine_tb.sv
@@ -288,6 +288,31 @@
     end
   end
 
+  // Every valid that the spine sends toward a partition keeps its gated
+  // clock running for the 16 cycles after it.
+  int wake_left [NUM_PARTS];
+  initial begin
+    foreach (wake_left[p]) wake_left[p] = 0;
+  end
+  always @(posedge clk_core) begin
+    for (int p = 0; p < NUM_PARTS; p++) begin
+      if (!rst_core_n || dut.core_in_reset) begin
+        wake_left[p] = 0;
+      end else begin
+        if (wake_left[p] > 0) begin
+          if (!dut.clocked[p]) begin
+            fail($sformatf("partition %0d's gated clock stopped %0d cycles after a valid toward it",
+                           p, 17 - wake_left[p]));
+          end
+          wake_left[p]--;
+        end
+        if (dut.wake[p]) begin
+          wake_left[p] = 16;
+        end
+      end
+    end
+  end
+
   // epoch_done follows done_early by one cycle, and the next open comes later
   logic done_early_last = 1'b0;
   always @(posedge clk_core) begin
@@ -519,6 +544,138 @@
     end
   endtask
 
+  // An epoch request that reaches the tracker in the cycle in which a dirty
+  // partition opens an epoch is remembered, and one more epoch follows.
+  // The register port cannot place a write on a given core cycle, so the
+  // event is moved against the write one cycle at a time, and the tracker's
+  // inputs tell which trials met.
+  int request_at_open = 0;
+  always @(posedge clk_core) begin
+    if (rst_core_n && dut.u_epoch_tracker.request && !dut.u_epoch_tracker.hold && !dut.u_epoch_tracker.is_open
+        && !dut.u_epoch_tracker.pending && (|dut.u_epoch_tracker.dirty)) begin
+      request_at_open++;
+    end
+  end
+
+  task automatic test_request_open();
+    logic [31:0] value;
+    int met;
+    int seen_before;
+    int epochs;
+    int id;
+    set_knobs(0, 0);
+    met = 0;
+    id = 8 * 40 + 2;
+    for (int offset = 0; offset < 48; offset++) begin
+      wait_rest("request at open");
+      reg_read(16'h000C, value);
+      epochs = int'(value);
+      seen_before = request_at_open;
+      fork
+        reg_write(16'h0008, 32'h1);
+        begin
+          cycles(offset);
+          @(negedge clk_core);
+          add_event(2, id, 1, 64);
+        end
+      join
+      wait_rest("request at open");
+      reg_read(16'h000C, value);
+      epochs = int'(value) - epochs;
+      if (request_at_open != seen_before) begin
+        met++;
+        if (epochs != 2) begin
+          fail($sformatf("a request in the cycle of an open by a dirty partition gave %0d epochs, 2 expected", epochs));
+        end
+      end else if (epochs < 1 || epochs > 2) begin
+        fail($sformatf("a request and an event %0d cycles apart gave %0d epochs, 1 or 2 expected", offset, epochs));
+      end
+    end
+    $display("request at open: %0d of 48 trials met the open", met);
+    if (met == 0) begin
+      fail("no trial put the request on the open");
+    end
+    check_totals("request at open");
+  endtask
+
+  // An epoch request against a BIST start from the pin. A request that is
+  // pending, or reaches the tracker, in the cycle in which the run starts is
+  // kept through the run and its clear, and then opens one epoch. One that
+  // comes earlier has opened its epoch, which the run ends without a close,
+  // and one that comes later is a write in the run, which is ignored. The
+  // pin is moved against the write one cycle at a time, and the tracker's
+  // and the BIST controller's inputs tell how far apart the two landed.
+  longint spine_cycle = 0;
+  longint request_cycle = -1;
+  longint start_cycle = -1;
+  always @(posedge clk_core) begin
+    spine_cycle <= spine_cycle + 1;
+    if (dut.u_epoch_tracker.request) begin
+      request_cycle = spine_cycle;
+    end
+    if (dut.u_mbist_ctrl.start_now) begin
+      start_cycle = spine_cycle;
+    end
+  end
+
+  task automatic test_request_pin();
+    logic [31:0] value;
+    int epochs;
+    int waited;
+    int expected;
+    int met;
+    longint apart;
+    set_knobs(0, 0);
+    met = 0;
+    for (int offset = 0; offset < 40; offset++) begin
+      wait_rest("request and pin");
+      reg_read(16'h000C, value);
+      epochs = int'(value);
+      request_cycle = -1;
+      start_cycle = -1;
+      fork
+        reg_write(16'h0008, 32'h1);
+        begin
+          cycles(offset);
+          @(negedge clk_core);
+          test_bist_start = 1'b1;
+          cycles(8);
+          test_bist_start = 1'b0;
+        end
+      join
+      waited = 0;
+      while ((!test_bist_done || dut.u_mbist_ctrl.hold) && waited < 20000) begin
+        @(posedge clk_core);
+        waited++;
+      end
+      cycles(1200);
+      wait_rest("request and pin");
+      reg_read(16'h000C, value);
+      epochs = int'(value) - epochs;
+      clear_counts();
+      clear_expect();
+      if (start_cycle < 0) begin
+        fail($sformatf("request and pin, offset %0d: no BIST run started", offset));
+        continue;
+      end
+
+      // a write that the run ignored never reaches the tracker
+      apart = request_cycle < 0 ? 2 : request_cycle - start_cycle;
+      expected = (apart >= -1 && apart <= 1) ? 1 : 0;
+      if (apart >= -1 && apart <= 1) begin
+        met++;
+      end
+      if (epochs != expected) begin
+        fail($sformatf("a request that reached the tracker %0d cycles from a pin start's edge gave %0d epochs after the run, %0d expected",
+                       apart, epochs, expected));
+      end
+    end
+    $display("request and pin: %0d of 40 trials within a cycle of the start", met);
+    if (met == 0) begin
+      fail("no trial put the request within a cycle of the pin start");
+    end
+  endtask
+
   // register reset alone in the middle of an access, at every offset
   task automatic test_register_reset();
     logic [31:0] value;
@@ -671,6 +828,8 @@
     if (name == "all" || name == "stale") test_stale_sweep();
     if (name == "all" || name == "last_delta") test_last_delta();
     if (name == "all" || name == "registers") test_registers();
+    if (name == "all" || name == "request_open") test_request_open();
+    if (name == "all" || name == "request_pin") test_request_pin();
     if (name == "all" || name == "register_reset") test_register_reset();
     if (name == "all" || name == "core_reset") test_core_reset();
     if (name == "all" || name == "bist") test_bist();
