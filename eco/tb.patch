diff --git a/tb/firn_tb.sv b/tb/firn_tb.sv
index 93f551b..c71b35e 100644
--- a/tb/firn_tb.sv
+++ b/tb/firn_tb.sv
@@ -51,6 +51,10 @@ module firn_tb;
   // edges after a core reset release clear of an edge that see the core still in reset
   localparam int IGNORED_EDGES = 5;
 
+  // after such a release, the first edge that counts events again, at
+  // which the memory clear ends
+  localparam int RESET_RESUME_EDGE = 265;
+
   // A register read raised this long after an event sees its partition
   // dirty: the wake queue, the bank write and the edge registers.
   localparam int DIRTY_RISE = 16;
@@ -873,6 +877,106 @@ module firn_tb;
     cycles = bist_done_cycle - bist_start_cycle;
   endtask
 
+  // ---------------------------------------------------------------------
+  // requests and pin starts at exact edges of clk_core
+
+  // An access counts from the edge of clk_core at which the core first sees
+  // its request. That is the second rising edge of clk_core after the
+  // rising edge of clk_reg that takes reg_req, which an idle register side
+  // does at its first edge. Both clocks are the bench's own, so their edges
+  // can be planned ahead, in ps.
+  localparam longint REG_PERIOD_PS = 4000;
+  localparam longint EDGE_CLEARANCE_PS = 40;
+
+  longint core_edge_ps;
+  longint core_period_ps;
+  longint reg_edge_ps;
+
+  // $realtime is copied into a variable first, because the sign-off
+  // simulator rounds it to whole ns inside an expression.
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  always @(posedge clk_core) begin
+    if (core_edge_ps > 0)
+      core_period_ps = now_ps() - core_edge_ps;
+    core_edge_ps = now_ps();
+  end
+
+  always @(posedge clk_reg)
+    reg_edge_ps = now_ps();
+
+  // The rising edge of clk_reg from which the core first sees a request at
+  // edge target, or 0 when none lies clear of the two core edges ahead of
+  // it. Called between edges of clk_core, for a target in the future.
+  function automatic longint reg_edge_for(longint target);
+    longint low;
+    longint high;
+    longint at;
+    low = core_edge_ps + (target - 2 - cycle) * core_period_ps + EDGE_CLEARANCE_PS;
+    high = low + core_period_ps - 2 * EDGE_CLEARANCE_PS;
+    at = reg_edge_ps + ((low - reg_edge_ps + REG_PERIOD_PS - 1) / REG_PERIOD_PS) * REG_PERIOD_PS;
+    return at <= high ? at : 0;
+  endfunction
+
+  // one access that the core first sees at edge target
+  task automatic access_at(input longint target, input bit write, input int address, input logic [31:0] wdata,
+                           output logic [31:0] rdata, output access_t access, output longint ack_cycle,
+                           output bit ok);
+    longint at;
+    ok = 1'b0;
+    rdata = '0;
+    ack_cycle = cycle;
+    at = reg_edge_for(target);
+    if (at == 0 || at - REG_PERIOD_PS / 2 < now_ps()) begin
+      fail($sformatf("bench: no edge of clk_reg puts a request at cycle %0d", target));
+      return;
+    end
+    host.get(1);
+    while (now_ps() < at - REG_PERIOD_PS / 2)
+      @(negedge clk_reg);
+    if (now_ps() != at - REG_PERIOD_PS / 2)
+      fail($sformatf("bench: request for cycle %0d raised at %0d ps, %0d ps planned", target, now_ps(),
+                     at - REG_PERIOD_PS / 2));
+    tight_host = 1'b1;
+    access_raw(write, address, wdata, 0, rdata, access, ack_cycle, ok);
+    tight_host = 1'b0;
+    host.put(1);
+  endtask
+
+  // test_bist_start rises just before edge target, the first that samples it
+  task automatic pin_at(input longint target);
+    if (cycle >= target)
+      fail($sformatf("bench: pin start for cycle %0d planned at cycle %0d", target, cycle));
+    fork
+      begin
+        while (cycle < target - 1)
+          @(negedge clk_core);
+        #(core_low_ns / 4.0);
+        test_bist_start = 1'b1;
+        wait_cycles(8);
+        test_bist_start = 1'b0;
+      end
+    join_none
+  endtask
+
+  // A core reset released clear of the edges, as core_reset_clear_of_edges,
+  // at the first cycle from which an edge of clk_reg puts a request at edge
+  // edge_number after the release.
+  task automatic core_reset_for_request(input int edge_number, output longint released);
+    between_edges();
+    core_reset_assert();
+    repeat (CORE_RESET_CYCLES + 1) @(negedge clk_core);
+    while (reg_edge_for(cycle + edge_number) == 0)
+      @(negedge clk_core);
+    #(core_low_ns / 4.0);
+    released = cycle;
+    core_reset_release();
+  endtask
+
   // ---------------------------------------------------------------------
   // waits and checks
 
