// Developer bench of the partition's counting path against a stand-in spine
`timescale 1ns/1ps

module firn_part_count_tb;
  import firn_pkg::*;

  localparam int COUNTERS = 1 << ID_W;
  localparam int TOTALS = 1 << INDEX_W;

  // row 255 of bank 1, the last row that its bank's sweep reads
  localparam int LAST_ROW_COUNTER = 2041;

  // An event sets dirty within this many cycles: the wake of a stopped
  // gated clock, the queue, the bank's read and write and the flag.
  localparam int DIRTY_RISE = 12;

  // clocks and the spine's clock gate
  logic clk_core = 1'b0;
  logic clk_core_gated;
  logic gate_enable;
  logic gate_latch = 1'b1;
  int hold_cycles = 0;

  always #0.5 clk_core = ~clk_core;

  always @(negedge clk_core) begin
    gate_latch <= gate_enable;
  end

  assign clk_core_gated = clk_core & gate_latch;

  // partition ports
  logic rst_n;
  logic evt_valid;
  logic [ID_W-1:0] evt_id;
  logic [LEN_W-1:0] evt_len;
  logic [DRAIN_LANES-1:0] drain_valid;
  logic [DRAIN_LANES-1:0] drain_ready;
  logic [DRAIN_LANES*DELTA_W-1:0] drain_data;
  logic apply_valid = 1'b0;
  logic apply_ready;
  logic [INDEX_W-1:0] apply_index = '0;
  logic [SUM_PKT_W-1:0] apply_pkts = '0;
  logic [SUM_BYTE_W-1:0] apply_bytes = '0;
  logic [EPOCH_W-1:0] apply_epoch = '0;
  logic apply_done;
  logic epoch_open;
  logic [EPOCH_W-1:0] epoch_id;
  logic [EPOCH_W-1:0] swept_epoch;
  logic dirty;
  logic clk_req;
  logic rd_req;
  logic [RD_ADDR_W-1:0] rd_addr;
  logic rd_valid;
  logic [RD_DATA_W-1:0] rd_data;
  logic bist_start = 1'b0;
  logic bist_done;
  logic [BIST_MACROS-1:0] bist_fail;
  logic [PART_SCAN_CHAINS-1:0] test_scan_out;

  firn_part dut (
    .clk_core (clk_core),
    .clk_core_gated (clk_core_gated),
    .rst_n (rst_n),
    .evt_valid (evt_valid),
    .evt_id (evt_id),
    .evt_len (evt_len),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_data (drain_data),
    .apply_valid (apply_valid),
    .apply_ready (apply_ready),
    .apply_index (apply_index),
    .apply_pkts (apply_pkts),
    .apply_bytes (apply_bytes),
    .apply_epoch (apply_epoch),
    .apply_done (apply_done),
    .epoch_open (epoch_open),
    .epoch_id (epoch_id),
    .swept_epoch (swept_epoch),
    .dirty (dirty),
    .clk_req (clk_req),
    .rd_req (rd_req),
    .rd_addr (rd_addr),
    .rd_valid (rd_valid),
    .rd_data (rd_data),
    .bist_start (bist_start),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .test_mode (1'b0),
    .test_scan_en (1'b0),
    .test_mbist (1'b0),
    .test_scan_in ('0),
    .test_scan_out (test_scan_out)
  );

  // clk_req reaches the root gate through a few spine registers
  int wake_delay = 1;
  logic [15:0] request_pipe = '0;

  always @(posedge clk_core) begin
    request_pipe <= {request_pipe[14:0], clk_req};
  end

  assign gate_enable = request_pipe[wake_delay - 1] | (hold_cycles > 0) | ~rst_n;

  // scoreboard
  longint accepted_packets [COUNTERS];
  longint accepted_bytes [COUNTERS];
  longint drained_packets [COUNTERS];
  longint drained_bytes [COUNTERS];
  longint next_packets [COUNTERS];
  longint snapshot_packets [COUNTERS];
  int errors = 0;
  int cycle = 0;
  int open_epoch = -1;
  int open_cycle = 0;
  int longest_sweep = 0;
  int epochs_closed = 0;
  int deltas = 0;
  int takes = 0;
  int expected_drops = 0;
  bit spacing_seen = 1'b0;
  int sleeping_cycles = 0;
  bit epoch_pending = 1'b0;
  bit stop_epochs = 1'b0;
  logic prev_event = 1'b0;
  logic captured_valid = 1'b0;
  logic captured_prev = 1'b0;
  logic captured_open = 1'b0;
  logic [ID_W-1:0] captured_id;
  logic [LEN_W-1:0] captured_len;
  int ready_percent = 70;
  bit stall_bursts = 1'b0;
  bit lanes_stalled = 1'b0;
  string test_name;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (hold_cycles > 0) begin
      hold_cycles <= hold_cycles - 1;
    end
    if (!gate_latch) begin
      sleeping_cycles <= sleeping_cycles + 1;
    end
  end

  // events as seen at the port
  // a memory clear or BIST run drops events and wipes the counts
  always @(posedge clk_core) begin
    if (dut.memory_busy) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        accepted_packets[counter] = 0;
        accepted_bytes[counter] = 0;
        drained_packets[counter] = 0;
        drained_bytes[counter] = 0;
      end
    end
    // the partition admits an event at its capture register, an edge after
    // the port sampled it, so the drop decision follows that edge
    if (captured_valid) begin
      if (captured_prev || dut.memory_busy) begin
        expected_drops++;
        spacing_seen |= captured_prev;
      end else begin
        accepted_packets[captured_id] += 1;
        accepted_bytes[captured_id] += longint'(captured_len);
      end
    end
    // events sampled on the same edge as epoch_open belong to the epoch
    if (captured_open) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        snapshot_packets[counter] = accepted_packets[counter];
      end
    end
    captured_valid <= rst_n & evt_valid;
    captured_prev <= prev_event;
    captured_id <= evt_id;
    captured_len <= evt_len;
    captured_open <= epoch_open;
    prev_event <= rst_n & evt_valid;
  end

  // drain lanes, held beats and stamps
  logic [DRAIN_LANES-1:0] held_valid = '0;
  logic [DRAIN_LANES*DELTA_W-1:0] held_data;

  always @(posedge clk_core) begin
    for (int lane = 0; lane < DRAIN_LANES; lane++) begin
      delta_t beat;
      beat = drain_data[lane * DELTA_W +: DELTA_W];
      // a reset or a BIST run empties the lanes
      if (!rst_n || dut.memory_busy) begin
        held_valid[lane] <= 1'b0;
        continue;
      end
      if (held_valid[lane] && !drain_valid[lane]) begin
        fail($sformatf("lane %0d dropped valid before the transfer", lane));
      end
      if (held_valid[lane] && drain_valid[lane] && drain_data[lane * DELTA_W +: DELTA_W] != held_data[lane * DELTA_W +: DELTA_W]) begin
        fail($sformatf("lane %0d changed data before the transfer", lane));
      end
      if (drain_valid[lane] && drain_ready[lane]) begin
        deltas++;
        if (beat.pkts == '0) begin
          fail($sformatf("delta with no packets for counter %0d", beat.id));
        end
        if (beat.pkts > 1 && (beat.pkts >= 12'd2048 || beat.bytes >= 20'd524288)) begin
          takes++;
        end
        if (int'(beat.id[BANK_W-1:0]) / BANKS_PER_LANE != lane) begin
          fail($sformatf("counter %0d on lane %0d", beat.id, lane));
        end
        drained_packets[beat.id] += longint'(beat.pkts);
        drained_bytes[beat.id] += longint'(beat.bytes);
        if (open_epoch >= 0 && beat.epoch == EPOCH_W'(open_epoch + 1)) begin
          next_packets[beat.id] += longint'(beat.pkts);
        end else if (open_epoch < 0 && beat.epoch == 8'd0) begin
        end else if (open_epoch < 0 || beat.epoch != EPOCH_W'(open_epoch)) begin
          fail($sformatf("delta of counter %0d stamped %0d while epoch %0d is open", beat.id, beat.epoch, open_epoch));
        end else if (swept_epoch == EPOCH_W'(open_epoch)) begin
          fail($sformatf("delta of counter %0d stamped %0d after the partition reported it swept", beat.id, beat.epoch));
        end
        held_valid[lane] <= 1'b0;
      end else begin
        held_valid[lane] <= drain_valid[lane];
        held_data[lane * DELTA_W +: DELTA_W] <= drain_data[lane * DELTA_W +: DELTA_W];
      end
    end
  end

  always @(negedge clk_core) begin
    for (int lane = 0; lane < DRAIN_LANES; lane++) begin
      if (lanes_stalled) begin
        drain_ready[lane] <= 1'b0;
      end else if (stall_bursts) begin
        drain_ready[lane] <= (cycle % 100) >= 45;
      end else begin
        drain_ready[lane] <= ($urandom_range(99) < ready_percent);
      end
    end
  end

  // epoch tracker
  task automatic open_next();
    @(negedge clk_core);
    open_epoch++;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      next_packets[counter] = 0;
    end
    epoch_open = 1'b1;
    epoch_id = EPOCH_W'(open_epoch);
    hold_cycles = 16;
    open_cycle = cycle;
    @(negedge clk_core);
    epoch_open = 1'b0;
  endtask

  task automatic check_swept();
    int sweep_cycles;
    sweep_cycles = cycle - open_cycle;
    if (sweep_cycles > longest_sweep) begin
      longest_sweep = sweep_cycles;
    end
    if (sweep_cycles < 256) begin
      fail($sformatf("epoch %0d swept in %0d cycles", open_epoch, sweep_cycles));
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (drained_packets[counter] - next_packets[counter] < snapshot_packets[counter]) begin
        fail($sformatf("epoch %0d swept without counter %0d: %0d of %0d packets", open_epoch, counter,
                       drained_packets[counter] - next_packets[counter], snapshot_packets[counter]));
      end
    end
    epochs_closed++;
  endtask

  initial begin
    forever begin
      @(negedge clk_core);
      if (!stop_epochs && rst_n && cycle > 400 && (dirty || epoch_pending)) begin
        // the request stays up until the epoch number has moved, so that the
        // drain at the end never sees a pending epoch as done
        open_next();
        epoch_pending = 1'b0;
        while (swept_epoch != EPOCH_W'(open_epoch)) begin
          @(negedge clk_core);
        end
        check_swept();
        repeat ($urandom_range(20, 4)) @(negedge clk_core);
      end
    end
  end

  // clk_req is a register on the free clock, so it follows the work by one
  // cycle. From the second rising edge after a delta is taken or a read is
  // requested, through the edge after that delta's apply_done or that
  // read's last beat, every edge must sample it high.
  int applies_open = 0;
  int reads_open = 0;
  int beats_seen = 0;
  bit work_before = 1'b0;
  bit apply_taken = 1'b0;

  int low_from = -1;

  always @(posedge clk_core) begin
    if (rst_n && work_before && clk_req !== 1'b1) begin
      if (low_from < 0) begin
        fail($sformatf("clk_req low with %0d deltas in the apply path and %0d reads in progress a cycle earlier",
                       applies_open, reads_open));
        low_from = cycle;
      end
    end else if (low_from >= 0) begin
      $display("  clk_req stayed low for %0d cycles, to cycle %0d", cycle - low_from, cycle);
      low_from = -1;
    end
    work_before = rst_n & ((applies_open > 0) | (reads_open > 0));
    apply_taken = apply_valid & apply_ready;
    if (apply_taken && !gate_latch) begin
      fail("bench: an apply was offered while the gated clock was stopped");
    end
    if (apply_taken) begin
      applies_open++;
    end
    if (apply_done) begin
      if (applies_open == 0) begin
        fail("apply_done with no delta taken");
      end else begin
        applies_open--;
      end
    end
    if (rd_req) begin
      reads_open++;
      beats_seen = 0;
    end
    if (rd_valid) begin
      beats_seen++;
      if (beats_seen == RD_BEATS) begin
        reads_open--;
      end
    end
  end

  // clk_req in every cycle, both ways: one cycle behind an event in the
  // queue or being admitted, an apply or read, a BIST run or a memory clear,
  // and two behind a bank update, an epoch from its open until its swept
  // report and a lane holding a delta, which first pass a register on the
  // gated clock
  logic work_direct;
  logic work_gated;
  logic gated_seen = 1'b0;
  logic direct_last = 1'b0;
  logic gated_last = 1'b0;
  int follow_edges = 0;
  int follow_from = -1;

  assign work_direct = dut.u_evt_in.accept | dut.u_evt_in.head_valid | dut.memory_busy | dut.apply_busy
                     | dut.read_busy;
  assign work_gated = dut.open_pulse | dut.u_part_control.epoch_active | dut.event_taken | dut.slot_busy
                    | dut.lanes_busy;

  always @(posedge clk_core_gated) begin
    gated_seen <= dut.core_rst_n & dut.count_rst_n & work_gated;
  end

  always @(posedge clk_core) begin
    if (follow_edges >= 3 && clk_req !== (direct_last | gated_last)) begin
      if (follow_from < 0) begin
        fail($sformatf("clk_req %b, but the work a cycle earlier was %b, and %b for the gated clock's register",
                       clk_req, direct_last, gated_last));
        follow_from = cycle;
      end
    end else if (follow_from >= 0) begin
      $display("  clk_req differed from the work for %0d cycles, to cycle %0d", cycle - follow_from, cycle);
      follow_from = -1;
    end
    follow_edges = rst_n ? follow_edges + 1 : 0;
    direct_last = work_direct;
    gated_last = gated_seen;
  end

  // A reset clears clk_req with every other register. Its free-clock
  // reset flop follows rst_n by one edge, so from the third edge of a reset
  // on, every edge must sample it low.
  int reset_edges = 0;
  bit reset_failed = 1'b0;

  always @(posedge clk_core) begin
    if (reset_edges >= 2 && clk_req !== 1'b0 && !reset_failed) begin
      fail($sformatf("clk_req %b %0d cycles into a reset", clk_req, reset_edges));
      reset_failed = 1'b1;
    end
    reset_edges = rst_n ? 0 : reset_edges + 1;
    reset_failed &= !rst_n;
  end

  // dirty as the test expects it (1 or 0, or -1 for either) in every
  // cycle. While a counter is watched, a cycle counts only if it lies
  // LANE_CYCLES or more before the counter's delta is first valid on its
  // lane, because the row is cleared that much ahead of the lane's output.
  localparam int LANE_CYCLES = 2;
  int dirty_expect = -1;
  string dirty_case = "";
  int watch_id = -1;
  int watch_left = -1;
  int wrong_from = -1;
  int expect_history [LANE_CYCLES + 1];
  logic dirty_history [LANE_CYCLES + 1];

  initial begin
    for (int k = 0; k <= LANE_CYCLES; k++) begin
      expect_history[k] = -1;
      dirty_history[k] = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    for (int lane = 0; lane < DRAIN_LANES; lane++) begin
      delta_t beat;
      beat = drain_data[lane * DELTA_W +: DELTA_W];
      if (drain_valid[lane] && int'(beat.id) == watch_id && watch_left < 0) begin
        watch_left = cycle;
      end
    end
    for (int k = LANE_CYCLES; k > 0; k--) begin
      expect_history[k] = expect_history[k - 1];
      dirty_history[k] = dirty_history[k - 1];
    end
    expect_history[0] = rst_n ? dirty_expect : -1;
    dirty_history[0] = dirty;

    // judged LANE_CYCLES late
    if (expect_history[LANE_CYCLES] >= 0 && watch_left < 0 && dirty_history[LANE_CYCLES] !== 1'(expect_history[LANE_CYCLES])) begin
      if (wrong_from < 0) begin
        fail($sformatf("dirty %b at cycle %0d, %0d expected (%s)", dirty_history[LANE_CYCLES], cycle - LANE_CYCLES,
                       expect_history[LANE_CYCLES], dirty_case));
        wrong_from = cycle - LANE_CYCLES;
      end
    end else if (wrong_from >= 0) begin
      $display("  dirty stayed wrong for %0d cycles, to cycle %0d", cycle - LANE_CYCLES - wrong_from,
               cycle - LANE_CYCLES);
      wrong_from = -1;
    end
  end

  // event stimulus
  task automatic send(input int id, input int len);
    evt_valid = 1'b1;
    evt_id = ID_W'(id);
    evt_len = LEN_W'(len);
    @(negedge clk_core);
    evt_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic hot(input int id, input int count, input int len);
    for (int index = 0; index < count; index++) begin
      send(id, len);
      idle(1);
    end
  endtask

  task automatic hot_pair(input int first, input int second, input int count);
    for (int index = 0; index < count; index++) begin
      send((index % 2) == 0 ? first : second, 16383);
      idle(1);
    end
  endtask

  task automatic bank_stream(input int bank, input int count);
    for (int index = 0; index < count; index++) begin
      send(((index % ROWS) << BANK_W) | bank, $urandom_range(16383, 64));
      idle(1);
    end
  endtask

  task automatic uniform(input int count);
    for (int index = 0; index < count; index++) begin
      send($urandom_range(COUNTERS - 1), $urandom_range(16383));
      idle(1);
    end
  endtask

  task automatic bursts(input int count);
    for (int index = 0; index < count; index++) begin
      send($urandom_range(COUNTERS - 1), $urandom_range(16383));
      if ($urandom_range(9) == 0) begin
        // a spacing violation, dropped and counted
        send($urandom_range(COUNTERS - 1), $urandom_range(16383));
      end
      idle($urandom_range(5) == 0 ? $urandom_range(80, 30) : 1);
    end
  endtask

  // port status read
  task automatic read_status(output logic [17:0] status);
    logic [RD_DATA_W*RD_BEATS-1:0] word;
    int beat;
    @(negedge clk_core);
    rd_req = 1'b1;
    rd_addr = 9'h100;
    hold_cycles = 16;
    @(negedge clk_core);
    rd_req = 1'b0;
    beat = 0;
    while (beat < RD_BEATS) begin
      @(posedge clk_core);
      if (rd_valid) begin
        word[beat * RD_DATA_W +: RD_DATA_W] = rd_data;
        beat++;
      end
    end
    status = word[17:0];
  endtask

  // A core reset of the partition in mid-work, then its memory clear.
  // The counts and the epoch state start again from zero.
  task automatic part_reset();
    rst_n = 1'b0;
    idle(8);
    rst_n = 1'b1;
    idle(300);
    open_epoch = -1;
  endtask

  // Two counters of one bank in turn, or one counter alone, at the
  // longest length while the spine takes nothing. Two takes fill the
  // lane's output register and its priority slot, and from then on a
  // partial keeps every event and saturates 65 events after its last take.
  // A pair is read from the bank at every event, and a single counter takes
  // the forwarded value.
  task automatic saturate(input int bank, input bit pair, input string what);
    logic [17:0] status;
    int first;
    first = (20 << BANK_W) | bank;
    read_status(status);
    if (status[16]) begin
      fail($sformatf("overflow flag set before %s", what));
    end
    lanes_stalled = 1'b1;
    idle(4);
    if (pair) begin
      hot_pair(first, first + NUM_BANKS, 240);
    end else begin
      hot(first, 160, 16383);
    end
    idle(8);
    read_status(status);
    if (!status[16]) begin
      fail($sformatf("overflow flag clear after %s saturated with the lane stalled", what));
    end
  endtask

  // apply lane and total reads of the stand-in spine
  typedef struct {
    int index;
    int pkts;
    int bytes;
    int epoch;
  } apply_t;

  typedef logic [RD_DATA_W*RD_BEATS-1:0] total_word_t;

  longint total_pkts [TOTALS];
  longint total_bytes [TOTALS];
  int total_epoch [TOTALS];

  function automatic total_word_t expected_total(input int index);
    return {8'(total_epoch[index]), 56'(total_pkts[index]), 64'(total_bytes[index])};
  endfunction

  // The gated clock is opened a cycle ahead of each valid and held after
  // it, as the spine's hold does, so that the stand-in never offers a
  // transfer to a stopped clock.
  task automatic apply_deltas(input apply_t deltas [$]);
    hold_cycles = 16;
    @(negedge clk_core);
    foreach (deltas[k]) begin
      apply_valid = 1'b1;
      apply_index = INDEX_W'(deltas[k].index);
      apply_pkts = SUM_PKT_W'(deltas[k].pkts);
      apply_bytes = SUM_BYTE_W'(deltas[k].bytes);
      apply_epoch = EPOCH_W'(deltas[k].epoch);
      hold_cycles = 16;
      @(negedge clk_core);
      while (!apply_taken) begin
        hold_cycles = 16;
        @(negedge clk_core);
      end
      total_pkts[deltas[k].index] += deltas[k].pkts;
      total_bytes[deltas[k].index] += deltas[k].bytes;
      if (total_epoch[deltas[k].index] != (deltas[k].epoch + 1) % 256) begin
        total_epoch[deltas[k].index] = deltas[k].epoch;
      end
    end
    apply_valid = 1'b0;
    while (applies_open > 0) begin
      @(negedge clk_core);
    end
  endtask

  task automatic read_total(input int index, output total_word_t word);
    int beat;
    hold_cycles = 16;
    @(negedge clk_core);
    rd_req = 1'b1;
    rd_addr = RD_ADDR_W'(index);
    hold_cycles = 16;
    @(negedge clk_core);
    rd_req = 1'b0;
    beat = 0;
    while (beat < RD_BEATS) begin
      @(posedge clk_core);
      if (rd_valid) begin
        word[beat * RD_DATA_W +: RD_DATA_W] = rd_data;
        beat++;
      end
    end
  endtask

  task automatic check_total(input int index);
    total_word_t word;
    read_total(index, word);
    if (word != expected_total(index)) begin
      fail($sformatf("total %0d reads %h, %h expected", index, word, expected_total(index)));
    end
  endtask

  // One event in the last row that its sweep reads, and optionally one
  // more on the same port 300 cycles into the sweep. dirty is sampled in
  // every cycle: high until the counter's delta is on its lane, then after
  // the sweep low, or high when the second event came.
  task automatic dirty_sweep(input int late_id, input string what);
    int event_cycle;
    dirty_case = what;
    watch_id = LAST_ROW_COUNTER;
    watch_left = -1;
    send(LAST_ROW_COUNTER, 100);
    event_cycle = cycle;
    idle(DIRTY_RISE);
    dirty_expect = 1;
    idle(2);
    open_next();
    if (late_id >= 0) begin
      idle(300 - (cycle - open_cycle));
      send(late_id, 77);
    end
    while (watch_left < 0) begin
      idle(1);
    end
    dirty_expect = -1;
    idle(LANE_CYCLES + 1);
    watch_left = -1;
    watch_id = -1;
    while (swept_epoch != EPOCH_W'(open_epoch)) begin
      idle(1);
    end
    check_swept();
    dirty_case = {what, ", after the sweep"};
    dirty_expect = late_id < 0 ? 0 : 1;
    idle(200);
    dirty_expect = -1;
    if (late_id >= 0) begin
      open_next();
      while (swept_epoch != EPOCH_W'(open_epoch)) begin
        idle(1);
      end
      check_swept();
      dirty_case = {what, ", after the next sweep"};
      dirty_expect = 0;
      idle(200);
      dirty_expect = -1;
    end
  endtask

  initial begin
    logic [17:0] status;
    int drain_wait;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "hot";
    end
    void'($value$plusargs("wake=%d", wake_delay));
    for (int counter = 0; counter < COUNTERS; counter++) begin
      accepted_packets[counter] = 0;
      accepted_bytes[counter] = 0;
      drained_packets[counter] = 0;
      drained_bytes[counter] = 0;
      next_packets[counter] = 0;
      snapshot_packets[counter] = 0;
    end
    for (int index = 0; index < TOTALS; index++) begin
      total_pkts[index] = 0;
      total_bytes[index] = 0;
      total_epoch[index] = 0;
    end
    rst_n = 1'b0;
    evt_valid = 1'b0;
    evt_id = '0;
    evt_len = '0;
    epoch_open = 1'b0;
    epoch_id = '0;
    rd_req = 1'b0;
    rd_addr = '0;
    idle(8);
    rst_n = 1'b1;
    // the memory clear after reset
    idle(300);

    case (test_name)
      "hot": begin
        // hot counters in the first and last rows, against the sweep
        hot(5, 3000, 16383);
        hot(2047, 3000, 16383);
        hot(1000, 3000, 1);
      end
      "bank": begin
        bank_stream(3, 6000);
      end
      "uniform": begin
        uniform(6000);
      end
      "stall": begin
        ready_percent = 10;
        uniform(4000);
      end
      "hotstall": begin
        // two hot counters of one lane while the spine stalls the lane
        stall_bursts = 1'b1;
        hot_pair(1, 2, 6000);
        stall_bursts = 1'b0;
      end
      "bist": begin
        // a BIST run started in mid-traffic, then traffic again
        uniform(1500);
        stop_epochs = 1'b1;
        while (swept_epoch != EPOCH_W'(open_epoch)) begin
          uniform(1);
        end
        fork
          uniform(3500);
          begin
            idle(300);
            bist_start = 1'b1;
            hold_cycles = 16;
            idle(1);
            bist_start = 1'b0;
            while (!dut.memory_busy) begin
              idle(1);
            end
            while (dut.memory_busy) begin
              idle(1);
            end
            open_epoch = -1;
            if (!bist_done || bist_fail != '0) begin
              fail("BIST run did not pass");
            end
          end
        join
        stop_epochs = 1'b0;
        uniform(1000);
      end
      "wake": begin
        bursts(1500);
      end
      "wakerate": begin
        // full-rate bursts into a sleeping partition
        for (int round = 0; round < 40; round++) begin
          uniform($urandom_range(40, 4));
          idle($urandom_range(200, 60));
        end
      end
      "early": begin
        // events queued in a sleeping partition, the last one on the edge of
        // epoch_open, in the first rows that the sweep reads
        stop_epochs = 1'b1;
        wake_delay = 7;
        for (int round = 0; round < 48; round++) begin
          while (clk_req || gate_latch) begin
            idle(1);
          end
          idle(5);
          // a later row of the bank first, so that its sweep is under way
          // while the other banks' events hold the queue
          send((9 << BANK_W) | (round % NUM_BANKS), 1000);
          idle(1);
          for (int bank = 1; bank < 3; bank++) begin
            send((round % NUM_BANKS + bank) % NUM_BANKS, 1000 + bank);
            idle(1);
          end
          open_epoch++;
          for (int counter = 0; counter < COUNTERS; counter++) begin
            next_packets[counter] = 0;
          end
          epoch_open = 1'b1;
          epoch_id = EPOCH_W'(open_epoch);
          hold_cycles = 16;
          open_cycle = cycle;
          send(round % NUM_BANKS, 2000);
          epoch_open = 1'b0;
          while (swept_epoch != EPOCH_W'(open_epoch)) begin
            idle(1);
          end
          check_swept();
        end
        stop_epochs = 1'b0;
      end
      "overflow": begin
        // every bank saturated through a read and through the forward path,
        // the flag kept through a BIST run and cleared by a core reset
        logic [17:0] flags;
        stop_epochs = 1'b1;
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          for (int path = 0; path < 2; path++) begin
            if (path == 0) begin
              saturate(bank, 1'b1, $sformatf("a pair of bank %0d", bank));
            end else begin
              saturate(bank, 1'b0, $sformatf("a counter of bank %0d", bank));
            end
            if (bank == 0 && path == 0) begin
              bist_start = 1'b1;
              hold_cycles = 16;
              idle(1);
              bist_start = 1'b0;
              while (!bist_done) begin
                idle(1);
              end
              idle(300);
              open_epoch = -1;
              read_status(flags);
              if (!flags[16]) begin
                fail("overflow flag lost in a BIST run");
              end
            end
            lanes_stalled = 1'b0;
            part_reset();
            read_status(flags);
            if (flags[16]) begin
              fail($sformatf("overflow flag still set after a core reset (bank %0d)", bank));
            end
          end
        end
        stop_epochs = 1'b0;
      end
      "dirty": begin
        // dirty through a sweep with a partial in its last row
        stop_epochs = 1'b1;
        dirty_sweep(-1, "one event in the last row");
        dirty_sweep(3, "an event during the sweep into a row already swept");
        dirty_sweep(255 * NUM_BANKS + 2, "an event during the sweep into a row still ahead");
        stop_epochs = 1'b0;
      end
      "clk_req": begin
        // applies and reads into a partition at rest, with the spine's hold only
        apply_t deltas [$];
        apply_t delta;
        total_word_t word;
        total_word_t seen [$];
        longint pkts;
        longint bytes;
        int epoch;
        bit matched;
        stop_epochs = 1'b1;
        while (clk_req || gate_latch) begin
          idle(1);
        end
        idle(5);
        delta = '{index: 5, pkts: 3, bytes: 1000, epoch: 0};
        deltas.push_back(delta);
        apply_deltas(deltas);
        idle(30);
        check_total(5);
        idle(30);

        // back to back, one total one, two and three deltas apart, and a read among them
        deltas.delete();
        for (int k = 0; k < 40; k++) begin
          delta.index = (k % 4 == 3) ? 9 : (k % 5 == 0 ? 9 : 200 + k % 7);
          delta.pkts = $urandom_range(65535, 1);
          delta.bytes = $urandom_range(16777215);
          delta.epoch = k / 20;
          deltas.push_back(delta);
        end

        // every value that total 9 passes through
        pkts = total_pkts[9];
        bytes = total_bytes[9];
        epoch = total_epoch[9];
        seen.push_back({8'(epoch), 56'(pkts), 64'(bytes)});
        foreach (deltas[k]) begin
          if (deltas[k].index == 9) begin
            pkts += deltas[k].pkts;
            bytes += deltas[k].bytes;
            epoch = epoch == (deltas[k].epoch + 1) % 256 ? epoch : deltas[k].epoch;
            seen.push_back({8'(epoch), 56'(pkts), 64'(bytes)});
          end
        end
        fork
          apply_deltas(deltas);
          begin
            idle(12);
            read_total(9, word);
          end
        join
        matched = 1'b0;
        foreach (seen[k]) begin
          matched |= word == seen[k];
        end
        if (!matched) begin
          fail($sformatf("total 9 read among its applies gave %h, none of the %0d totals that it passed through",
                         word, seen.size()));
        end
        idle(30);
        check_total(5);
        check_total(9);
        for (int index = 200; index < 207; index++) begin
          check_total(index);
        end
        stop_epochs = 1'b0;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    // drain until the partition comes to rest
    epoch_pending = 1'b1;
    drain_wait = 0;
    while ((dirty || epoch_pending || swept_epoch != EPOCH_W'(open_epoch) || clk_req) && drain_wait < 40000) begin
      idle(1);
      drain_wait++;
    end
    idle(50);
    stop_epochs = 1'b1;
    if (dirty || clk_req) begin
      fail("partition not at rest after the events stopped");
    end

    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (drained_packets[counter] != accepted_packets[counter] || drained_bytes[counter] != accepted_bytes[counter]) begin
        fail($sformatf("counter %0d drained %0d/%0d of %0d/%0d packets/bytes", counter,
                       drained_packets[counter], drained_bytes[counter], accepted_packets[counter], accepted_bytes[counter]));
      end
    end

    read_status(status);
    if (status[15:0] != 16'(expected_drops)) begin
      fail($sformatf("drop count %0d, expected %0d", status[15:0], expected_drops));
    end
    if (status[16]) begin
      fail("overflow flag set");
    end
    if (status[17] != spacing_seen) begin
      fail("spacing flag wrong");
    end

    $display("test %s: %0d epochs, %0d deltas, %0d takes, longest sweep %0d cycles, %0d cycles asleep",
             test_name, epochs_closed, deltas, takes, longest_sweep, sleeping_cycles);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
