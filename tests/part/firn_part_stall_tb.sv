// Partition testbench with a stand-in spine that can stall the drain lanes
module firn_part_stall_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import firn_pkg::*;

  localparam int COUNTERS = 1 << ID_W;
  localparam int LONGEST = (1 << LEN_W) - 1;
  localparam int HALF_BYTES = 1 << (PART_BYTE_W - 1);
  localparam int MAX_BYTES = (1 << PART_BYTE_W) - 1;

  // Events of the longest length: 33 from an empty partial to an early
  // take, and 65 from an empty partial past the bytes maximum.
  localparam int TAKE_EVENTS = (HALF_BYTES + LONGEST - 1) / LONGEST;
  localparam int CLAMP_EVENTS = MAX_BYTES / LONGEST + 1;

  // With the lane stalled, one take waits in the lane's output register and
  // one in its priority slot. We send a few events more than it takes to
  // saturate after that.
  localparam int TAKES_HELD = 2;
  localparam int SINGLE_EVENTS = TAKES_HELD * TAKE_EVENTS + CLAMP_EVENTS + 8;
  localparam int PAIR_EVENTS = TAKE_EVENTS + CLAMP_EVENTS + 8;

  // stand-in spine
  localparam int RESET_CYCLES = 4;
  localparam int HOLD_CYCLES = 16;
  localparam int CLEAR_WAIT = CLEAR_CYCLES + 40;
  localparam logic [RD_ADDR_W-1:0] STATUS_ADDRESS = RD_ADDR_W'(1 << (RD_ADDR_W - 1));
  localparam int OVERFLOW_BIT = 16;
  localparam int SPACING_BIT = 17;

  // bounds of the waits
  localparam int DIRTY_RISE = 16;
  localparam int READ_TIMEOUT = 64;
  localparam int BIST_TIMEOUT = 8000;
  localparam int SWEEP_TIMEOUT = 20000;
  localparam int STALL_CYCLES = 1500;

  // run settings
  string test_name = "overflow";
  int seed = 1;
  real period_ns = 0.709;
  real high_ns;
  real low_ns;
  longint watchdog_cycles;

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

  // The gate stays open while clk_req is high, for 16 cycles after every
  // valid that the spine sends, and during a core reset.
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
  logic apply_valid = 1'b0;
  logic apply_ready;
  logic [INDEX_W-1:0] apply_index = '0;
  logic [SUM_PKT_W-1:0] apply_pkts = '0;
  logic [SUM_BYTE_W-1:0] apply_bytes = '0;
  logic [EPOCH_W-1:0] apply_epoch = '0;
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
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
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
  // scoreboard

  longint accepted_packets [COUNTERS];
  longint accepted_bytes [COUNTERS];
  longint before_open [COUNTERS];
  longint drained_packets [COUNTERS];
  longint drained_bytes [COUNTERS];
  longint stamped_packets [COUNTERS];
  delta_t drained [$];
  int expected_drops;
  bit spacing_broken;
  longint last_event_cycle;
  int open_epoch;
  int next_deltas;

  function void clear_counts();
    for (int id = 0; id < COUNTERS; id++) begin
      accepted_packets[id] = 0;
      accepted_bytes[id] = 0;
      before_open[id] = 0;
      drained_packets[id] = 0;
      drained_bytes[id] = 0;
      stamped_packets[id] = 0;
    end
    drained.delete();
    open_epoch = -1;
    next_deltas = 0;
  endfunction

  // ---------------------------------------------------------------------
  // drain lanes of the stand-in spine

  bit stalled = 1'b1;
  bit lanes_flushed = 1'b1;
  int ready_percent = 100;
  bit [DRAIN_LANES-1:0] held = '0;
  delta_t held_delta [DRAIN_LANES];
  int valid_run [DRAIN_LANES];
  bit clk_req_failed = 1'b0;

  function void take(int lane, delta_t beat);
    if (int'(beat.id[BANK_W-1:0]) / BANKS_PER_LANE != lane)
      fail($sformatf("delta of counter %0d on lane %0d", beat.id, lane));
    if (beat.pkts == '0)
      fail($sformatf("delta of counter %0d with no packets", beat.id));
    if (open_epoch < 0) begin
      if (beat.epoch != '0)
        fail($sformatf("delta of counter %0d stamped %0d before the first epoch", beat.id, beat.epoch));
    end else if (beat.epoch == EPOCH_W'(open_epoch)) begin
      if (swept_epoch == EPOCH_W'(open_epoch))
        fail($sformatf("delta of counter %0d stamped %0d after the partition reported that epoch swept",
                       beat.id, beat.epoch));
      stamped_packets[beat.id] += longint'(beat.pkts);
    end else if (beat.epoch == EPOCH_W'(open_epoch + 1)) begin
      next_deltas++;
    end else begin
      fail($sformatf("delta of counter %0d stamped %0d while epoch %0d is open", beat.id, beat.epoch, open_epoch));
    end
    drained_packets[beat.id] += longint'(beat.pkts);
    drained_bytes[beat.id] += longint'(beat.bytes);
    drained.push_back(beat);
  endfunction

  // Outputs are sampled and inputs driven on the falling edge. A delta
  // whose valid is seen with ready is taken on the next rising edge.
  always @(negedge clk_core) begin
    bit any_run;
    any_run = 1'b0;
    for (int lane = 0; lane < DRAIN_LANES; lane++) begin
      delta_t beat;
      bit valid;
      bit ready;
      beat = drain_data[lane * DELTA_W +: DELTA_W];
      valid = drain_valid[lane] === 1'b1;
      if (lanes_flushed || rst_n !== 1'b1) begin
        held[lane] = 1'b0;
        valid_run[lane] = 0;
        drain_ready[lane] = 1'b0;
        continue;
      end
      if (held[lane] && !valid)
        fail($sformatf("lane %0d dropped its delta before the transfer", lane));
      else if (held[lane] && beat !== held_delta[lane])
        fail($sformatf("lane %0d changed its delta before the transfer", lane));
      valid_run[lane] = valid ? valid_run[lane] + 1 : 0;
      any_run |= valid_run[lane] > 2;
      ready = !stalled && $urandom_range(99) < ready_percent;
      drain_ready[lane] = ready;
      if (valid && ready)
        take(lane, beat);
      held[lane] = valid && !ready;
      held_delta[lane] = beat;
    end

    // clk_req follows a lane that holds a delta two cycles behind
    if (any_run && clk_req !== 1'b1 && !clk_req_failed) begin
      fail("clk_req low while a lane has held a delta for three cycles");
      clk_req_failed = 1'b1;
    end
  end

  // dirty and swept_epoch held while the lanes are stalled
  bit dirty_watch = 1'b0;
  bit swept_watch = 1'b0;
  bit dirty_failed = 1'b0;
  bit swept_failed = 1'b0;

  always @(negedge clk_core) begin
    if (dirty_watch && dirty !== 1'b1 && !dirty_failed) begin
      fail("dirty low while partials wait behind the stalled lanes");
      dirty_failed = 1'b1;
    end
    if (swept_watch && swept_epoch !== 8'hFF && !swept_failed) begin
      fail($sformatf("swept_epoch moved to %0d while the lanes took nothing", swept_epoch));
      swept_failed = 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // events, epochs, reads, resets and BIST of the stand-in spine

  task automatic send(int id, int length);
    evt_valid = 1'b1;
    evt_id = ID_W'(id);
    evt_len = LEN_W'(length);
    if (cycle == last_event_cycle + 1) begin
      expected_drops++;
      spacing_broken = 1'b1;
    end else begin
      accepted_packets[id] += 1;
      accepted_bytes[id] += longint'(length);
    end
    last_event_cycle = cycle;
    @(negedge clk_core);
    evt_valid = 1'b0;
  endtask

  task automatic open(int epoch);
    hold_until = cycle + HOLD_CYCLES + 1;
    epoch_open = 1'b1;
    epoch_id = EPOCH_W'(epoch);
    open_epoch = epoch;
    for (int id = 0; id < COUNTERS; id++) begin
      before_open[id] = accepted_packets[id];
      stamped_packets[id] = 0;
    end
    @(negedge clk_core);
    epoch_open = 1'b0;
  endtask

  task automatic wait_swept(string what);
    int waited;
    waited = 0;
    while (swept_epoch !== EPOCH_W'(open_epoch) && waited < SWEEP_TIMEOUT) begin
      idle(1);
      waited++;
    end
    if (waited >= SWEEP_TIMEOUT)
      fail($sformatf("epoch %0d not swept within %0d cycles (%s)", open_epoch, SWEEP_TIMEOUT, what));
  endtask

  task automatic read_status(output logic [17:0] status);
    logic [RD_DATA_W*RD_BEATS-1:0] word;
    read_word(STATUS_ADDRESS, "status", word);
    status = word[17:0];
  endtask

  task automatic read_word(input logic [RD_ADDR_W-1:0] address, input string what,
                           output logic [RD_DATA_W*RD_BEATS-1:0] word);
    int waited;
    hold_until = cycle + HOLD_CYCLES + 1;
    rd_req = 1'b1;
    rd_addr = address;
    idle(1);
    rd_req = 1'b0;
    word = 'x;
    waited = 0;
    while (rd_valid !== 1'b1 && waited < READ_TIMEOUT) begin
      idle(1);
      waited++;
    end
    if (waited >= READ_TIMEOUT) begin
      fail($sformatf("%s read not answered", what));
    end else begin
      for (int beat = 0; beat < RD_BEATS; beat++) begin
        if (rd_valid !== 1'b1)
          fail($sformatf("%s read beat %0d missing", what, beat));
        if (clk_req !== 1'b1)
          fail($sformatf("clk_req low at beat %0d of a %s read", beat, what));
        word[beat * RD_DATA_W +: RD_DATA_W] = rd_data;
        idle(1);
      end
    end
  endtask

  // A core reset of the minimum length, then its memory clear. The
  // counts, the drop count and the epochs start again. The reset clears
  // clk_req with every other register, whatever the lanes held.
  task automatic core_reset();
    lanes_flushed = 1'b1;
    rst_n = 1'b0;
    idle(RESET_CYCLES);
    if (clk_req !== 1'b0)
      fail("clk_req high at the end of a core reset");
    rst_n = 1'b1;
    epoch_id = '0;
    clear_counts();
    expected_drops = 0;
    spacing_broken = 1'b0;
    idle(CLEAR_WAIT);
    lanes_flushed = 1'b0;
  endtask

  // A BIST run destroys the partials and the lanes' deltas, and keeps the
  // drop count and the sticky flags.
  task automatic bist_run();
    int waited;
    lanes_flushed = 1'b1;
    hold_until = cycle + HOLD_CYCLES + 1;
    bist_start = 1'b1;
    idle(1);
    bist_start = 1'b0;
    waited = 0;
    while (bist_done !== 1'b1 && waited < BIST_TIMEOUT) begin
      idle(1);
      waited++;
    end
    if (waited >= BIST_TIMEOUT)
      fail("bist_done not seen");
    else if (bist_fail !== '0)
      fail($sformatf("BIST found faults %b", bist_fail));
    idle(CLEAR_WAIT);
    epoch_id = '0;
    clear_counts();
    lanes_flushed = 1'b0;
    if (swept_epoch !== 8'hFF)
      fail($sformatf("swept_epoch %0d after a BIST run, 0xFF expected", swept_epoch));
  endtask

  // every delta of one counter: early takes of exactly TAKE_EVENTS events,
  // and one swept delta with the bytes held at their maximum
  function void check_clamped(int id, string what);
    longint packets;
    int clamped;
    packets = 0;
    clamped = 0;
    foreach (drained[k]) begin
      if (int'(drained[k].id) != id)
        continue;
      packets += longint'(drained[k].pkts);
      if (int'(drained[k].bytes) == MAX_BYTES) begin
        clamped++;
      end else if (int'(drained[k].pkts) != TAKE_EVENTS || int'(drained[k].bytes) != TAKE_EVENTS * LONGEST) begin
        fail($sformatf("%s: counter %0d sent %0d packets and %0d bytes, neither a take nor held at the maximum",
                       what, id, drained[k].pkts, drained[k].bytes));
      end
    end
    if (packets != accepted_packets[id])
      fail($sformatf("%s: counter %0d drained %0d packets of %0d", what, id, packets, accepted_packets[id]));
    if (clamped != 1)
      fail($sformatf("%s: counter %0d sent %0d deltas with the bytes at their maximum, 1 expected",
                     what, id, clamped));
  endfunction

  // ---------------------------------------------------------------------
  // overflow: saturation bank by bank with the lanes stalled

  task automatic saturate(int bank, bit pair, bit with_bist);
    logic [17:0] status;
    string what;
    int row;
    int first;
    int second;
    int lane;
    delta_t waiting;

    what = pair ? "a pair of counters" : "one counter";
    what = $sformatf("%s of bank %0d", what, bank);
    row = $urandom_range(ROWS - 2);
    first = (row << BANK_W) | bank;
    second = first + NUM_BANKS;
    lane = bank / BANKS_PER_LANE;

    core_reset();
    stalled = 1'b1;
    read_status(status);
    if (status[OVERFLOW_BIT] !== 1'b0)
      fail($sformatf("overflow flag set after a core reset, before %s saturated", what));

    // A pair is read from the bank at every event, and one counter alone
    // takes the value that its previous event wrote.
    if (pair) begin
      for (int k = 0; k < 2 * PAIR_EVENTS; k++) begin
        send(k % 2 == 0 ? first : second, LONGEST);
        idle(1);
      end
    end else begin
      for (int k = 0; k < SINGLE_EVENTS; k++) begin
        send(first, LONGEST);
        idle(1);
      end
    end
    idle(8);

    read_status(status);
    if (status[OVERFLOW_BIT] !== 1'b1)
      fail($sformatf("overflow flag clear after %s saturated with the lanes stalled", what));
    if (status[15:0] !== 16'd0 || status[SPACING_BIT] !== 1'b0)
      fail($sformatf("status %h after %s saturated, no drops expected", status, what));

    // the first take waits at the lane output
    waiting = drain_data[lane * DELTA_W +: DELTA_W];
    if (drain_valid[lane] !== 1'b1 || waiting !== delta_t'{ID_W'(first), PART_PKT_W'(TAKE_EVENTS),
                                                          PART_BYTE_W'(TAKE_EVENTS * LONGEST), 8'd0})
      fail($sformatf("lane %0d holds valid %b delta %h, the first take of counter %0d expected", lane,
                     drain_valid[lane], waiting, first));
    if (drain_valid[1 - lane] !== 1'b0)
      fail($sformatf("lane %0d holds a delta, but every event went to bank %0d", 1 - lane, bank));

    // The waiting takes leave before the first epoch opens, and the sweep
    // then takes what is left.
    ready_percent = $urandom_range(90, 30);
    stalled = 1'b0;
    idle(HOLD_CYCLES);
    open(0);
    wait_swept(what);
    idle(4);
    if (dirty !== 1'b0)
      fail($sformatf("dirty high after the sweep of %s", what));
    check_clamped(first, what);
    if (pair)
      check_clamped(second, what);
    if (drained_packets.sum() != accepted_packets.sum())
      fail($sformatf("%s: %0d packets drained of %0d", what, drained_packets.sum(), accepted_packets.sum()));

    read_status(status);
    if (status[OVERFLOW_BIT] !== 1'b1)
      fail($sformatf("overflow flag lost in the sweep after %s saturated", what));

    if (with_bist) begin
      bist_run();
      read_status(status);
      if (status[OVERFLOW_BIT] !== 1'b1)
        fail($sformatf("overflow flag lost in a BIST run after %s saturated", what));
    end
    stalled = 1'b1;
  endtask

  task automatic test_overflow();
    logic [17:0] status;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      saturate(bank, 1'b1, bank == 0);
      saturate(bank, 1'b0, 1'b0);
    end
    core_reset();
    read_status(status);
    if (status[OVERFLOW_BIT] !== 1'b0)
      fail("overflow flag set after the last core reset");
  endtask

  // ---------------------------------------------------------------------
  // stall: a sweep held up by the lanes, with events going on

  task automatic stream(int events);
    for (int k = 0; k < events; k++) begin
      send($urandom_range(COUNTERS - 1), $urandom_range(LONGEST, 64));
      if ($urandom_range(24) == 0)
        send($urandom_range(COUNTERS - 1), $urandom_range(LONGEST, 64));
      idle(1);
    end
  endtask

  task automatic test_stall();
    logic [17:0] status;
    int epochs;
    int waited;

    core_reset();
    stalled = 1'b1;
    send(0, 1);
    idle(DIRTY_RISE);
    dirty_watch = 1'b1;
    stream(300);

    // the sweep starts behind the stalled lanes
    open(0);
    swept_watch = 1'b1;
    stream(200);
    idle(STALL_CYCLES - 400);
    if (drain_valid !== '1)
      fail($sformatf("lanes %b hold a delta at the end of the stall, both expected", drain_valid));
    swept_watch = 1'b0;
    dirty_watch = 1'b0;

    ready_percent = $urandom_range(80, 20);
    stalled = 1'b0;
    note($sformatf("lanes released, %0d%% ready", ready_percent));
    stream(150);
    wait_swept("after the stall");
    for (int id = 0; id < COUNTERS; id++) begin
      if (stamped_packets[id] < before_open[id])
        fail($sformatf("epoch 0 swept %0d packets of counter %0d, %0d were counted before it opened",
                       stamped_packets[id], id, before_open[id]));
    end

    // an early take after the sweep is stamped with the next epoch
    for (int k = 0; k < TAKE_EVENTS + 4; k++) begin
      send(NUM_BANKS - 1, LONGEST);
      idle(1);
    end
    waited = 0;
    while (drain_valid !== '0 && waited < 200) begin
      idle(1);
      waited++;
    end
    if (next_deltas == 0)
      fail("no delta stamped with the next epoch after the sweep of epoch 0");

    // drain to rest
    epochs = 1;
    while (dirty === 1'b1 && epochs < 4) begin
      open(epochs);
      wait_swept("draining");
      idle(4);
      epochs++;
    end
    idle(20);
    if (dirty !== 1'b0 || drain_valid !== '0)
      fail($sformatf("not at rest after %0d epochs: dirty %b, lanes %b", epochs, dirty, drain_valid));
    for (int id = 0; id < COUNTERS; id++) begin
      if (drained_packets[id] != accepted_packets[id] || drained_bytes[id] != accepted_bytes[id])
        fail($sformatf("counter %0d drained %0d packets and %0d bytes of %0d and %0d", id, drained_packets[id],
                       drained_bytes[id], accepted_packets[id], accepted_bytes[id]));
    end

    read_status(status);
    if (status[15:0] !== 16'(expected_drops))
      fail($sformatf("drop count %0d, %0d expected", status[15:0], expected_drops));
    if (status[SPACING_BIT] !== spacing_broken)
      fail($sformatf("spacing flag %b, %b expected", status[SPACING_BIT], spacing_broken));
    if (status[OVERFLOW_BIT] !== 1'b0)
      fail("overflow flag set with events spread over the counters");
    note($sformatf("%0d deltas in %0d epochs, %0d drops", drained.size(), epochs, expected_drops));
  endtask

  // ---------------------------------------------------------------------
  // apply: merged deltas into the totals, read back

  localparam int APPLY_TIMEOUT = 32;
  localparam int REST_CYCLES = 40;

  logic [TOTAL_PKT_W-1:0] total_packets [1 << INDEX_W];
  logic [TOTAL_BYTE_W-1:0] total_bytes [1 << INDEX_W];
  logic [EPOCH_W-1:0] total_epoch [1 << INDEX_W];
  longint apply_sent [$];
  bit apply_failed = 1'b0;

  // An apply is in progress from its input register to its apply_done
  // pulse, and clk_req follows it one cycle behind.
  always @(negedge clk_core) begin
    if (rst_n !== 1'b1) begin
      apply_sent.delete();
    end else if (apply_sent.size() > 0) begin
      if (cycle > apply_sent[0] && clk_req !== 1'b1 && !apply_failed) begin
        fail($sformatf("clk_req low %0d cycles after an apply was taken, before its apply_done",
                       cycle - apply_sent[0]));
        apply_failed = 1'b1;
      end
      if (cycle > apply_sent[0] + APPLY_TIMEOUT && !apply_failed) begin
        fail($sformatf("no apply_done within %0d cycles of an apply", APPLY_TIMEOUT));
        apply_failed = 1'b1;
      end
    end
    if (rst_n === 1'b1 && apply_done === 1'b1) begin
      if (apply_sent.size() == 0)
        fail("apply_done with no apply in progress");
      else
        void'(apply_sent.pop_front());
    end
  end

  // Valid is raised on a falling edge, and the delta moves on the rising
  // edge after a falling edge that sees ready. Valid stays high, so that
  // the next call sends back to back, until apply_stop.
  task automatic apply_send(int index, int pkts, int bytes, int epoch);
    hold_until = cycle + HOLD_CYCLES + 1;
    apply_valid = 1'b1;
    apply_index = INDEX_W'(index);
    apply_pkts = SUM_PKT_W'(pkts);
    apply_bytes = SUM_BYTE_W'(bytes);
    apply_epoch = EPOCH_W'(epoch);
    while (apply_ready !== 1'b1)
      idle(1);
    idle(1);
    apply_sent.push_back(cycle);
    total_packets[index] += TOTAL_PKT_W'(pkts);
    total_bytes[index] += TOTAL_BYTE_W'(bytes);
    if (total_epoch[index] != EPOCH_W'(epoch + 1))
      total_epoch[index] = EPOCH_W'(epoch);
  endtask

  task automatic apply_wait(string what);
    int waited;
    apply_valid = 1'b0;
    waited = 0;
    while (apply_sent.size() > 0 && waited < 4 * APPLY_TIMEOUT) begin
      idle(1);
      waited++;
    end
    if (apply_sent.size() > 0)
      fail($sformatf("%0d applies without apply_done after %s", apply_sent.size(), what));
  endtask

  task automatic check_total(int index);
    logic [RD_DATA_W*RD_BEATS-1:0] word;
    logic [RD_DATA_W*RD_BEATS-1:0] expected;
    read_word(RD_ADDR_W'(index), "total", word);
    expected = {total_epoch[index], total_packets[index], total_bytes[index]};
    if (word !== expected)
      fail($sformatf("total %0d reads %h, %h expected", index, word, expected));
  endtask

  // Single applies with gaps, then back to back over a few indices, each
  // total read back, and clk_req low again once all is done.
  task automatic test_apply();
    int indices [8];
    int index;
    core_reset();
    for (int i = 0; i < (1 << INDEX_W); i++) begin
      total_packets[i] = '0;
      total_bytes[i] = '0;
      total_epoch[i] = '0;
    end
    foreach (indices[k])
      indices[k] = $urandom_range((1 << INDEX_W) - 1);

    for (int k = 0; k < 24; k++) begin
      index = indices[$urandom_range(7)];
      apply_send(index, $urandom_range(65535), $urandom_range((1 << SUM_BYTE_W) - 1), 5 + $urandom_range(1));
      apply_wait("a single apply");
      idle($urandom_range(20));
    end

    for (int k = 0; k < 64; k++) begin
      index = indices[$urandom_range(k % 2 == 0 ? 1 : 7)];
      apply_send(index, $urandom_range(65535), $urandom_range((1 << SUM_BYTE_W) - 1), 5 + $urandom_range(1));
    end
    apply_wait("back-to-back applies");

    foreach (indices[k])
      check_total(indices[k]);
    index = (indices[0] + 1) % (1 << INDEX_W);
    if (!(index inside {indices}))
      check_total(index);

    idle(REST_CYCLES);
    if (clk_req !== 1'b0)
      fail($sformatf("clk_req high %0d cycles after the last apply and read", REST_CYCLES));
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
    watchdog_cycles = 60000;
    last_event_cycle = -10;
    clear_counts();
    note($sformatf("seed %0d, clk_core %0.3f ns", seed, period_ns));

    clocks_on = 1'b1;
    idle(2);
    case (test_name)
      "overflow": test_overflow();
      "stall": test_stall();
      "apply": test_apply();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d cycles", cycle));
    finish_run();
  end

endmodule