@@ -1581,6 +1685,130 @@ module firn_tb;
     bist_against_reads();
   endtask
 
+  // test_bist_fail changes only at the edge where test_bist_done rises
+  bit results_watch;
+  logic results_last_fail;
+  logic results_last_done;
+
+  always @(negedge clk_core) begin
+    if (results_watch && test_bist_fail !== results_last_fail
+        && !(test_bist_done === 1'b1 && results_last_done !== 1'b1))
+      fail($sformatf("bist results: test_bist_fail went from %b to %b with test_bist_done at %b", results_last_fail,
+                     test_bist_fail, test_bist_done));
+    results_last_fail = test_bist_fail;
+    results_last_done = test_bist_done;
+  end
+
+  // One run, from the pin or the register, after a finished one whose
+  // results are kept. Until test_bist_done rises, STATUS bit 20 and
+  // every BIST p register read as before and bit 19 reads 0. Reads raised
+  // after it rises give the new results, which are returned.
+  task automatic results_through_run(input bit from_pin, input bit planted, input logic [MACROS-1:0] kept [PORTS],
+                                     input string what, output logic [MACROS-1:0] result [PORTS]);
+    logic [31:0] data;
+    access_t access;
+    longint ack_cycle;
+    longint cycles;
+    bit ok;
+    bit fault_kept;
+    bit fault_found;
+    int reads;
+    int address;
+    fault_kept = 1'b0;
+    for (int p = 0; p < PORTS; p++)
+      fault_kept |= kept[p] != '0;
+    if (test_bist_fail !== fault_kept)
+      fail($sformatf("bist results: test_bist_fail %b before %s, %b expected", test_bist_fail, what, fault_kept));
+    if (planted) begin
+      firn_fault_pkg::ram_fault = (seed * 7 + 19) % firn_fault_pkg::ram_count;
+      firn_fault_pkg::regfile_fault = (seed * 5 + 3) % firn_fault_pkg::regfile_count;
+      firn_fault_pkg::fault_bit = (seed * 11) % 32;
+    end
+    bist_plan = no_faults;
+    if (from_pin)
+      bist_pin_start();
+    else
+      reg_write(ADDR_CONTROL, 32'h2);
+    if (planted)
+      model.bist_unknown();
+    settled = 1'b0;
+
+    // the old results while the run goes on
+    reads = 0;
+    while (!bist_done_seen) begin
+      address = reads % (PORTS + 1) == PORTS ? ADDR_STATUS : ADDR_BIST + 4 * (reads % (PORTS + 1));
+      host.get(1);
+      access_raw(1'b0, address, '0, 0, data, access, ack_cycle, ok);
+      host.put(1);
+      reads++;
+      if (!ok || bist_done_seen)
+        continue;
+      if (address == ADDR_STATUS && (data[19] !== 1'b0 || data[20] !== fault_kept))
+        fail($sformatf("bist results: STATUS 0x%08x during %s, bit 19 at 0 and bit 20 at %b expected", data, what,
+                       fault_kept));
+      else if (address != ADDR_STATUS && data[MACROS-1:0] !== kept[(address - ADDR_BIST) / 4])
+        fail($sformatf("bist results: BIST %0d reads 0x%03x during %s, 0x%03x kept from the last run expected",
+                       (address - ADDR_BIST) / 4, data[MACROS-1:0], what, kept[(address - ADDR_BIST) / 4]));
+    end
+    if (reads < 2 * (PORTS + 1))
+      fail($sformatf("bench: only %0d reads during %s", reads, what));
+    note($sformatf("bist results: %0d reads during %s", reads, what));
+    wait_bist_done(cycles);
+    firn_fault_pkg::ram_fault = -1;
+    firn_fault_pkg::regfile_fault = -1;
+
+    // the new results from the edge of test_bist_done on
+    for (int p = 0; p < PORTS; p++) begin
+      host.get(1);
+      access_raw(1'b0, ADDR_BIST + 4 * p, '0, 0, data, access, ack_cycle, ok);
+      host.put(1);
+      result[p] = data[MACROS-1:0];
+      if (!planted && ok && result[p] != '0)
+        fail($sformatf("bist results: BIST %0d reads 0x%03x after %s, 0 expected", p, result[p], what));
+    end
+    if (planted)
+      model.bist_expect(result);
+    for (int p = 0; p < PORTS; p++)
+      if (result[p] != '0)
+        note($sformatf("bist results: BIST %0d reads 0x%03x after %s", p, result[p], what));
+    fault_found = 1'b0;
+    for (int p = 0; p < PORTS; p++)
+      fault_found |= result[p] != '0;
+    reg_read(ADDR_STATUS, data, ok);
+    if (ok && (data[19] !== 1'b1 || data[20] !== fault_found))
+      fail($sformatf("bist results: STATUS 0x%08x after %s, bit 19 at 1 and bit 20 at %b expected", data, what,
+                     fault_found));
+    if (test_bist_fail !== fault_found)
+      fail($sformatf("bist results: test_bist_fail %b after %s, %b expected", test_bist_fail, what, fault_found));
+    if (planted && !fault_found)
+      fail($sformatf("bist results: no fault found in %s with faults planted", what));
+    wait_cycles(CLEAR_CYCLES + BIST_CLEAR_LATE + 16);
+  endtask
+
+  // The results of a run are kept through the next one until it finishes:
+  // a run with faults, a clean run from the register after it, and a run
+  // with the same faults from the pin after the clean one.
+  task automatic test_bist_results();
+    logic [MACROS-1:0] found [PORTS];
+    logic [MACROS-1:0] clean [PORTS];
+    logic [MACROS-1:0] again [PORTS];
+    start_up(0);
+    r3_on = 1'b0;
+    results_watch = 1'b1;
+    results_through_run(1'b1, 1'b1, no_faults, "a run with faults after the core reset", found);
+    results_through_run(1'b0, 1'b0, found, "a clean run from the register after a run with faults", clean);
+    results_through_run(1'b1, 1'b1, clean, "a run with faults from the pin after a clean run", again);
+    results_watch = 1'b0;
+    for (int p = 0; p < PORTS; p++)
+      if (again[p] != found[p])
+        fail($sformatf("bist results: BIST %0d reads 0x%03x after the second run with the same faults, 0x%03x after the first",
+                       p, again[p], found[p]));
+    settled = 1'b1;
+    reg_check(ADDR_STATUS);
+    for (int p = 0; p < PORTS; p++)
+      reg_check(ADDR_BIST + 4 * p);
+  endtask
+
   // Events at the edges where a run from the pin stops and resumes counting:
   // port p sends one at edge p after the edge that first samples the pin,
   // and one at edge 251 + p after test_bist_done rises. STATUS is read
@@ -2571,6 +2799,63 @@ module firn_tb;
     settle_and_check("both resets");
   endtask
 
+  // Events at the edges where the memory clear after a core reset ends:
+  // port p sends one at edge RESET_RESUME_EDGE - 4 + p after a release
+  // clear of the edges, so the first four are dropped and counted and the
+  // last four counted in their totals. A STATUS read that the core first
+  // sees at edge read_edge is served only once the clear has ended, so it
+  // never shows bit 17.
+  task automatic reset_edge(input int read_edge);
+    longint released;
+    logic [31:0] data;
+    access_t access;
+    longint ack_cycle;
+    longint unsigned pkts;
+    longint unsigned bytes;
+    logic [7:0] epoch_field;
+    bit ok;
+    bit taken;
+    int ids [PORTS];
+    int edge_number;
+    settled = 1'b0;
+    core_reset_for_request(read_edge, released);
+    for (int p = 0; p < PORTS; p++) begin
+      ids[p] = 8 * (60 + p) + p;
+      schedule(p, released + RESET_RESUME_EDGE - 4 + p, ids[p], 300 + p);
+    end
+    access_at(released + read_edge, 1'b0, ADDR_STATUS, '0, data, access, ack_cycle, ok);
+    if (!ok)
+      fail($sformatf("reset edge: no STATUS read seen at edge %0d after a core reset", read_edge));
+    else if (data[17] !== 1'b0)
+      fail($sformatf("reset edge: STATUS 0x%08x shows a memory clear, read seen at edge %0d after a core reset and acknowledged at edge %0d, events counted from edge %0d",
+                     data, read_edge, ack_cycle - released, RESET_RESUME_EDGE));
+    wait_cycles(20);
+    wait_rest(4000, "reset edge");
+
+    for (int p = 0; p < PORTS; p++) begin
+      edge_number = RESET_RESUME_EDGE - 4 + p;
+      taken = edge_number >= RESET_RESUME_EDGE;
+      reg_read(ADDR_PORT + 4 * p, data, ok);
+      if (ok && data[15:0] != (taken ? 0 : 1))
+        fail($sformatf("reset edge: an event at edge %0d after a core reset gave %0d drops on port %0d, %0d expected (events counted from edge %0d)",
+                       edge_number, data[15:0], p, taken ? 0 : 1, RESET_RESUME_EDGE));
+      total_value(ids[p], pkts, bytes, epoch_field, ack_cycle, ok);
+      if (ok && (pkts != (taken ? 1 : 0) || bytes != (taken ? 300 + p : 0)))
+        fail($sformatf("reset edge: counter %0d holds %0d packets and %0d bytes after an event at edge %0d after a core reset, %0s expected",
+                       ids[p], pkts, bytes, edge_number, taken ? "the event" : "nothing"));
+    end
+  endtask
+
+  // the end of the memory clear after a core reset, with a STATUS read
+  // seen at each edge from three before the first counting edge to two after
+  task automatic test_reset_edge();
+    start_up(0);
+    r3_on = 1'b0;
+    for (int k = -3; k <= 2; k++)
+      reset_edge(RESET_RESUME_EDGE + k);
+    reg_check(ADDR_STATUS);
+  endtask
+
   // the position of each reset swept over the cycles of one access
   task automatic test_sweep();
     logic [31:0] data;
@@ -3299,6 +3584,90 @@ module firn_tb;
     check_ports();
   endtask
 
+  // One CONTROL write that the memory clear after a core reset holds. Edges
+  // count from a release clear of the edges: the write's edge is the one
+  // at which the core first sees its request (see access_at), and a pin
+  // start's edge is the first that samples test_bist_start high. A pin
+  // start at edge IGNORED_EDGES or earlier is ignored as in reset. With a
+  // run, the epoch request reads pending through the run and its clear and
+  // is served by exactly one epoch after them. Without one, the write opens
+  // exactly one epoch once the clear has ended.
+  task automatic clear_write(input int value, input int write_edge, input bit with_pin, input int pin_offset);
+    longint released;
+    longint pin_edge;
+    longint pulses;
+    longint at;
+    logic [31:0] data;
+    access_t access;
+    longint ack_cycle;
+    bit ok;
+    bit run;
+    string what;
+    if (with_pin)
+      what = $sformatf("CONTROL = %0d seen at edge %0d after a core reset, pin start at edge %0d", value, write_edge,
+                       write_edge + pin_offset);
+    else
+      what = $sformatf("CONTROL = %0d seen at edge %0d after a core reset, no pin start", value, write_edge);
+    settled = 1'b0;
+    core_reset_for_request(write_edge, released);
+    pulses = pulse_count;
+    run = value[1];
+
+    if (with_pin) begin
+      pin_edge = released + write_edge + pin_offset;
+      pin_at(pin_edge);
+      if (write_edge + pin_offset > IGNORED_EDGES) begin
+        model.bist_started(pin_edge, released + CLEAR_CYCLES + CLEAR_LATE + BIST_PIN_LATE, bist_plan);
+        bist_start_cycle = pin_edge;
+        bist_done_seen = 1'b0;
+        run = 1'b1;
+      end
+    end
+    access_at(released + write_edge, 1'b1, ADDR_CONTROL, value, data, access, ack_cycle, ok);
+    if (!ok) begin
+      fail($sformatf("clear writes: write not acknowledged (%s)", what));
+      return;
+    end
+
+    if (run) begin
+      request_through_run(0, what);
+      return;
+    end
+    wait_pulse(2000, at, ok);
+    if (!ok)
+      fail($sformatf("clear writes: no epoch_done within 2000 cycles of the acknowledge (%s)", what));
+    wait_rest(4000, "clear writes");
+    if (pulse_count - pulses != 1)
+      fail($sformatf("clear writes: %0d epochs closed, 1 expected (%s)", pulse_count - pulses, what));
+    reg_read(ADDR_EPOCHS, data, ok);
+    if (ok && data != 1)
+      fail($sformatf("clear writes: EPOCHS reads %0d, 1 expected (%s)", data, what));
+  endtask
+
+  // CONTROL = 1 and 3 seen in the first, a middle and the last edge of the
+  // memory clear after a core reset, alone and with a pin start one edge
+  // before, at and one edge after the write. The clear holds every write
+  // that the core sees up to the edge before the first edge that counts
+  // events, its last edge.
+  task automatic test_clear_writes();
+    int edges [3];
+    int values [2];
+    start_up(0);
+    r3_on = 1'b0;
+    bist_plan = no_faults;
+    edges = '{IGNORED_EDGES + 1, RESET_RESUME_EDGE / 2, RESET_RESUME_EDGE - 1};
+    values = '{1, 3};
+    foreach (values[v]) begin
+      foreach (edges[e]) begin
+        clear_write(values[v], edges[e], 1'b0, 0);
+        for (int offset = -1; offset <= 1; offset++)
+          clear_write(values[v], edges[e], 1'b1, offset);
+      end
+    end
+    reg_check(ADDR_STATUS);
+    check_ports();
+  endtask
+
   // ---------------------------------------------------------------------
   // lane latency of every partition, held priority slots, neighbouring
   // epochs, rows beside a hot counter, and a register reset under an
@@ -3730,6 +4099,9 @@ module firn_tb;
         "neighbours": test_neighbours();
         "hot_rows": test_hot_rows();
         "handshake": test_handshake();
+        "clear_writes": test_clear_writes();
+        "reset_edge": test_reset_edge();
+        "bist_results": test_bist_results();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
