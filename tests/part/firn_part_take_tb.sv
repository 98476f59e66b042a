// Partition testbench of the early take at half range and of the saturation
module firn_part_take_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import firn_pkg::*;

  localparam int COUNTERS = 1 << ID_W;
  localparam int LONGEST = (1 << LEN_W) - 1;
  localparam int HALF_BYTES = 1 << (PART_BYTE_W - 1);
  localparam int MAX_BYTES = (1 << PART_BYTE_W) - 1;
  localparam int HALF_PACKETS = 1 << (PART_PKT_W - 1);
  localparam int MAX_PACKETS = (1 << PART_PKT_W) - 1;

  // Bases of 0x7C000 and up have bits 18:14 set, so whether an event
  // crosses half range depends on the carry out of the low 14 bits alone.
  localparam int CARRY_RUN = HALF_BYTES - (1 << LEN_W);
  localparam int BUILD_EVENTS = 34;

  // stand-in spine
  localparam int RESET_CYCLES = 4;
  localparam int HOLD_CYCLES = 16;
  localparam int CLEAR_WAIT = CLEAR_CYCLES + 40;
  localparam logic [RD_ADDR_W-1:0] STATUS_ADDRESS = RD_ADDR_W'(1 << (RD_ADDR_W - 1));
  localparam int OVERFLOW_BIT = 16;
  localparam int SPACING_BIT = 17;

  // bounds of the waits
  localparam int TAKE_TIMEOUT = 32;
  localparam int SETTLE_CYCLES = 12;
  localparam int READ_TIMEOUT = 64;
  localparam int DRAIN_TIMEOUT = 400;
  localparam int SWEEP_TIMEOUT = 20000;

  // run settings
  string test_name = "half_bytes";
  int seed = 1;
  real period_ns = 0.666;
  real high_ns;
  real low_ns;
  longint watchdog_cycles = 200000;

  // ---------------------------------------------------------------------
  // clocks and the root clock gate

  logic clk_core = 1'b0;
  logic clk_core_gated;
  logic gate_enable;
  logic gate_open;
  bit clocks_on = 1'b0;
  longint cycle = 0;
  longint hold_until = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle++;
  end

  assign gate_enable = clk_req === 1'b1 || cycle < hold_until || rst_n !== 1'b1;

  always_latch begin
    if (!clk_core)
      gate_open = gate_enable;
  end

  assign clk_core_gated = clk_core & gate_open;

  // ---------------------------------------------------------------------
  // partition

  logic rst_n = 1'b0;
  logic evt_valid = 1'b0;
  logic [ID_W-1:0] evt_id = '0;
  logic [LEN_W-1:0] evt_len = '0;
  logic [DRAIN_LANES-1:0] drain_valid;
  logic [DRAIN_LANES-1:0] drain_ready = '0;
  logic [DRAIN_LANES*DELTA_W-1:0] drain_data;
  logic apply_ready;
  logic apply_done;
  logic epoch_open = 1'b0;
  logic [EPOCH_W-1:0] epoch_id = '0;
  logic [EPOCH_W-1:0] swept_epoch;
  logic dirty;
  logic clk_req;
  logic rd_req = 1'b0;
  logic [RD_ADDR_W-1:0] rd_addr = '0;
  logic rd_valid;
  logic [RD_DATA_W-1:0] rd_data;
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
    .apply_valid (1'b0),
    .apply_ready (apply_ready),
    .apply_index ('0),
    .apply_pkts ('0),
    .apply_bytes ('0),
    .apply_epoch ('0),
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
    .bist_start (1'b0),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .test_mode (1'b0),
    .test_scan_en (1'b0),
    .test_mbist (1'b0),
    .test_scan_in ('0),
    .test_scan_out (test_scan_out)
  );

  // ---------------------------------------------------------------------
  // results

  int errors = 0;
  string first_error = "";

  function void fail(string message);
    if (errors < 20)
      $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors == 0)
      first_error = message;
    errors++;
  endfunction

  function void note(string message);
    $display("NOTE [%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // ---------------------------------------------------------------------
  // reference partials
  //
  // Every accepted event is added to the reference partial of its counter
  // with the saturation of each field. An early take is expected when the
  // event leaves a field at or past half range and the lane's slot is free.
  // With the lane stalled, the first take waits in the lane's output
  // register and the second in its priority slot, so a third finds the slot
  // occupied.

  int partial_packets [COUNTERS];
  int partial_bytes [COUNTERS];
  longint accepted_packets [COUNTERS];
  longint accepted_bytes [COUNTERS];
  longint lost_packets [COUNTERS];
  longint lost_bytes [COUNTERS];
  longint drained_packets [COUNTERS];
  longint drained_bytes [COUNTERS];
  delta_t expected [COUNTERS][$];
  int pending [DRAIN_LANES];
  int lost_events;
  bit sweeping;
  int deltas;

  function int lane_of(int id);
    return (id % NUM_BANKS) / BANKS_PER_LANE;
  endfunction

  function void clear_counts();
    for (int id = 0; id < COUNTERS; id++) begin
      partial_packets[id] = 0;
      partial_bytes[id] = 0;
      accepted_packets[id] = 0;
      accepted_bytes[id] = 0;
      lost_packets[id] = 0;
      lost_bytes[id] = 0;
      drained_packets[id] = 0;
      drained_bytes[id] = 0;
      expected[id].delete();
    end
    foreach (pending[lane])
      pending[lane] = 0;
    lost_events = 0;
    sweeping = 1'b0;
    deltas = 0;
  endfunction

  // returns 1 when the event is expected to cause an early take
  function automatic bit count(int id, int length);
    int packets;
    int bytes;
    bit lost;
    int lane;

    lane = lane_of(id);
    packets = partial_packets[id] + 1;
    bytes = partial_bytes[id] + length;
    accepted_packets[id] += 1;
    accepted_bytes[id] += longint'(length);
    lost = 1'b0;
    if (packets > MAX_PACKETS) begin
      lost_packets[id] += longint'(packets - MAX_PACKETS);
      packets = MAX_PACKETS;
      lost = 1'b1;
    end
    if (bytes > MAX_BYTES) begin
      lost_bytes[id] += longint'(bytes - MAX_BYTES);
      bytes = MAX_BYTES;
      lost = 1'b1;
    end
    if (lost)
      lost_events++;

    if ((packets >= HALF_PACKETS || bytes >= HALF_BYTES) && pending[lane] < 2) begin
      expected[id].push_back(delta_t'{ID_W'(id), PART_PKT_W'(packets), PART_BYTE_W'(bytes), EPOCH_W'(0)});
      pending[lane]++;
      partial_packets[id] = 0;
      partial_bytes[id] = 0;
      return 1'b1;
    end
    partial_packets[id] = packets;
    partial_bytes[id] = bytes;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------
  // drain lanes of the stand-in spine

  bit stalled = 1'b0;
  bit lanes_flushed = 1'b1;
  int ready_percent = 100;
  bit [DRAIN_LANES-1:0] held = '0;
  delta_t held_delta [DRAIN_LANES];

  // Until the sweep starts, a delta can only be an early take, and it must
  // be the one that the reference expects next for its counter. In the
  // sweep, a delta of a counter with no take due carries the whole partial.
  function automatic void take(int lane, delta_t beat);
    int id;
    id = int'(beat.id);
    deltas++;
    if (lane_of(id) != lane)
      fail($sformatf("delta of counter %0d on lane %0d", id, lane));
    if (beat.pkts == '0)
      fail($sformatf("delta of counter %0d with no packets", id));
    if (beat.epoch != '0)
      fail($sformatf("delta of counter %0d stamped %0d, epoch 0 expected", id, beat.epoch));
    drained_packets[id] += longint'(beat.pkts);
    drained_bytes[id] += longint'(beat.bytes);

    if (expected[id].size() > 0) begin
      delta_t due;
      due = expected[id].pop_front();
      pending[lane]--;
      if (beat !== due)
        fail($sformatf("counter %0d took %0d packets and %0d bytes, the take of %0d packets and %0d bytes expected",
                       id, beat.pkts, beat.bytes, due.pkts, due.bytes));
    end else if (sweeping) begin
      if (int'(beat.pkts) != partial_packets[id] || int'(beat.bytes) != partial_bytes[id])
        fail($sformatf("counter %0d swept %0d packets and %0d bytes, its partial holds %0d and %0d",
                       id, beat.pkts, beat.bytes, partial_packets[id], partial_bytes[id]));
      partial_packets[id] = 0;
      partial_bytes[id] = 0;
    end else begin
      fail($sformatf("counter %0d sent %0d packets and %0d bytes before its partial reached half range (%0d and %0d held)",
                     id, beat.pkts, beat.bytes, partial_packets[id], partial_bytes[id]));
    end
  endfunction

  // Outputs are sampled and inputs driven on the falling edge. A delta
  // whose valid is seen with ready is taken on the next rising edge.
  always @(negedge clk_core) begin
    for (int lane = 0; lane < DRAIN_LANES; lane++) begin
      delta_t beat;
      bit valid;
      bit ready;
      beat = drain_data[lane * DELTA_W +: DELTA_W];
      valid = drain_valid[lane] === 1'b1;
      if (lanes_flushed || rst_n !== 1'b1) begin
        held[lane] = 1'b0;
        drain_ready[lane] = 1'b0;
        continue;
      end
      if (held[lane] && !valid)
        fail($sformatf("lane %0d dropped its delta before the transfer", lane));
      else if (held[lane] && beat !== held_delta[lane])
        fail($sformatf("lane %0d changed its delta before the transfer", lane));
      ready = !stalled && $urandom_range(99) < ready_percent;
      drain_ready[lane] = ready;
      if (valid && ready)
        take(lane, beat);
      held[lane] = valid && !ready;
      held_delta[lane] = beat;
    end
  end

  // ---------------------------------------------------------------------
  // events, epochs, reads and resets of the stand-in spine

  // One event, then a free cycle, so the port's spacing always holds. When
  // the reference expects a take, it must arrive before the next event.
  task automatic send(int id, int length);
    bit taken;
    int waited;
    evt_valid = 1'b1;
    evt_id = ID_W'(id);
    evt_len = LEN_W'(length);
    taken = count(id, length);
    idle(1);
    evt_valid = 1'b0;
    idle(1);
    if (taken && !stalled) begin
      waited = 0;
      while (expected[id].size() > 0 && waited < TAKE_TIMEOUT) begin
        idle(1);
        waited++;
      end
      if (expected[id].size() > 0)
        fail($sformatf("no take of counter %0d within %0d cycles of the event that brought it to %0d packets and %0d bytes",
                       id, TAKE_TIMEOUT, expected[id][0].pkts, expected[id][0].bytes));
    end
  endtask

  task automatic read_status(output logic [17:0] status);
    logic [RD_DATA_W*RD_BEATS-1:0] word;
    int waited;
    hold_until = cycle + HOLD_CYCLES + 1;
    rd_req = 1'b1;
    rd_addr = STATUS_ADDRESS;
    idle(1);
    rd_req = 1'b0;
    word = 'x;
    waited = 0;
    while (rd_valid !== 1'b1 && waited < READ_TIMEOUT) begin
      idle(1);
      waited++;
    end
    if (waited >= READ_TIMEOUT) begin
      fail("status read not answered");
    end else begin
      for (int beat = 0; beat < RD_BEATS; beat++) begin
        if (rd_valid !== 1'b1)
          fail($sformatf("status read beat %0d missing", beat));
        word[beat * RD_DATA_W +: RD_DATA_W] = rd_data;
        idle(1);
      end
    end
    status = word[17:0];
  endtask

  task automatic expect_flag(bit flag, string when);
    logic [17:0] status;
    idle(SETTLE_CYCLES);
    read_status(status);
    if (status[OVERFLOW_BIT] !== flag)
      fail($sformatf("overflow flag %b %s, %b expected", status[OVERFLOW_BIT], when, flag));
    if (status[15:0] !== 16'd0 || status[SPACING_BIT] !== 1'b0)
      fail($sformatf("status %h %s, no drops expected", status, when));
  endtask

  task automatic core_reset();
    lanes_flushed = 1'b1;
    rst_n = 1'b0;
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    epoch_id = '0;
    clear_counts();
    idle(CLEAR_WAIT);
    lanes_flushed = 1'b0;
  endtask

  // The last events must reach their bank before the lanes move, or they
  // would find the slot free.
  task automatic release_lanes(string what);
    int waited;
    idle(SETTLE_CYCLES);
    ready_percent = $urandom_range(100, 40);
    stalled = 1'b0;
    waited = 0;
    while ((pending[0] > 0 || pending[1] > 0) && waited < DRAIN_TIMEOUT) begin
      idle(1);
      waited++;
    end
    if (pending[0] > 0 || pending[1] > 0)
      fail($sformatf("%0d and %0d takes still waiting %0d cycles after the lanes were released (%s)",
                     pending[0], pending[1], DRAIN_TIMEOUT, what));
    idle(4);
  endtask

  // Sweep the rest of every partial into the lanes, then compare every
  // counter's deltas with its accepted events, less what saturation lost.
  task automatic sweep_and_check(string what);
    int waited;
    hold_until = cycle + HOLD_CYCLES + 1;
    sweeping = 1'b1;
    epoch_open = 1'b1;
    epoch_id = '0;
    idle(1);
    epoch_open = 1'b0;
    waited = 0;
    while (swept_epoch !== '0 && waited < SWEEP_TIMEOUT) begin
      idle(1);
      waited++;
    end
    if (waited >= SWEEP_TIMEOUT)
      fail($sformatf("epoch 0 not swept within %0d cycles (%s)", SWEEP_TIMEOUT, what));
    idle(4);
    if (dirty !== 1'b0)
      fail($sformatf("dirty high after the sweep (%s)", what));

    for (int id = 0; id < COUNTERS; id++) begin
      if (expected[id].size() > 0)
        fail($sformatf("%s: %0d takes of counter %0d never arrived", what, expected[id].size(), id));
      if (partial_packets[id] != 0)
        fail($sformatf("%s: counter %0d not swept, %0d packets and %0d bytes left", what, id,
                       partial_packets[id], partial_bytes[id]));
      if (drained_packets[id] != accepted_packets[id] - lost_packets[id] ||
          drained_bytes[id] != accepted_bytes[id] - lost_bytes[id])
        fail($sformatf("%s: counter %0d drained %0d packets and %0d bytes, %0d and %0d expected", what, id,
                       drained_packets[id], drained_bytes[id], accepted_packets[id] - lost_packets[id],
                       accepted_bytes[id] - lost_bytes[id]));
    end
  endtask

  // ---------------------------------------------------------------------
  // counters of a round

  bit used [COUNTERS];

  function int fresh_counter(int bank);
    int id;
    do
      id = ($urandom_range(ROWS - 1) << BANK_W) | bank;
    while (used[id]);
    used[id] = 1'b1;
    return id;
  endfunction

  function void free_counters();
    foreach (used[id])
      used[id] = 1'b0;
  endfunction

  // lengths that bring an empty partial to exactly the target
  function automatic void build_up(int target, ref int lengths [$]);
    int remaining;
    int left;
    int low;
    int high;
    int mean;
    remaining = target;
    for (int k = 0; k < BUILD_EVENTS; k++) begin
      left = BUILD_EVENTS - k;
      mean = remaining / left;
      low = remaining - (left - 1) * LONGEST;
      low = low > mean - 2000 ? low : mean - 2000;
      low = low > 0 ? low : 0;
      high = remaining < LONGEST ? remaining : LONGEST;
      high = high < mean + 2000 ? high : mean + 2000;
      lengths.push_back(k == BUILD_EVENTS - 1 ? remaining : $urandom_range(high, low));
      remaining -= lengths[$];
    end
  endfunction

  // Alternate the events of two counters of one bank, so that every event
  // reads its partial from the bank. Once one list runs out, zero-length
  // events of its counter keep up the alternation.
  task automatic send_pair(int first, int second, int first_lengths [$], int second_lengths [$]);
    int k;
    k = 0;
    while (k < first_lengths.size() || k < second_lengths.size()) begin
      send(first, k < first_lengths.size() ? first_lengths[k] : 0);
      send(second, k < second_lengths.size() ? second_lengths[k] : 0);
      k++;
    end
  endtask

  task automatic send_single(int id, int lengths [$]);
    foreach (lengths[k])
      send(id, lengths[k]);
  endtask

  // ---------------------------------------------------------------------
  // half_bytes: the take comes exactly with the event that crosses 524,288

  // Low bits of the base ahead of the crossing, chosen so that bit 11 and
  // the bits around it take both values.
  int low_patterns [] = '{14'h3FFF, 14'h0800, 14'h07FF, 14'h2800, 14'h1000, 14'h37FF, 14'h0002, 14'h2FFF,
                          14'h0FFF, 14'h3800, 14'h1801, 14'h27FE};

  // The final events of a counter from a base of 0x7C000 + low:
  //   0  to exactly 524,287, a zero-length event there, then to 524,288
  //   1  to exactly 524,288
  //   2  just past 524,288
  //   3  short of 524,287, then just past 524,288
  // A few short events follow, which the sweep must find in the partial.
  function automatic void crossing(int low, int kind, ref int lengths [$]);
    int gap;
    int below;
    int over;
    gap = HALF_BYTES - (CARRY_RUN + low);
    if ((kind == 1 && gap > LONGEST) || (kind == 2 && gap >= LONGEST) || (kind == 3 && gap < 3))
      kind = 0;
    case (kind)
      0: begin
        lengths.push_back(gap - 1);
        lengths.push_back(0);
        lengths.push_back(1);
      end
      1: lengths.push_back(gap);
      2: begin
        over = LONGEST - gap;
        over = over < 2047 ? over : 2047;
        lengths.push_back(gap + $urandom_range(over, 1));
      end
      default: begin
        below = gap - 2;
        below = below < 2047 ? below : 2047;
        below = $urandom_range(below, 1);
        over = LONGEST - below - 1;
        over = over < 2048 ? over : 2048;
        lengths.push_back(gap - 1 - below);
        lengths.push_back(below + $urandom_range(over, 1));
      end
    endcase
    repeat ($urandom_range(2)) lengths.push_back($urandom_range(LONGEST));
  endfunction

  function int pick_low(int round);
    if (round < low_patterns.size() && $urandom_range(3) != 0)
      return low_patterns[round];
    return (round % 2 == 0) ? ($urandom_range(LONGEST) & ~(1 << 11)) : ($urandom_range(LONGEST) | (1 << 11));
  endfunction

  // a fresh partition with free lanes, and the banks in a random order
  task automatic start_free_lanes(ref int banks [NUM_BANKS]);
    core_reset();
    free_counters();
    stalled = 1'b0;
    ready_percent = 100;
    foreach (banks[k])
      banks[k] = k;
    banks.shuffle();
  endtask

  task automatic test_half_bytes();
    int banks [NUM_BANKS];
    int pairs;
    pairs = 0;
    start_free_lanes(banks);

    foreach (banks[k]) begin
      int bank;
      bank = banks[k];
      for (int round = 0; round < 4; round++) begin
        int first;
        int second;
        int first_low;
        int second_low;
        int first_lengths [$];
        int second_lengths [$];
        first = fresh_counter(bank);
        second = fresh_counter(bank);
        first_low = pick_low(2 * round + k);
        second_low = pick_low(2 * round + k + 1);

        // The first pair of every bank passes 524,287 from a base whose bit
        // 11 is clear and then crosses from a base whose bit 11 is set.
        if (round == 0)
          first_low &= ~(1 << 11);
        build_up(CARRY_RUN + first_low, first_lengths);
        build_up(CARRY_RUN + second_low, second_lengths);
        crossing(first_low, round, first_lengths);
        crossing(second_low, (round + 1 + k) % 4, second_lengths);
        send_pair(first, second, first_lengths, second_lengths);
        pairs++;
      end

      // one counter alone, whose events take the partial that the previous
      // event wrote
      for (int round = 0; round < 2; round++) begin
        int id;
        int low;
        int lengths [$];
        id = fresh_counter(bank);
        low = pick_low($urandom_range(low_patterns.size() - 1));
        if (round == 0)
          low &= ~(1 << 11);
        build_up(CARRY_RUN + low, lengths);
        crossing(low, round == 0 ? 0 : $urandom_range(3), lengths);
        send_single(id, lengths);
      end
    end

    expect_flag(1'b0, "after the half-range takes");
    sweep_and_check("half_bytes");
    note($sformatf("%0d pairs and %0d single counters, %0d deltas", pairs, 2 * NUM_BANKS, deltas));
  endtask

  // ---------------------------------------------------------------------
  // held: fill a stalled lane with two takes, so that its slot is occupied

  task automatic fill_lane(int lane, ref int fillers [2]);
    delta_t waiting;
    for (int k = 0; k < 2; k++) begin
      fillers[k] = fresh_counter(lane * BANKS_PER_LANE + $urandom_range(BANKS_PER_LANE - 1));
      while (expected[fillers[k]].size() == 0)
        send(fillers[k], $urandom_range(LONGEST, LONGEST - 1000));
    end
    idle(SETTLE_CYCLES);
    waiting = drain_data[lane * DELTA_W +: DELTA_W];
    if (drain_valid[lane] !== 1'b1 || waiting !== expected[fillers[0]][0])
      fail($sformatf("stalled lane %0d holds valid %b delta %h, the first take %h expected", lane,
                     drain_valid[lane], waiting, expected[fillers[0]][0]));
    if (pending[lane] != 2)
      fail($sformatf("lane %0d: %0d takes waiting after the fill, 2 expected", lane, pending[lane]));
  endtask

  // lengths from an empty partial to a target past half range, each event
  // between 8,192 and 16,383 bytes
  function automatic void past_half(int target, ref int lengths [$]);
    int sum;
    sum = 0;
    while (sum < target) begin
      lengths.push_back($urandom_range(LONGEST, 8192));
      sum += lengths[$];
    end
  endfunction

  // ---------------------------------------------------------------------
  // held_past_half: partials past half range behind an occupied slot

  task automatic hold_round(int lane, int bank);
    int fillers [2];
    int first;
    int second;
    int alone;
    int first_lengths [$];
    int second_lengths [$];
    int alone_lengths [$];
    string what;

    what = $sformatf("bank %0d", bank);
    core_reset();
    free_counters();
    stalled = 1'b1;
    fill_lane(lane, fillers);

    // a pair in the bank under test and one counter alone in another bank
    // of the lane, all between half range and the maximum
    first = fresh_counter(bank);
    second = fresh_counter(bank);
    alone = fresh_counter(lane * BANKS_PER_LANE + (bank + 1 + $urandom_range(BANKS_PER_LANE - 2)) % BANKS_PER_LANE);
    past_half($urandom_range(MAX_BYTES - 2 * LONGEST, HALF_BYTES + 4 * LONGEST), first_lengths);
    past_half($urandom_range(MAX_BYTES - 2 * LONGEST, HALF_BYTES + 4 * LONGEST), second_lengths);
    past_half($urandom_range(MAX_BYTES - 2 * LONGEST, HALF_BYTES + 4 * LONGEST), alone_lengths);
    send_pair(first, second, first_lengths, second_lengths);
    send_single(alone, alone_lengths);

    if (partial_bytes[first] < HALF_BYTES || partial_bytes[second] < HALF_BYTES || partial_bytes[alone] < HALF_BYTES)
      fail($sformatf("%s: the held partials did not pass half range", what));
    if (lost_events != 0)
      fail($sformatf("%s: %0d events lost in the reference", what, lost_events));
    expect_flag(1'b0, $sformatf("with partials of %s held past half range", what));

    // after the release the next event takes the whole partial, and the
    // sweep takes the partial that no event reaches
    release_lanes(what);
    send(first, $urandom_range(LONGEST));
    send(alone, $urandom_range(LONGEST));
    expect_flag(1'b0, $sformatf("after the held partials of %s were taken", what));
    sweep_and_check(what);
    expect_flag(1'b0, $sformatf("after the sweep of %s", what));
  endtask

  task automatic test_held_past_half();
    int order [NUM_BANKS];
    foreach (order[k])
      order[k] = k;
    order.shuffle();
    foreach (order[k])
      hold_round(order[k] / BANKS_PER_LANE, order[k]);
    note($sformatf("%0d banks held past half range", NUM_BANKS));
  endtask

  // ---------------------------------------------------------------------
  // packets_full: the packets field stays at 4,095 behind an occupied slot

  function int short_length();
    return $urandom_range(1) == 0 ? 0 : $urandom_range(60);
  endfunction

  task automatic full_round(int lane, int bank, bit pair);
    int fillers [2];
    int first;
    int second;
    int extra;
    string what;

    what = $sformatf("%s of bank %0d", pair ? "a pair" : "one counter", bank);
    core_reset();
    free_counters();
    stalled = 1'b1;
    fill_lane(lane, fillers);
    first = fresh_counter(bank);
    second = pair ? fresh_counter(bank) : first;
    extra = $urandom_range(6, 2);

    // up to the maximum, with a look at half range on the way
    for (int k = 1; k <= MAX_PACKETS; k++) begin
      send(first, short_length());
      if (pair)
        send(second, short_length());
      if (k == HALF_PACKETS)
        expect_flag(1'b0, $sformatf("with %0d packets in %s", k, what));
    end
    if (partial_packets[first] != MAX_PACKETS || lost_events != 0)
      fail($sformatf("%s: reference holds %0d packets, %0d lost", what, partial_packets[first], lost_events));
    expect_flag(1'b0, $sformatf("with %s at exactly %0d packets", what, MAX_PACKETS));

    // the first lost count raises the flag
    send(first, short_length());
    expect_flag(1'b1, $sformatf("after the first lost packet of %s", what));
    for (int k = 1; k < extra; k++) begin
      send(first, short_length());
      if (pair)
        send(second, short_length());
    end

    release_lanes(what);
    expect_flag(1'b1, $sformatf("after the release of %s", what));
    sweep_and_check(what);
    if (drained_packets[first] != MAX_PACKETS || (pair && drained_packets[second] != MAX_PACKETS))
      fail($sformatf("%s: %0d and %0d packets swept, %0d each expected", what, drained_packets[first],
                     drained_packets[second], MAX_PACKETS));
    expect_flag(1'b1, $sformatf("after the sweep of %s", what));
  endtask

  task automatic test_packets_full();
    int bank;
    bank = $urandom_range(NUM_BANKS - 1);
    full_round(bank / BANKS_PER_LANE, bank, 1'b0);
    bank = (1 - bank / BANKS_PER_LANE) * BANKS_PER_LANE + $urandom_range(BANKS_PER_LANE - 1);
    full_round(bank / BANKS_PER_LANE, bank, 1'b1);
    core_reset();
    expect_flag(1'b0, "after the last core reset");
  endtask

  // ---------------------------------------------------------------------
  // half_packets: the take comes with the event that brings packets to 2,048

  // Lengths of zero or a few bytes keep the bytes field below 123,000, so
  // the packets field alone decides the take. Some counters see only
  // zero-length events, some end on them at 2,046 to 2,048 packets. A few
  // events follow the take, which the sweep must find alone in the partial.
  function automatic void packet_run(ref int lengths [$]);
    int mode;
    mode = $urandom_range(2);
    for (int k = 1; k <= HALF_PACKETS; k++)
      lengths.push_back(mode == 0 || (mode == 1 && k > HALF_PACKETS - 3) ? 0 : short_length());
    repeat ($urandom_range(3, 1)) lengths.push_back(short_length());
  endfunction

  function automatic void check_packet_take(int id, int lengths [$]);
    longint bytes;
    bytes = 0;
    for (int k = 0; k < HALF_PACKETS; k++)
      bytes += longint'(lengths[k]);
    if (drained_packets[id] != HALF_PACKETS || drained_bytes[id] != bytes)
      fail($sformatf("counter %0d: %0d packets and %0d bytes taken, the take of %0d packets and %0d bytes expected",
                     id, drained_packets[id], drained_bytes[id], HALF_PACKETS, bytes));
  endfunction

  task automatic test_half_packets();
    int banks [NUM_BANKS];
    start_free_lanes(banks);

    // a pair and then one counter alone in every bank
    foreach (banks[k]) begin
      int first;
      int second;
      int alone;
      int first_lengths [$];
      int second_lengths [$];
      int alone_lengths [$];
      first = fresh_counter(banks[k]);
      second = fresh_counter(banks[k]);
      alone = fresh_counter(banks[k]);
      packet_run(first_lengths);
      packet_run(second_lengths);
      packet_run(alone_lengths);
      send_pair(first, second, first_lengths, second_lengths);
      send_single(alone, alone_lengths);
      check_packet_take(first, first_lengths);
      check_packet_take(second, second_lengths);
      check_packet_take(alone, alone_lengths);
    end

    expect_flag(1'b0, "after the packets takes");
    sweep_and_check("half_packets");
    note($sformatf("%0d banks, %0d deltas", NUM_BANKS, deltas));
  endtask

  // ---------------------------------------------------------------------
  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clear_counts();
    free_counters();
    note($sformatf("seed %0d, clk_core %0.3f ns", seed, period_ns));

    clocks_on = 1'b1;
    idle(2);
    case (test_name)
      "half_bytes": test_half_bytes();
      "held_past_half": test_held_past_half();
      "packets_full": test_packets_full();
      "half_packets": test_half_packets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d cycles", cycle));
    finish_run();
  end

endmodule
