// Firn-CAE self-checking top-level testbench
module firn_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import firn_model_pkg::*;

  localparam int SCAN_CHAINS = 80;
  localparam real REG_PERIOD_NS = 4.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 2;
  // first access after a register reset alone, release to reg_ack
  localparam int REG_RESET_ACCESS = 12;
  localparam int EPOCH_SPACING = 256;
  localparam int EPOCH_LIMIT = 2000;
  localparam int APPLY_LIMIT = 13;

  // lane output to write without contention, as the design states it
  localparam int APPLY_CYCLES = 11;

  // close delay of the row 255 epoch over the row 0 one, less the latency
  localparam int LATENCY_OFFSET = 2;
  localparam int BIST_LIMIT = 20000;
  localparam int UNCERTAIN_BASE = 2040;

  // core cycles after a register request over which a BIST start is swept
  localparam int BIST_READ_POSITIONS = 16;

  // Sweep bound of a bank under full-rate events, plus the close: the
  // sweep's end through swept_epoch, the tracker, the last apply and the
  // epoch_done register, and the next open.
  localparam int HOT_EPOCH_LIMIT = 2048 + 64;

  // a stall of the engine that no case here can explain
  localparam int EPOCH_STALL = 8192;

  // every port at full rate on one counter of its own
  localparam int HOT_COUNTER_LIMIT = 600;

  // From rest, event to epoch_done of the epoch that one event opens, into a
  // partition whose gated clock has stopped, or one cycle less, as the slot
  // phases of the partitions fall. A running clock closes it in 538 to 540.
  localparam int CLOSE_FROM_REST = 542;

  // cycles after an epoch_done at rest by which every gated clock has stopped
  localparam int STOP_CYCLES = 16;

  // a BIST run from the pin, first edge that samples it high to test_bist_done
  localparam int BIST_PIN_CYCLES = 5131;

  // edges after a core reset release clear of an edge that see the core still in reset
  localparam int IGNORED_EDGES = 5;

  // after such a release, the first edge that counts events again, at
  // which the memory clear ends
  localparam int RESET_RESUME_EDGE = 265;

  // A register read raised this long after an event sees its partition
  // dirty: the wake queue, the bank write and the edge registers.
  localparam int DIRTY_RISE = 16;

  // A read acknowledged this long before the epoch_done of a sweep saw the
  // sweep still running: the last delta's apply, the close, the epoch_done
  // register and the acknowledge's way back.
  localparam int DIRTY_END = 40;

  // counter 2041 sits in the last row of bank 1, the last one its sweep reads
  localparam int LAST_ROW_COUNTER = 2041;

  // ports
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic evt_valid [PORTS];
  logic [10:0] evt_id [PORTS];
  logic [13:0] evt_len [PORTS];
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic epoch_done;
  logic test_mode;
  logic test_scan_en;
  logic test_mbist;
  logic test_bist_start;
  logic test_bist_done;
  logic test_bist_fail;
  logic [SCAN_CHAINS-1:0] test_scan_in;
  logic [SCAN_CHAINS-1:0] test_scan_out;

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
    .test_mode (test_mode),
    .test_scan_en (test_scan_en),
    .test_mbist (test_mbist),
    .test_bist_start (test_bist_start),
    .test_bist_done (test_bist_done),
    .test_bist_fail (test_bist_fail),
    .test_scan_in (test_scan_in),
    .test_scan_out (test_scan_out)
  );

  // run settings
  string test_name;
  string tests [$];
  int seed;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  real reg_offset_ns;
  longint watchdog_cycles;

  firn_model model;

  // ---------------------------------------------------------------------
  // clocks and cycle count

  longint cycle;
  bit clocks_on;

  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    wait (clocks_on);
    #(reg_offset_ns);
    forever begin
      #(REG_PERIOD_NS / 2.0) clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0) clk_reg = 1'b0;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------
  // results

  int errors;
  string first_error;
  int r3_checks;

  function void fail(string message);
    $display("ERROR [%s] %0t ps, cycle %0d: %s", test_name, $time, cycle, message);
    if (errors == 0)
      first_error = message;
    errors++;
  endfunction

  function void note(string message);
    $display("NOTE [%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  function void check(string message);
    if (message != "")
      fail(message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // event stimulus

  typedef struct {
    longint cycle;
    int id;
    int length;
  } directed_t;

  directed_t directed [PORTS][$];

  // generator settings of each port
  bit gen_on [PORTS];
  int gen_bank [PORTS];
  int gen_row_base [PORTS];
  int gen_rows [PORTS];
  bit gen_sequential [PORTS];
  int gen_row_next [PORTS];
  int gen_length [PORTS];
  int gen_gap [PORTS];
  longint gen_phase [PORTS];
  bit redirect_uncertain;

  // share of uniform events that go to the directed counters, out of 64
  int directed_share;
  int directed_counter [$];
  int directed_length [$];
  bit is_directed [COUNTERS];

  // events driven for the next rising edge
  bit pending_valid [PORTS];
  int pending_id [PORTS];
  int pending_length [PORTS];

  longint last_event_cycle;
  int last_accepted_id;
  int accepted_before_pulse [2];
  int events_sent;
  int trace_id;

  function void gen_stop_all();
    for (int p = 0; p < PORTS; p++)
      gen_on[p] = 1'b0;
  endfunction

  function void gen_set(int port, int bank, int row_base, int rows, int length, bit sequential);
    gen_bank[port] = bank;
    gen_row_base[port] = row_base;
    gen_rows[port] = rows;
    gen_length[port] = length;
    gen_sequential[port] = sequential;
    gen_row_next[port] = 0;
    gen_gap[port] = 2;
    gen_phase[port] = cycle + 2 + ($urandom % 2);
    gen_on[port] = 1'b1;
  endfunction

  function void schedule(int port, longint at, int id, int length);
    directed_t entry;
    entry.cycle = at;
    entry.id = id;
    entry.length = length;
    directed[port].push_back(entry);
  endfunction

  function int random_length();
    int pick;
    pick = $urandom % 16;
    if (pick == 0)
      return 0;
    if (pick == 1)
      return 16383;
    return $urandom % 16384;
  endfunction

  function void generate_event(int port, longint at, output int id, output int length);
    int row;
    int bank;
    int pick;
    if (gen_sequential[port]) begin
      row = gen_row_base[port] + gen_row_next[port];
      gen_row_next[port] = (gen_row_next[port] + 1) % gen_rows[port];
    end else begin
      row = gen_row_base[port] + ($urandom % gen_rows[port]);
    end
    bank = gen_bank[port] < 0 ? ($urandom % 8) : gen_bank[port];
    id = row * 8 + bank;
    length = gen_length[port] < 0 ? random_length() : gen_length[port];

    // a small share goes to the directed counters, each with its own length
    if (gen_bank[port] < 0 && directed_counter.size() > 0) begin
      if (($urandom % 64) < directed_share) begin
        pick = $urandom % directed_counter.size();
        id = directed_counter[pick];
        length = directed_length[pick];
      end else begin
        while (is_directed[id])
          id = ($urandom % gen_rows[port] + gen_row_base[port]) * 8 + ($urandom % 8);
      end
    end
  endfunction

  task automatic drive_events();
    longint at;
    int id;
    int length;
    bit valid;
    at = cycle + 1;
    for (int p = 0; p < PORTS; p++) begin
      valid = 1'b0;
      id = $urandom % COUNTERS;
      length = $urandom % 16384;
      while (directed[p].size() > 0 && directed[p][0].cycle < at) begin
        fail($sformatf("bench: directed event on port %0d for cycle %0d missed", p, directed[p][0].cycle));
        void'(directed[p].pop_front());
      end
      if (directed[p].size() > 0 && directed[p][0].cycle == at) begin
        valid = 1'b1;
        id = directed[p][0].id;
        length = directed[p][0].length;
        void'(directed[p].pop_front());
      end else if (gen_on[p] && at >= gen_phase[p] && ((at - gen_phase[p]) % gen_gap[p]) == 0) begin
        valid = 1'b1;
        generate_event(p, at, id, length);
      end
      if (valid && redirect_uncertain && model.fate(p, at) == FATE_EITHER)
        id = UNCERTAIN_BASE + p;
      evt_valid[p] = valid;
      evt_id[p] = id[10:0];
      evt_len[p] = length[13:0];
      pending_valid[p] = valid;
      pending_id[p] = id;
      pending_length[p] = length;
    end
  endtask

  function void commit_events();
    fate_t fate;
    for (int p = 0; p < PORTS; p++) begin
      if (!pending_valid[p])
        continue;
      fate = model.fate(p, cycle);
      if (pending_id[p] == trace_id)
        note($sformatf("counter %0d: event on port %0d, %0d bytes, %s", trace_id, p, pending_length[p], fate.name()));
      model.add_event(p, pending_id[p], pending_length[p], cycle);
      events_sent++;
      last_event_cycle = cycle;
      if (fate == FATE_ACCEPTED)
        last_accepted_id = pending_id[p];
      pending_valid[p] = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------
  // output monitors

  bit monitor_on;
  longint last_pulse;
  longint pulse_count;
  longint pulse_cycles [$];
  event pulse_seen;
  bit bist_done_seen;
  longint bist_done_cycle;
  logic last_bist_done;

  // epoch intervals while measuring
  bit measure_epochs;
  longint epoch_max;
  int epoch_intervals;
  int epoch_limit;

  task automatic monitor_outputs();
    if (!monitor_on)
      return;
    if ($isunknown({epoch_done, test_bist_done, test_bist_fail}))
      fail($sformatf("unknown output after reset: epoch_done %b test_bist_done %b test_bist_fail %b",
                     epoch_done, test_bist_done, test_bist_fail));

    if (epoch_done === 1'b1) begin
      if (last_pulse > 0 && cycle - last_pulse < EPOCH_SPACING)
        fail($sformatf("epoch_done %0d cycles after the last one, at least %0d expected", cycle - last_pulse,
                       EPOCH_SPACING));
      if (model.bist_running && cycle > model.bist_last)
        fail("epoch_done during a BIST run");
      if (measure_epochs && last_pulse > 0) begin
        epoch_intervals++;
        if (cycle - last_pulse > epoch_max)
          epoch_max = cycle - last_pulse;
        if (cycle - last_pulse > epoch_limit)
          fail($sformatf("epoch took %0d cycles between epoch_done pulses, limit %0d", cycle - last_pulse,
                         epoch_limit));
      end
      model.epoch_done(cycle);
      accepted_before_pulse[0] = accepted_before_pulse[1];
      accepted_before_pulse[1] = last_accepted_id;
      last_pulse = cycle;
      pulse_count++;
      pulse_cycles.push_back(cycle);
      -> pulse_seen;
    end

    // BIST done and fail
    if (test_bist_done === 1'b1 && last_bist_done !== 1'b1) begin
      if (!model.bist_running)
        fail("test_bist_done rose with no BIST run started");
      else if (cycle <= model.bist_last)
        fail("test_bist_done rose inside the start window");
      else begin
        check(model.bist_finished(cycle));
        bist_done_seen = 1'b1;
        bist_done_cycle = cycle;
      end
    end
    if (test_bist_done === 1'b1 && !model.bist_ran)
      fail("test_bist_done high with no BIST run since the core reset");
    if (test_bist_done === 1'b1 && model.bist_running && cycle > model.bist_last + 2)
      fail("test_bist_done high during a BIST run");
    if (test_bist_done !== 1'b1 && model.bist_ran && !model.bist_running && last_bist_done === 1'b1)
      fail("test_bist_done fell with no new start");
    if (test_bist_done === 1'b1 && !model.bist_running && test_bist_fail !== model.bist_fault_expected)
      fail($sformatf("test_bist_fail %b, expected %b", test_bist_fail, model.bist_fault_expected));
    last_bist_done = test_bist_done;
  endtask

  always @(negedge clk_core) begin
    monitor_outputs();
    commit_events();
    drive_events();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------
  // register port host, four-phase on clk_reg

  semaphore host = new(1);
  bit host_abort;
  bit tight_host;
  bit settled;
  int snapshot_id;
  access_t snapshot_access;
  longint snapshot_ack;
  int host_timeout;

  // protocol monitor
  logic prev_req;
  logic prev_ack;
  logic [31:0] prev_rdata;
  bit reg_monitor_on;
  bit read_access;

  // request and acknowledge as the last rising edge of clk_reg sampled them
  logic edge_req;
  logic edge_ack;
  bit edge_in_reset;

  always @(posedge clk_reg) begin
    edge_req = reg_req;
    edge_ack = reg_ack;
    edge_in_reset = rst_reg_n !== 1'b1;
  end

  always @(negedge clk_reg) begin
    if (reg_monitor_on && rst_reg_n === 1'b1) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && prev_ack === 1'b0 && prev_req === 1'b0)
        fail("reg_ack rose with no request");
      if (reg_ack === 1'b0 && prev_ack === 1'b1 && prev_req === 1'b1)
        fail("reg_ack fell while the request was still high");
      if (reg_ack !== 1'b0 && edge_ack === 1'b1 && edge_req === 1'b0 && !edge_in_reset)
        fail("reg_ack still high after a rising edge of clk_reg that sampled reg_req low");
      if (reg_ack === 1'b1 && prev_ack === 1'b1 && prev_req === 1'b1 && reg_rdata !== prev_rdata)
        fail($sformatf("reg_rdata changed from 0x%08x to 0x%08x while acknowledged", prev_rdata, reg_rdata));

      // read data stays valid until the acknowledge falls, after the request
      if (reg_ack === 1'b1 && prev_ack === 1'b1 && prev_req !== 1'b1 && read_access && reg_rdata !== prev_rdata)
        fail($sformatf("reg_rdata changed from 0x%08x to 0x%08x after the request fell, with reg_ack still high",
                       prev_rdata, reg_rdata));
    end
    if (reg_req === 1'b1 && prev_req !== 1'b1)
      read_access = !reg_we;
    prev_req = reg_req;
    prev_ack = reg_ack;
    prev_rdata = reg_rdata;
  end

  // A reset asserts its synchronizer at once, so every register of the
  // register side sees it at the first rising edge of clk_reg inside it,
  // and reg_ack is low from that edge on. An edge within 50 ps of the
  // assertion may fall either side of it and is not counted.
  realtime reg_reset_at;
  int reg_reset_edges;

  always @(negedge rst_reg_n)
    reg_reset_at = $realtime;

  always @(posedge clk_reg) begin
    if (rst_reg_n !== 1'b0)
      reg_reset_edges = 0;
    else if ($realtime - reg_reset_at >= 0.05)
      reg_reset_edges++;
  end

  always @(negedge clk_reg) begin
    if (reg_monitor_on && rst_reg_n === 1'b0 && reg_reset_edges >= 1 && reg_ack !== 1'b0)
      fail($sformatf("reg_ack %b after %0d rising edges of clk_reg in a register reset", reg_ack, reg_reset_edges));
  end

  // One access. ok is 0 when a register reset or a timeout cut it short.
  // hold keeps the request up for that many more clk_reg cycles after the
  // acknowledge, to check that acknowledge and data hold.
  task automatic access_raw(input bit write, input int address, input logic [31:0] wdata, input int hold,
                            output logic [31:0] rdata, output access_t access, output longint ack_cycle,
                            output bit ok);
    int waited;
    ok = 1'b0;
    rdata = '0;
    ack_cycle = cycle;
    if (!tight_host)
      @(negedge clk_reg);
    while (reg_ack !== 1'b0 || rst_reg_n !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > host_timeout) begin
        fail("reg_ack stuck high before a new request");
        return;
      end
    end
    host_abort = 1'b0;
    reg_we = write;
    reg_addr = address[15:0];
    reg_wdata = wdata;
    reg_req = 1'b1;
    access = model.begin_access(cycle);
    if (write && (address & 'hFFFC) == ADDR_CONTROL && wdata[1])
      bist_write_started();

    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (host_abort) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited * REG_PERIOD_NS > host_timeout * period_ns) begin
        fail($sformatf("no reg_ack for %s of 0x%04x after %0d clk_reg cycles", write ? "write" : "read",
                       address, waited));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    ack_cycle = cycle;
    if (write && (address & 'hFFFC) == ADDR_CONTROL && wdata[1])
      bist_write_acknowledged(ack_cycle);

    for (int k = 0; k < hold; k++) begin
      @(negedge clk_reg);
      if (host_abort) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack !== 1'b1)
        fail("reg_ack fell while the request was held");
      if (reg_rdata !== rdata)
        fail($sformatf("reg_rdata changed from 0x%08x to 0x%08x while the request was held", rdata, reg_rdata));
    end
    reg_req = 1'b0;
    reg_we = $urandom % 2;
    reg_addr = $urandom;
    reg_wdata = $urandom;

    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (host_abort)
        return;
      if (reg_ack === 1'b0)
        break;
      waited++;
      if (waited > host_timeout) begin
        fail($sformatf("reg_ack stuck high after the request of 0x%04x fell", address));
        return;
      end
    end
    ok = 1'b1;
  endtask

  // register read, checked against the model unless it is a total word
  task automatic reg_read(input int address, output logic [31:0] rdata, output bit ok);
    access_t access;
    longint ack_cycle;
    host.get(1);
    access_raw(1'b0, address, '0, 0, rdata, access, ack_cycle, ok);
    host.put(1);
    if (ok && address < ADDR_TOTAL)
      check(model.check_register(address, access, rdata, ack_cycle, settled));
  endtask

  task automatic reg_check(input int address);
    logic [31:0] rdata;
    bit ok;
    reg_read(address, rdata, ok);
  endtask

  task automatic reg_write(input int address, input logic [31:0] wdata);
    logic [31:0] rdata;
    access_t access;
    longint ack_cycle;
    bit ok;
    host.get(1);
    access_raw(1'b1, address, wdata, 0, rdata, access, ack_cycle, ok);
    host.put(1);
  endtask

  // One total, words in the given order; word 0 may only come first. The
  // first word takes the snapshot unless the last one was of this counter.
  task automatic total_check_words(input int id, input int words [$], input bit locked);
    logic [31:0] data [4];
    bit have [4];
    logic [31:0] rdata;
    access_t access;
    access_t window;
    longint ack_cycle;
    longint window_ack;
    bit ok;
    int word;
    longint unsigned bytes;
    longint unsigned pkts;
    string result;
    for (int w = 0; w < 4; w++) begin
      have[w] = 1'b0;
      data[w] = '0;
    end
    if (!locked)
      host.get(1);
    for (int k = 0; k < words.size(); k++) begin
      word = words[k];
      access_raw(1'b0, ADDR_TOTAL + 16 * id + 4 * word, '0, 0, rdata, access, ack_cycle, ok);
      if (!ok) begin
        if (!locked)
          host.put(1);
        snapshot_id = -2;
        return;
      end
      if (word == 0 || snapshot_id != id) begin
        if (k > 0 && snapshot_id == -1) begin
          // a reset or BIST start dropped the snapshot between the words
          if (!locked)
            host.put(1);
          return;
        end
        if (k > 0)
          fail("bench: total words read across two snapshots");
        snapshot_id = id;
        snapshot_access = access;
        snapshot_ack = ack_cycle;
      end
      data[word] = rdata;
      have[word] = 1'b1;
    end
    if (!locked)
      host.put(1);
    window = snapshot_access;
    window_ack = snapshot_ack;
    bytes = {data[1], data[0]};
    pkts = {8'h00, data[3][23:0], data[2]};
    check(model.check_total(id, window, window_ack, settled, bytes, pkts, data[3][31:24], have[3]));
    if (settled && have[0] && have[2])
      model.record_settled(id, pkts);
  endtask

  task automatic total_check(input int id);
    int words [$];
    words = '{0, 2, 3, 1};
    total_check_words(id, words, 1'b0);
  endtask

  task automatic total_check_quick(input int id);
    int words [$];
    words = '{0, 2};
    total_check_words(id, words, 1'b0);
  endtask

  // a total read whose value the bench needs: packets and bytes
  task automatic total_value(input int id, output longint unsigned pkts, output longint unsigned bytes,
                             output logic [7:0] epoch_field, output longint ack_cycle, output bit ok);
    logic [31:0] data [4];
    access_t access;
    host.get(1);
    ok = 1'b1;
    for (int w = 0; w < 4; w++) begin
      bit word_ok;
      access_raw(1'b0, ADDR_TOTAL + 16 * id + 4 * w, '0, 0, data[w], access, ack_cycle, word_ok);
      ok &= word_ok;
      if (w == 0) begin
        snapshot_id = id;
        snapshot_access = access;
        snapshot_ack = ack_cycle;
      end
    end
    host.put(1);
    bytes = {data[1], data[0]};
    pkts = {8'h00, data[3][23:0], data[2]};
    epoch_field = data[3][31:24];
  endtask

  // ---------------------------------------------------------------------
  // R3 sampling: at every epoch_done, totals hold what was accepted before
  // the pulse ahead of it

  bit r3_on;

  initial begin
    int id;
    int waited;
    bit got;
    r3_on = 1'b0;
    forever begin
      @(pulse_seen);
      if (!r3_on)
        continue;

      // the test's own accesses come first; give up after a while
      waited = 0;
      got = host.try_get(1);
      while (!got && waited < 200) begin
        wait_cycles(10);
        waited += 10;
        got = host.try_get(1);
      end
      if (!got)
        continue;
      host.put(1);
      id = accepted_before_pulse[0];
      if (id >= 0) begin
        total_check_quick(id);
        r3_checks++;
      end
      id = $urandom % COUNTERS;
      if (model.touched(id)) begin
        total_check_quick(id);
        r3_checks++;
      end
    end
  end

  // ---------------------------------------------------------------------
  // resets

  bit core_in_reset;

  task automatic core_reset_assert();
    core_in_reset = 1'b1;
    monitor_on = 1'b0;
    rst_core_n = 1'b0;
    model.reset_asserted(cycle);
    snapshot_id = -1;
    last_pulse = -1;
    bist_done_seen = 1'b0;
    last_bist_done = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_core_n = 1'b1;
    model.reset_released(cycle + 1);
    core_in_reset = 1'b0;
    fork
      begin
        // outputs are judged once the reset pipeline has acted
        repeat (CORE_RESET_CYCLES + 4) @(negedge clk_core);
        if (!core_in_reset)
          monitor_on = 1'b1;
      end
    join_none
  endtask

  task automatic core_reset(input real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic reg_reset(input real length_ns);
    rst_reg_n = 1'b0;
    host_abort = 1'b1;
    reg_req = 1'b0;
    if (snapshot_id >= 0)
      snapshot_id = -2;
    #(length_ns);
    if (reg_ack !== 1'b0)
      fail("reg_ack high at the end of a register reset");
    rst_reg_n = 1'b1;
  endtask

  // a point between two edges of clk_core, so that a reset edge is never on a clock edge
  task automatic between_edges();
    @(negedge clk_core);
    #(core_low_ns * (0.1 + 0.8 * ($urandom % 1000) / 1000.0));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // ---------------------------------------------------------------------
  // BIST

  logic [MACROS-1:0] no_faults [PORTS];
  logic [MACROS-1:0] bist_plan [PORTS];
  longint bist_start_cycle;

  function void bist_write_started();
    if (model.bist_running)
      return;
    if (model.bist_done_cycle != NEVER && cycle < model.bist_done_cycle + CLEAR_CYCLES + BIST_CLEAR_LATE)
      return;
    model.bist_started(cycle, NEVER - 1, bist_plan);
    bist_start_cycle = cycle;
    snapshot_id = -1;
    bist_done_seen = 1'b0;
  endfunction

  function void bist_write_acknowledged(longint ack_cycle);
    if (model.bist_running && model.bist_last == NEVER - 1)
      model.bist_last = ack_cycle + BIST_WRITE_LATE;
  endfunction

  task automatic bist_pin_start();
    between_edges();
    test_bist_start = 1'b1;
    if (!model.bist_running) begin
      model.bist_started(cycle, cycle + 1 + BIST_PIN_LATE, bist_plan);
      bist_start_cycle = cycle + 1;
      snapshot_id = -1;
      bist_done_seen = 1'b0;
    end
    wait_cycles(8);
    test_bist_start = 1'b0;
  endtask

  // length of a run from the pin, started with no run or clear in progress
  function void check_pin_run(longint cycles);
    if (cycles >= 0 && cycles != BIST_PIN_CYCLES)
      fail($sformatf("bist: test_bist_done rose %0d cycles after the edge that sampled the pin, %0d expected", cycles,
                     BIST_PIN_CYCLES));
  endfunction

  task automatic wait_bist_done(output longint cycles);
    longint start;
    start = cycle;
    while (!bist_done_seen) begin
      @(negedge clk_core);
      if (cycle - start > BIST_LIMIT + 2000) begin
        fail("no test_bist_done");
        cycles = -1;
        return;
      end
    end
    cycles = bist_done_cycle - bist_start_cycle;
  endtask

  // ---------------------------------------------------------------------
  // requests and pin starts at exact edges of clk_core

  // An access counts from the edge of clk_core at which the core first sees
  // its request. That is the second rising edge of clk_core after the
  // rising edge of clk_reg that takes reg_req, which an idle register side
  // does at its first edge. Both clocks are the bench's own, so their edges
  // can be planned ahead, in ps.
  localparam longint REG_PERIOD_PS = 4000;
  localparam longint EDGE_CLEARANCE_PS = 40;

  longint core_edge_ps;
  longint core_period_ps;
  longint reg_edge_ps;

  // $realtime is copied into a variable first, because the sign-off
  // simulator rounds it to whole ns inside an expression.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk_core) begin
    if (core_edge_ps > 0)
      core_period_ps = now_ps() - core_edge_ps;
    core_edge_ps = now_ps();
  end

  always @(posedge clk_reg)
    reg_edge_ps = now_ps();

  // The rising edge of clk_reg from which the core first sees a request at
  // edge target, or 0 when none lies clear of the two core edges ahead of
  // it. Called between edges of clk_core, for a target in the future.
  function automatic longint reg_edge_for(longint target);
    longint low;
    longint high;
    longint at;
    low = core_edge_ps + (target - 2 - cycle) * core_period_ps + EDGE_CLEARANCE_PS;
    high = low + core_period_ps - 2 * EDGE_CLEARANCE_PS;
    at = reg_edge_ps + ((low - reg_edge_ps + REG_PERIOD_PS - 1) / REG_PERIOD_PS) * REG_PERIOD_PS;
    return at <= high ? at : 0;
  endfunction

  // one access that the core first sees at edge target
  task automatic access_at(input longint target, input bit write, input int address, input logic [31:0] wdata,
                           output logic [31:0] rdata, output access_t access, output longint ack_cycle,
                           output bit ok);
    longint at;
    ok = 1'b0;
    rdata = '0;
    ack_cycle = cycle;
    at = reg_edge_for(target);
    if (at == 0 || at - REG_PERIOD_PS / 2 < now_ps()) begin
      fail($sformatf("bench: no edge of clk_reg puts a request at cycle %0d", target));
      return;
    end
    host.get(1);
    while (now_ps() < at - REG_PERIOD_PS / 2)
      @(negedge clk_reg);
    if (now_ps() != at - REG_PERIOD_PS / 2)
      fail($sformatf("bench: request for cycle %0d raised at %0d ps, %0d ps planned", target, now_ps(),
                     at - REG_PERIOD_PS / 2));
    tight_host = 1'b1;
    access_raw(write, address, wdata, 0, rdata, access, ack_cycle, ok);
    tight_host = 1'b0;
    host.put(1);
  endtask

  // test_bist_start rises just before edge target, the first that samples it
  task automatic pin_at(input longint target);
    if (cycle >= target)
      fail($sformatf("bench: pin start for cycle %0d planned at cycle %0d", target, cycle));
    fork
      begin
        while (cycle < target - 1)
          @(negedge clk_core);
        #(core_low_ns / 4.0);
        test_bist_start = 1'b1;
        wait_cycles(8);
        test_bist_start = 1'b0;
      end
    join_none
  endtask

  // A core reset released clear of the edges, as core_reset_clear_of_edges,
  // at the first cycle from which an edge of clk_reg puts a request at edge
  // edge_number after the release.
  task automatic core_reset_for_request(input int edge_number, output longint released);
    between_edges();
    core_reset_assert();
    repeat (CORE_RESET_CYCLES + 1) @(negedge clk_core);
    while (reg_edge_for(cycle + edge_number) == 0)
      @(negedge clk_core);
    #(core_low_ns / 4.0);
    released = cycle;
    core_reset_release();
  endtask

  // ---------------------------------------------------------------------
  // waits and checks

  // Waits for rest: no epoch open, none pending, no partition dirty, seen
  // twice. Events must have stopped.
  task automatic wait_rest(input int limit, input string where);
    logic [31:0] status;
    bit ok;
    int quiet;
    longint start;
    start = cycle;
    quiet = 0;
    settled = 1'b0;
    while (quiet < 2) begin
      reg_read(ADDR_STATUS, status, ok);
      if (ok && status[16] == 1'b0 && status[21] == 1'b0 && status[22] == 1'b0 && cycle > last_event_cycle + 64)
        quiet++;
      else
        quiet = 0;
      if (cycle - start > limit) begin
        fail($sformatf("%s: no rest after %0d cycles (STATUS 0x%08x)", where, cycle - start, status));
        return;
      end
      if (quiet < 2)
        wait_cycles(40);
    end
    settled = 1'b1;
  endtask

  task automatic stop_traffic();
    gen_stop_all();
    wait_cycles(4);
    settled = 1'b0;
  endtask

  task automatic traffic_resumes();
    settled = 1'b0;
  endtask

  task automatic check_ports();
    logic [31:0] data;
    bit ok;
    for (int p = 0; p < PORTS; p++) begin
      reg_read(ADDR_PORT + 4 * p, data, ok);
      if (ok && settled)
        check(model.check_balance(p, data[15:0]));
    end
  endtask

  task automatic check_uncertain_counters();
    for (int p = 0; p < PORTS; p++)
      total_check(UNCERTAIN_BASE + p);
  endtask

  task automatic check_random_counters(input int count);
    for (int k = 0; k < count; k++)
      total_check($urandom % COUNTERS);
  endtask

  task automatic check_directed_counters();
    foreach (directed_counter[k])
      total_check(directed_counter[k]);
  endtask

  // waits for the next epoch_done, up to limit cycles
  task automatic wait_pulse(input int limit, output longint at, output bit ok);
    longint count;
    longint start;
    count = pulse_count;
    start = cycle;
    ok = 1'b1;
    while (pulse_count == count) begin
      @(negedge clk_core);
      if (cycle - start > limit) begin
        ok = 1'b0;
        at = -1;
        return;
      end
    end
    at = last_pulse;
  endtask

  // startup: both resets from time 0, clear done, first checks
  task automatic start_up(input int free_cycles);
    real core_length;
    real reg_length;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    clocks_on = 1'b1;

    // the design runs from its start state for a while unless free_cycles is 0
    if (free_cycles == 0) begin
      rst_core_n = 1'b0;
      rst_reg_n = 1'b0;
    end
    wait_cycles(free_cycles + 2);
    between_edges();
    core_length = period_ns * (CORE_RESET_CYCLES + ($urandom % 8));
    reg_length = REG_PERIOD_NS * (REG_RESET_CYCLES + ($urandom % 3));
    fork
      core_reset(core_length);
      begin
        rst_reg_n = 1'b0;
        #(reg_length);
        rst_reg_n = 1'b1;
      end
    join
    reg_monitor_on = 1'b1;
    wait_cycles(CLEAR_CYCLES + CLEAR_LATE + 8);
    reg_check(ADDR_ID);
    settled = 1'b1;
    reg_check(ADDR_STATUS);
    r3_on = 1'b1;
  endtask

  task automatic print_figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  function void use_directed_counters(int count);
    directed_counter.delete();
    directed_length.delete();
    for (int i = 0; i < COUNTERS; i++)
      is_directed[i] = 1'b0;
    for (int k = 0; k < count; k++) begin
      int id;
      id = (254 - k) * 8 + (k % 8);
      directed_counter.push_back(id);
      directed_length.push_back(1 + 509 * k);
      is_directed[id] = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------------
  // tests

  // sustained full rate on every port, uniform IDs, then an idle window
  task automatic test_workload();
    longint at;
    bit ok;
    longint pulses_at_stop;
    int steady_epochs;
    steady_epochs = 10;
    void'($value$plusargs("epochs=%d", steady_epochs));

    start_up(0);
    r3_on = 1'b1;
    use_directed_counters(32);
    directed_share = 2;
    for (int p = 0; p < PORTS; p++)
      gen_set(p, -1, 0, 256, -1, 1'b0);
    traffic_resumes();

    // steady from the third epoch on
    for (int k = 0; k < 3; k++) begin
      wait_pulse(EPOCH_STALL, at, ok);
      if (!ok) begin
        fail("workload: no epoch_done at full rate");
        return;
      end
    end
    print_figure("load_start_ns", $time);
    measure_epochs = 1'b1;
    epoch_limit = EPOCH_LIMIT;
    for (int k = 0; k < steady_epochs; k++) begin
      wait_pulse(EPOCH_STALL, at, ok);
      if (!ok) begin
        fail("workload: epochs stopped closing at full rate");
        return;
      end
    end
    measure_epochs = 1'b0;
    print_figure("load_end_ns", $time);
    print_figure("epoch_cycles", epoch_max);

    // after the events stop, at most two more epochs
    stop_traffic();
    pulses_at_stop = pulse_count;
    wait_rest(4 * EPOCH_STALL, "workload");
    if (pulse_count - pulses_at_stop > 2)
      fail($sformatf("workload: %0d epochs closed after the events stopped, at most 2 expected",
                     pulse_count - pulses_at_stop));
    r3_on = 1'b0;
    check_directed_counters();
    check_random_counters(64);
    check_ports();
    reg_check(ADDR_EPOCHS);

    // clocks only
    at = pulse_count;
    print_figure("idle_start_ns", $time);
    wait_cycles(2000);
    print_figure("idle_end_ns", $time);
    if (pulse_count != at)
      fail("workload: epoch_done while idle");
    reg_check(ADDR_STATUS);
  endtask

  // no events, drain done, clocks on
  task automatic test_idle();
    longint at;
    int ids [PORTS];
    start_up(0);
    for (int p = 0; p < PORTS; p++) begin
      ids[p] = $urandom % COUNTERS;
      schedule(p, cycle + 10 + 2 * p, ids[p], random_length());
    end
    wait_cycles(30);
    wait_rest(4000, "idle");
    for (int p = 0; p < PORTS; p++)
      total_check(ids[p]);

    at = pulse_count;
    print_figure("idle_start_ns", $time);
    wait_cycles(4000);
    print_figure("idle_end_ns", $time);
    if (pulse_count != at)
      fail("idle: epoch_done while idle");
    if (reg_ack !== 1'b0 || epoch_done !== 1'b0)
      fail("idle: outputs not at rest");
    reg_check(ADDR_STATUS);
    check_ports();

    epoch_wrap();
  endtask

  // one event from rest; returns the number of the epoch that it opened
  task automatic epoch_from_rest(input int port, input int id, input int other_port, input int other_id,
                                 output longint number);
    longint at;
    bit ok;
    wait_rest(4000, "epoch from rest");
    number = model.epochs;
    schedule(port, cycle + 8, id, 40);
    if (other_port >= 0)
      schedule(other_port, cycle + 8, other_id, 50);
    wait_pulse(4000, at, ok);
    if (!ok)
      fail($sformatf("no epoch_done after an event for counter %0d from rest", id));
    wait_rest(4000, "epoch from rest");
  endtask

  task automatic expect_epoch_field(input int id, input longint number, input string why);
    longint unsigned pkts;
    longint unsigned bytes;
    logic [7:0] epoch_field;
    longint ack_cycle;
    bit ok;
    total_value(id, pkts, bytes, epoch_field, ack_cycle, ok);
    if (ok && epoch_field != number[7:0])
      fail($sformatf("counter %0d epoch field 0x%02x, 0x%02x expected (%s)", id, epoch_field, number[7:0], why));
  endtask

  // One epoch from rest with one event for each counter, port k % 8 for
  // counter k, a second round two cycles later; returns its number
  task automatic counters_from_rest(input int ids [$], output longint number);
    longint at;
    bit ok;
    wait_rest(4000, "epoch from rest");
    number = model.epochs;
    foreach (ids[k])
      schedule(k % PORTS, cycle + 8 + 2 * (k / PORTS), ids[k], 40 + k);
    wait_pulse(4000, at, ok);
    if (!ok)
      fail($sformatf("no epoch_done after events for %0d counters from rest", ids.size()));
    wait_rest(4000, "epoch from rest");
  endtask

  // Epoch numbers past 255. Counter A is reached in epoch e and counter B in
  // e + 1, then both in e + 255. The field of A keeps e, because e equals
  // (e + 255) + 1 modulo 256, and B takes e + 255. Counters beside A in the
  // same row of the other banks do the same in every other shard.
  task automatic epoch_wrap();
    int first_id;
    int second_id;
    int spare_id;
    int kept [$];
    int shard_ids [$];
    int last_ids [$];
    longint first_epoch;
    longint second_epoch;
    longint number;
    longint at;
    bit ok;
    first_id = 'h1F4;
    second_id = 'h2F3;
    spare_id = 'h0A1;
    for (int bank = 0; bank < 8; bank++)
      shard_ids.push_back((first_id & ~7) | bank);
    counters_from_rest(shard_ids, first_epoch);
    epoch_from_rest(3, second_id, -1, 0, second_epoch);
    foreach (shard_ids[k])
      expect_epoch_field(shard_ids[k], first_epoch, "reached once");
    expect_epoch_field(second_id, second_epoch, "reached once");

    // a trickle that keeps every epoch dirty
    use_directed_counters(0);
    kept = shard_ids;
    kept.push_back(second_id);
    kept.push_back(spare_id);
    foreach (kept[k]) begin
      directed_counter.push_back(kept[k]);
      directed_length.push_back(1);
      is_directed[kept[k]] = 1'b1;
    end
    directed_share = 0;
    for (int p = 0; p < PORTS; p++) begin
      gen_set(p, -1, 0, 256, -1, 1'b0);
      gen_gap[p] = 8 * 90;
      gen_phase[p] = cycle + 4 + 90 * p;
    end
    traffic_resumes();
    while (model.epochs < first_epoch + 250) begin
      wait_pulse(EPOCH_STALL, at, ok);
      if (!ok) begin
        fail("idle: epochs stopped closing under a trickle of events");
        return;
      end
    end
    stop_traffic();
    wait_rest(4 * EPOCH_STALL, "idle");
    r3_on = 1'b0;
    while (model.epochs < first_epoch + 255)
      epoch_from_rest(5, spare_id, -1, 0, number);
    last_ids = shard_ids;
    last_ids.push_back(second_id);
    counters_from_rest(last_ids, number);
    note($sformatf("idle: counters %0d and %0d reached in epochs %0d and %0d, both again in %0d", first_id, second_id,
                   first_epoch, second_epoch, number));
    if (number != first_epoch + 255)
      fail($sformatf("idle: bench reached epoch %0d, %0d intended", number, first_epoch + 255));
    foreach (shard_ids[k])
      expect_epoch_field(shard_ids[k], first_epoch, "the old number equals the new one plus 1");
    expect_epoch_field(second_id, number, "past the wrap");
    foreach (shard_ids[k])
      total_check(shard_ids[k]);
    total_check(second_id);
    total_check(spare_id);
    check_random_counters(16);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_EPOCHS);
    check_ports();
  endtask

  // One epoch from rest with a single event on port, and optionally one on a
  // second port in the same cycle. The shard is left to fall asleep first.
  task automatic latency_epoch(input int port, input int id, input int second_port, input int second_id,
                               output longint close_delay);
    longint at;
    longint done_at;
    bit ok;
    wait_rest(4000, "latency");
    wait_cycles(40);
    at = cycle + 8;
    schedule(port, at, id, 100);
    if (second_port >= 0)
      schedule(second_port, at, second_id, 60);
    traffic_resumes();
    wait_pulse(4000, done_at, ok);
    if (!ok) begin
      fail($sformatf("latency: no epoch_done after an event for counter %0d", id));
      close_delay = 0;
      return;
    end
    close_delay = done_at - at;
    wait_rest(4000, "latency");
    total_check(id);
    if (second_port >= 0)
      total_check(second_id);
  endtask

  // the two-epoch measurement, into a sleeping and an awake shard
  task automatic test_latency();
    int port;
    int second_port;
    longint row0;
    longint row255;
    longint latency_sleeping;
    longint latency_awake;
    port = 2;
    second_port = 4;
    start_up(0);

    // reads would wake shard 7
    r3_on = 1'b0;
    wait_cycles(200);

    // shard 7 asleep: only the sweep wakes it
    latency_epoch(port, 7, -1, 0, row0);
    latency_epoch(port, 2047, -1, 0, row255);
    latency_sleeping = row255 - row0 - LATENCY_OFFSET;
    note($sformatf("latency: asleep, close %0d cycles after the event in row 0, %0d in row 255", row0, row255));

    // Shard 7 kept awake by a delta of the second port one slot ahead of
    // row 255. In the row 0 epoch its delta is in row 1, long before the
    // sweep ends, so that close is still set by the sweep alone.
    latency_epoch(port, 7, second_port, 15, row0);
    latency_epoch(port, 2047, second_port, 2039, row255);
    latency_awake = row255 - row0 - LATENCY_OFFSET;
    note($sformatf("latency: awake, close %0d cycles after the event in row 0, %0d in row 255", row0, row255));
    note($sformatf("latency: sleeping shard %0d cycles, awake shard %0d cycles", latency_sleeping, latency_awake));

    print_figure("apply_latency_cycles", latency_sleeping > latency_awake ? latency_sleeping : latency_awake);
    if (latency_sleeping > APPLY_LIMIT)
      fail($sformatf("latency: %0d cycles into a sleeping shard, limit %0d", latency_sleeping, APPLY_LIMIT));
    if (latency_awake > APPLY_LIMIT)
      fail($sformatf("latency: %0d cycles into an awake shard, limit %0d", latency_awake, APPLY_LIMIT));
    if (latency_sleeping != latency_awake)
      fail($sformatf("latency: %0d cycles into a sleeping shard but %0d into an awake one", latency_sleeping,
                     latency_awake));
    if (latency_sleeping != APPLY_CYCLES || latency_awake != APPLY_CYCLES)
      fail($sformatf("latency: %0d cycles into a sleeping shard and %0d into an awake one, %0d stated", latency_sleeping,
                     latency_awake, APPLY_CYCLES));
    check_ports();
  endtask

  // reads every BIST result and checks the fault bits of a planted fault
  task automatic check_planted_faults();
    logic [31:0] data;
    bit ok;
    int bank_faults;
    int total_faults;
    logic [MACROS-1:0] found [PORTS];
    bank_faults = 0;
    total_faults = 0;
    for (int p = 0; p < PORTS; p++) begin
      reg_read(ADDR_BIST + 4 * p, data, ok);
      found[p] = data[MACROS-1:0];
      if (data[31:12] != 0)
        fail($sformatf("BIST %0d bits 31:12 not 0: 0x%08x", p, data));
      for (int m = 0; m < MACROS; m++) begin
        if (data[m] && m < 8)
          bank_faults++;
        if (data[m] && m >= 8)
          total_faults++;
      end
      if (data[MACROS-1:0] != 0)
        note($sformatf("bist: partition %0d reports faults 0x%03x", p, data[MACROS-1:0]));
    end
    if (bank_faults != 1 || total_faults != 1)
      fail($sformatf("bist: %0d partial banks and %0d total macros report a fault, one of each planted",
                     bank_faults, total_faults));
    model.bist_expect(found);
  endtask

  // One BIST run from the register with the armed faults, then its results.
  // With known set the model expects the plan, otherwise it takes what
  // the registers report.
  task automatic bist_armed_run(input bit known, output logic [MACROS-1:0] found [PORTS]);
    logic [31:0] data;
    longint cycles;
    bit ok;
    reg_write(ADDR_CONTROL, 32'h2);
    if (!known)
      model.bist_unknown();
    wait_bist_done(cycles);
    firn_fault_pkg::ram_faults = '0;
    firn_fault_pkg::regfile_faults = '0;
    wait_cycles(CLEAR_CYCLES + BIST_CLEAR_LATE + 16);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(ADDR_BIST + 4 * p, data, ok);
      found[p] = data[MACROS-1:0];
    end
    if (!known)
      model.bist_expect(found);
    reg_check(ADDR_STATUS);
  endtask

  // Faults in every macro position of some partition. The macro models
  // enrol in the simulator's own order, which the specification leaves
  // open, so six runs first learn the enrolment number of each macro: in
  // run k every instance whose number has bit k set is faulty.
  task automatic bist_every_macro();
    logic [MACROS-1:0] found [PORTS];
    int code [PORTS][MACROS];
    int ram_owner [64];
    int regfile_owner [32];
    int owner;

    // learn the enrolment numbers
    for (int p = 0; p < PORTS; p++)
      for (int m = 0; m < MACROS; m++)
        code[p][m] = 0;
    for (int k = 0; k < 6; k++) begin
      for (int index = 0; index < 64; index++) begin
        firn_fault_pkg::ram_faults[index] = index[k];
        if (index < 32)
          firn_fault_pkg::regfile_faults[index] = index[k];
      end
      firn_fault_pkg::fault_bit = (seed * 13 + 7 * k) % 64;
      bist_plan = no_faults;
      bist_armed_run(1'b0, found);
      for (int p = 0; p < PORTS; p++)
        for (int m = 0; m < MACROS; m++)
          if (found[p][m])
            code[p][m] += 1 << k;
    end

    // every number must belong to exactly one macro of its kind
    for (int index = 0; index < 64; index++)
      ram_owner[index] = -1;
    for (int index = 0; index < 32; index++)
      regfile_owner[index] = -1;
    for (int p = 0; p < PORTS; p++) begin
      for (int m = 0; m < MACROS; m++) begin
        owner = MACROS * p + m;
        if (m < 8 && ram_owner[code[p][m]] != -1)
          fail($sformatf("bist: partition %0d macro %0d and place %0d share 256x32 number %0d", p, m,
                         ram_owner[code[p][m]], code[p][m]));
        else if (m < 8)
          ram_owner[code[p][m]] = owner;
        else if (code[p][m] >= 32 || regfile_owner[code[p][m]] != -1)
          fail($sformatf("bist: partition %0d macro %0d reads 128x64 number %0d, taken or out of range", p, m,
                         code[p][m]));
        else
          regfile_owner[code[p][m]] = owner;
      end
    end
    if (errors != 0)
      return;

    // partition p faulty in bank p
    for (int p = 0; p < PORTS; p++) begin
      firn_fault_pkg::ram_faults[code[p][p]] = 1'b1;
      bist_plan[p] = '0;
      bist_plan[p][p] = 1'b1;
    end
    firn_fault_pkg::fault_bit = (seed * 3 + 17) % 32;
    bist_armed_run(1'b1, found);
    for (int p = 0; p < PORTS; p++)
      if (found[p] != bist_plan[p])
        fail($sformatf("bist: partition %0d reports 0x%03x, bank %0d planted", p, found[p], p));

    // partition p faulty in total macro 8 + p mod 4
    for (int p = 0; p < PORTS; p++) begin
      firn_fault_pkg::regfile_faults[code[p][8 + p % 4]] = 1'b1;
      bist_plan[p] = '0;
      bist_plan[p][8 + p % 4] = 1'b1;
    end
    firn_fault_pkg::fault_bit = (seed * 29 + 40) % 64;
    bist_armed_run(1'b1, found);
    for (int p = 0; p < PORTS; p++)
      if (found[p] != bist_plan[p])
        fail($sformatf("bist: partition %0d reports 0x%03x, macro %0d planted", p, found[p], 8 + p % 4));
    if (test_bist_fail !== 1'b1)
      fail("bist: test_bist_fail low after a run with planted faults");
    bist_march_order(code);
  endtask

  // March C- takes its first r0,w1 element up the rows and its second one
  // down, one access a cycle, and the second starts 1,024 cycles after the
  // first. A fault armed for two cycles at the same point of both elements
  // meets the write of row k in one bank and of row 255 - k in another. In
  // the solid background both write ones, and in the checkerboard rows of
  // opposite parity hold opposite bits, so exactly one of them writes a 1
  // on the stuck bit. Banks 1 and 2 take the windows of the first
  // background, banks 5 and 6 those of the second.
  task automatic bist_march_order(input int code [PORTS][MACROS]);
    logic [MACROS-1:0] found [PORTS];
    logic [MACROS-1:0] pair_first;
    logic [MACROS-1:0] pair_second;
    longint cycles;
    longint start;
    int windows [4];
    int banks [4];
    logic [31:0] data;
    bit ok;

    // the March starts at most 11 cycles after the first edge that samples the pin
    windows = '{256 + 11 + 80, 256 + 11 + 80 + 1024, 2560 + 256 + 11 + 80, 2560 + 256 + 11 + 80 + 1024};
    banks = '{1, 2, 5, 6};
    bist_plan = no_faults;
    firn_fault_pkg::fault_bit = (seed * 7 + 5) % 32;
    bist_pin_start();
    model.bist_unknown();
    start = bist_start_cycle;
    for (int w = 0; w < 4; w++) begin
      while (cycle < start + windows[w])
        @(negedge clk_core);
      for (int p = 0; p < PORTS; p++)
        firn_fault_pkg::ram_faults[code[p][banks[w]]] = 1'b1;
      wait_cycles(2);
      firn_fault_pkg::ram_faults = '0;
    end
    wait_bist_done(cycles);
    check_pin_run(cycles);
    wait_cycles(CLEAR_CYCLES + BIST_CLEAR_LATE + 16);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(ADDR_BIST + 4 * p, data, ok);
      found[p] = data[MACROS-1:0];
    end
    model.bist_expect(found);
    for (int p = 0; p < PORTS; p++) begin
      pair_first = found[p] & 12'h006;
      pair_second = found[p] & 12'h060;
      if (found[p] & ~12'h066)
        fail($sformatf("bist: partition %0d reports 0x%03x with faults armed in banks 1, 2, 5 and 6 only", p,
                       found[p]));
      else if (!((pair_first == 12'h006 && $countones(pair_second) == 1)
                 || (pair_second == 12'h060 && $countones(pair_first) == 1)))
        fail($sformatf("bist: partition %0d reports 0x%03x, so its r0,w1 elements did not run up and then down the rows (one background should fault both banks of its pair, the checkerboard one of them)",
                       p, found[p]));
    end
  endtask

  task automatic test_bist();
    longint clean_cycles;
    longint fault_cycles;
    longint cycles;
    longint unsigned pkts;
    longint unsigned bytes;
    logic [7:0] epoch_field;
    longint ack_cycle;
    bit ok;
    int ids [PORTS];
    start_up(0);

    // counts in place before the run
    for (int p = 0; p < PORTS; p++) begin
      ids[p] = $urandom % UNCERTAIN_BASE;
      schedule(p, cycle + 10 + 2 * p, ids[p], random_length());
    end
    wait_cycles(30);
    wait_rest(4000, "bist");
    for (int p = 0; p < PORTS; p++)
      total_check(ids[p]);
    r3_on = 1'b0;

    // clean run from the test pin; a second pulse and a total read in it
    bist_plan = no_faults;
    bist_pin_start();
    wait_cycles(100);
    settled = 1'b0;
    reg_check(ADDR_STATUS);
    reg_check(ADDR_PORT + 4 * 3);
    bist_pin_start();
    total_value(ids[0], pkts, bytes, epoch_field, ack_cycle, ok);
    if (!bist_done_seen || ack_cycle < bist_done_cycle + BIST_RESUME_EDGES)
      fail("bist: a total read was served before the run and its memory clear had ended");
    if (pkts != 0 || bytes != 0 || epoch_field != 0)
      fail($sformatf("bist: counter %0d reads %0d packets, %0d bytes after a run", ids[0], pkts, bytes));
    wait_bist_done(clean_cycles);
    print_figure("bist_cycles", clean_cycles);
    if (clean_cycles > BIST_LIMIT)
      fail($sformatf("bist: run took %0d cycles, limit %0d", clean_cycles, BIST_LIMIT));
    check_pin_run(clean_cycles);
    wait_cycles(CLEAR_CYCLES + BIST_CLEAR_LATE + 16);
    settled = 1'b1;
    reg_check(ADDR_STATUS);
    reg_check(ADDR_EPOCHS);
    for (int p = 0; p < PORTS; p++)
      reg_check(ADDR_BIST + 4 * p);
    for (int p = 0; p < PORTS; p++)
      total_check(ids[p]);
    bist_edges();

    // run from the register with a fault planted in one bank and one total macro, during traffic
    if (firn_fault_pkg::ram_count != 8 * PORTS || firn_fault_pkg::regfile_count != 4 * PORTS)
      fail($sformatf("bist: %0d 256x32 and %0d 128x64 macros, 64 and 32 expected", firn_fault_pkg::ram_count,
                     firn_fault_pkg::regfile_count));
    firn_fault_pkg::ram_fault = (seed * 7 + 19) % firn_fault_pkg::ram_count;
    firn_fault_pkg::regfile_fault = (seed * 5 + 3) % firn_fault_pkg::regfile_count;
    firn_fault_pkg::fault_bit = (seed * 11) % 32;
    redirect_uncertain = 1'b1;
    for (int p = 0; p < PORTS; p++)
      gen_set(p, -1, 0, 255, -1, 1'b0);
    traffic_resumes();
    wait_cycles(300);
    reg_write(ADDR_CONTROL, 32'h2);
    model.bist_unknown();
    wait_cycles(200);
    reg_write(ADDR_CONTROL, 32'h2);
    bist_pin_start();
    reg_check(ADDR_STATUS);
    wait_bist_done(fault_cycles);
    firn_fault_pkg::ram_fault = -1;
    firn_fault_pkg::regfile_fault = -1;
    note($sformatf("bist: clean run %0d cycles from the pin, faulty run %0d cycles from the write", clean_cycles,
                   fault_cycles));
    if (fault_cycles < clean_cycles - 64 || fault_cycles > clean_cycles + 64)
      fail("bist: a second start during the run changed its length");
    wait_cycles(CLEAR_CYCLES + BIST_CLEAR_LATE + 8);
    r3_on = 1'b1;
    wait_cycles(600);
    stop_traffic();
    wait_rest(4 * EPOCH_STALL, "bist");
    r3_on = 1'b0;
    check_planted_faults();
    reg_check(ADDR_STATUS);
    check_uncertain_counters();
    check_random_counters(24);
    check_ports();
    bist_every_macro();

    // a clean run from the register clears the fault bits
    bist_plan = no_faults;
    reg_write(ADDR_CONTROL, 32'h2);
    wait_bist_done(cycles);
    wait_cycles(CLEAR_CYCLES + BIST_CLEAR_LATE + 16);
    settled = 1'b1;
    for (int p = 0; p < PORTS; p++)
      reg_check(ADDR_BIST + 4 * p);
    reg_check(ADDR_STATUS);
    check_ports();

    bist_against_reads();
  endtask

  // test_bist_fail changes only at the edge where test_bist_done rises
  bit results_watch;
  logic results_last_fail;
  logic results_last_done;

  always @(negedge clk_core) begin
    if (results_watch && test_bist_fail !== results_last_fail
        && !(test_bist_done === 1'b1 && results_last_done !== 1'b1))
      fail($sformatf("bist results: test_bist_fail went from %b to %b with test_bist_done at %b", results_last_fail,
                     test_bist_fail, test_bist_done));
    results_last_fail = test_bist_fail;
    results_last_done = test_bist_done;
  end

  // One run, from the pin or the register, after a finished one whose
  // results are kept. Until test_bist_done rises, STATUS bit 20 and
  // every BIST p register read as before and bit 19 reads 0. Reads raised
  // after it rises give the new results, which are returned.
  task automatic results_through_run(input bit from_pin, input bit planted, input logic [MACROS-1:0] kept [PORTS],
                                     input string what, output logic [MACROS-1:0] result [PORTS]);
    logic [31:0] data;
    access_t access;
    longint ack_cycle;
    longint cycles;
    bit ok;
    bit fault_kept;
    bit fault_found;
    int reads;
    int address;
    fault_kept = 1'b0;
    for (int p = 0; p < PORTS; p++)
      fault_kept |= kept[p] != '0;
    if (test_bist_fail !== fault_kept)
      fail($sformatf("bist results: test_bist_fail %b before %s, %b expected", test_bist_fail, what, fault_kept));
    if (planted) begin
      firn_fault_pkg::ram_fault = (seed * 7 + 19) % firn_fault_pkg::ram_count;
      firn_fault_pkg::regfile_fault = (seed * 5 + 3) % firn_fault_pkg::regfile_count;
      firn_fault_pkg::fault_bit = (seed * 11) % 32;
    end
    bist_plan = no_faults;
    if (from_pin)
      bist_pin_start();
    else
      reg_write(ADDR_CONTROL, 32'h2);
    if (planted)
      model.bist_unknown();
    settled = 1'b0;

    // the old results while the run goes on
    reads = 0;
    while (!bist_done_seen) begin
      address = reads % (PORTS + 1) == PORTS ? ADDR_STATUS : ADDR_BIST + 4 * (reads % (PORTS + 1));
      host.get(1);
      access_raw(1'b0, address, '0, 0, data, access, ack_cycle, ok);
      host.put(1);
      reads++;
      if (!ok || bist_done_seen)
        continue;
      if (address == ADDR_STATUS && (data[19] !== 1'b0 || data[20] !== fault_kept))
        fail($sformatf("bist results: STATUS 0x%08x during %s, bit 19 at 0 and bit 20 at %b expected", data, what,
                       fault_kept));
      else if (address != ADDR_STATUS && data[MACROS-1:0] !== kept[(address - ADDR_BIST) / 4])
        fail($sformatf("bist results: BIST %0d reads 0x%03x during %s, 0x%03x kept from the last run expected",
                       (address - ADDR_BIST) / 4, data[MACROS-1:0], what, kept[(address - ADDR_BIST) / 4]));
    end
    if (reads < 2 * (PORTS + 1))
      fail($sformatf("bench: only %0d reads during %s", reads, what));
    note($sformatf("bist results: %0d reads during %s", reads, what));
    wait_bist_done(cycles);
    firn_fault_pkg::ram_fault = -1;
    firn_fault_pkg::regfile_fault = -1;

    // the new results from the edge of test_bist_done on
    for (int p = 0; p < PORTS; p++) begin
      host.get(1);
      access_raw(1'b0, ADDR_BIST + 4 * p, '0, 0, data, access, ack_cycle, ok);
      host.put(1);
      result[p] = data[MACROS-1:0];
      if (!planted && ok && result[p] != '0)
        fail($sformatf("bist results: BIST %0d reads 0x%03x after %s, 0 expected", p, result[p], what));
    end
    if (planted)
      model.bist_expect(result);
    for (int p = 0; p < PORTS; p++)
      if (result[p] != '0)
        note($sformatf("bist results: BIST %0d reads 0x%03x after %s", p, result[p], what));
    fault_found = 1'b0;
    for (int p = 0; p < PORTS; p++)
      fault_found |= result[p] != '0;
    reg_read(ADDR_STATUS, data, ok);
    if (ok && (data[19] !== 1'b1 || data[20] !== fault_found))
      fail($sformatf("bist results: STATUS 0x%08x after %s, bit 19 at 1 and bit 20 at %b expected", data, what,
                     fault_found));
    if (test_bist_fail !== fault_found)
      fail($sformatf("bist results: test_bist_fail %b after %s, %b expected", test_bist_fail, what, fault_found));
    if (planted && !fault_found)
      fail($sformatf("bist results: no fault found in %s with faults planted", what));
    wait_cycles(CLEAR_CYCLES + BIST_CLEAR_LATE + 16);
  endtask

  // The results of a run are kept through the next one until it finishes:
  // a run with faults, a clean run from the register after it, and a run
  // with the same faults from the pin after the clean one.
  task automatic test_bist_results();
    logic [MACROS-1:0] found [PORTS];
    logic [MACROS-1:0] clean [PORTS];
    logic [MACROS-1:0] again [PORTS];
    start_up(0);
    r3_on = 1'b0;
    results_watch = 1'b1;
    results_through_run(1'b1, 1'b1, no_faults, "a run with faults after the core reset", found);
    results_through_run(1'b0, 1'b0, found, "a clean run from the register after a run with faults", clean);
    results_through_run(1'b1, 1'b1, clean, "a run with faults from the pin after a clean run", again);
    results_watch = 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (again[p] != found[p])
        fail($sformatf("bist results: BIST %0d reads 0x%03x after the second run with the same faults, 0x%03x after the first",
                       p, again[p], found[p]));
    settled = 1'b1;
    reg_check(ADDR_STATUS);
    for (int p = 0; p < PORTS; p++)
      reg_check(ADDR_BIST + 4 * p);
  endtask

  // Events at the edges where a run from the pin stops and resumes counting:
  // port p sends one at edge p after the edge that first samples the pin,
  // and one at edge 251 + p after test_bist_done rises. STATUS is read
  // across the end of the clear. The model holds each drop count exactly.
  task automatic bist_edges();
    longint cycles;
    int ids [PORTS];
    wait_rest(4000, "bist");
    for (int p = 0; p < PORTS; p++)
      reg_check(ADDR_PORT + 4 * p);
    for (int p = 0; p < PORTS; p++)
      ids[p] = 8 * (40 + p) + p;
    @(negedge clk_core);
    for (int p = 0; p < PORTS; p++)
      schedule(p, cycle + 2 + p, ids[p], 100 + p);
    bist_plan = no_faults;
    bist_pin_start();
    if (bist_start_cycle != cycle - 7)
      fail("bench: the pin of the edge test rose out of step with its events");
    settled = 1'b0;
    wait_bist_done(cycles);
    check_pin_run(cycles);
    for (int p = 0; p < PORTS; p++)
      schedule(p, bist_done_cycle + BIST_RESUME_EDGES - 4 + p, ids[p], 200 + p);
    for (int k = 0; k < 4; k++) begin
      while (cycle < bist_done_cycle + BIST_RESUME_EDGES - 24 + 8 * k)
        @(negedge clk_core);
      reg_check(ADDR_STATUS);
    end
    wait_cycles(CLEAR_CYCLES + BIST_CLEAR_LATE);
    wait_rest(4000, "bist");
    for (int p = 0; p < PORTS; p++)
      reg_check(ADDR_PORT + 4 * p);
    for (int p = 0; p < PORTS; p++)
      total_check(ids[p]);
  endtask

  // A BIST start from the pin at each position of a total read and of a PORT
  // read. The total read returns the total from before the run, or 0 during
  // the run or after its clear, and the PORT word keeps its drop count. A
  // total read raised once the start has been seen waits for the clear.
  task automatic bist_against_reads();
    int counter;
    int port;
    int address;
    logic [31:0] earlier;
    logic [31:0] data;
    access_t access;
    longint ack_cycle;
    longint cycles;
    bit ok;
    bit total;
    bit kept;
    int delay;
    counter = 'h2C6;
    port = 2;
    schedule(5, cycle + 10, counter, 500);
    wait_cycles(20);
    for (int k = 0; k < BIST_READ_POSITIONS + BIST_READ_POSITIONS / 4; k++) begin
      total = k < BIST_READ_POSITIONS;
      delay = total ? k : 4 * (k - BIST_READ_POSITIONS);
      address = total ? ADDR_TOTAL + 16 * counter : ADDR_PORT + 4 * port;
      if (total) begin
        wait_rest(4000, "bist");
      end else begin
        reg_read(ADDR_PORT + 4 * port, earlier, ok);
      end
      settled = 1'b0;
      host.get(1);
      fork
        access_raw(1'b0, address, '0, 0, data, access, ack_cycle, ok);
        begin
          wait (reg_req === 1'b1);
          repeat (delay) @(negedge clk_core);
          bist_pin_start();
        end
      join
      host.put(1);
      if (!ok)
        fail($sformatf("bist: read of 0x%04x with a BIST start %0d cycles in did not finish", address, delay));
      else if (total && data == 0) begin
        if (ack_cycle < bist_start_cycle)
          fail($sformatf("bist: total read of 0 acknowledged before the BIST pin rose (request at cycle %0d, BIST pin at %0d, acknowledge at %0d)",
                         access.cycle, bist_start_cycle - 1, ack_cycle));
      end else if (total && data != 500)
        fail($sformatf("bist: total read 0x%08x with a BIST start %0d cycles in, 500 bytes or 0 expected", data, delay));
      else if (!total && (data[23:0] != earlier[23:0] || (data[31:24] != earlier[31:24] && data[31:24] != 8'hFF)))
        fail($sformatf("bist: PORT %0d read 0x%08x with a BIST start %0d cycles in, 0x%08x before", port, data, delay,
                       earlier));
      wait_bist_done(cycles);
      check_pin_run(cycles);
      wait_cycles(CLEAR_CYCLES + BIST_CLEAR_LATE + 8);

      // The run drops a snapshot taken before it or during it, and one taken
      // after its clear stays. One new event then tells them apart in word 2.
      if (total) begin
        kept = ok && data == 0 && ack_cycle >= bist_done_cycle + BIST_RESUME_EDGES;
        schedule(5, cycle + 10, counter, 500);
        wait_cycles(20);
        wait_rest(4000, "bist");
        host.get(1);
        access_raw(1'b0, ADDR_TOTAL + 16 * counter + 8, '0, 0, data, access, ack_cycle, ok);
        host.put(1);
        snapshot_id = counter;
        if (ok && data != (kept ? 0 : 1))
          fail($sformatf("bist: packets word read %0d after a BIST start %0d cycles into a word 0 read, %0d expected (snapshot %s)",
                         data, delay, kept ? 0 : 1, kept ? "taken after the clear" : "dropped by the run"));
      end
    end

    // total read raised after the start has been seen
    wait_rest(4000, "bist");
    settled = 1'b0;
    bist_pin_start();
    while (cycle <= model.bist_last)
      @(negedge clk_core);
    host.get(1);
    access_raw(1'b0, ADDR_TOTAL + 16 * counter, '0, 0, data, access, ack_cycle, ok);
    host.put(1);
    if (ok && (!bist_done_seen || ack_cycle < bist_done_cycle + BIST_RESUME_EDGES))
      fail($sformatf("bist: total read raised %0d cycles after the BIST pin was acknowledged in the run or its clear",
                     access.cycle - bist_start_cycle + 1));
    if (ok && data != 0)
      fail($sformatf("bist: total read raised after the BIST start gave 0x%08x, 0 expected", data));
    wait_bist_done(cycles);
    wait_cycles(CLEAR_CYCLES + BIST_CLEAR_LATE + 8);
    settled = 1'b1;
    reg_check(ADDR_STATUS);
    check_ports();
  endtask

  // three words of one total after its word 0, with other reads between
  task automatic snapshot_sequence(input int id, input int other);
    logic [31:0] data [4];
    logic [31:0] rdata;
    access_t access;
    access_t window;
    longint ack_cycle;
    longint window_ack;
    bit ok;
    host.get(1);
    access_raw(1'b0, ADDR_TOTAL + 16 * id, '0, 0, data[0], window, window_ack, ok);
    snapshot_id = id;
    access_raw(1'b0, ADDR_STATUS, '0, 0, rdata, access, ack_cycle, ok);
    check(model.check_register(ADDR_STATUS, access, rdata, ack_cycle, 1'b0));
    access_raw(1'b0, ADDR_ID, '0, 0, rdata, access, ack_cycle, ok);
    check(model.check_register(ADDR_ID, access, rdata, ack_cycle, 1'b0));
    access_raw(1'b0, ADDR_TOTAL + 16 * id + 8, '0, 0, data[2], access, ack_cycle, ok);
    wait_cycles($urandom % 100);
    access_raw(1'b0, ADDR_TOTAL + 16 * id + 12, '0, 0, data[3], access, ack_cycle, ok);
    access_raw(1'b0, ADDR_TOTAL + 16 * id + 4, '0, 0, data[1], access, ack_cycle, ok);
    host.put(1);
    check(model.check_total(id, window, window_ack, 1'b0, {data[1], data[0]}, {8'h00, data[3][23:0], data[2]},
                            data[3][31:24], 1'b1));

    // a word of another counter takes a new snapshot
    host.get(1);
    access_raw(1'b0, ADDR_TOTAL + 16 * other + 8, '0, 0, rdata, window, window_ack, ok);
    snapshot_id = other;
    access_raw(1'b0, ADDR_TOTAL + 16 * other + 12, '0, 0, data[3], access, ack_cycle, ok);
    host.put(1);
    // its word 0 was not read: bytes follow from its one event length
    check(model.check_total(other, window, window_ack, 1'b0, rdata * model.event_length[other],
                            {8'h00, data[3][23:0], rdata}, data[3][31:24], 1'b1));
  endtask

  // A CONTROL write of 1 whose request stays high through a register
  // reset of minimum length, placed after the acknowledge. The
  // register side takes the held request again once the core is idle, so
  // the write is done twice: the first opens an epoch at rest and the
  // second waits as a request, which makes exactly two epochs.
  task automatic request_held_through_reset(input int delay);
    realtime asserted;
    longint pulses;
    longint at;
    int waited;
    bit ok;
    wait_rest(4000, "registers");
    pulses = pulse_count;
    settled = 1'b0;
    host.get(1);
    @(negedge clk_reg);
    while (reg_ack !== 1'b0)
      @(negedge clk_reg);
    host_abort = 1'b0;
    reg_we = 1'b1;
    reg_addr = ADDR_CONTROL;
    reg_wdata = 32'h1;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < host_timeout) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail("registers: no reg_ack for a CONTROL write of 1");
    repeat (delay) @(negedge clk_reg);
    #(REG_PERIOD_NS * (0.05 + 0.35 * ($urandom % 1000) / 1000.0));
    asserted = $realtime;
    rst_reg_n = 1'b0;
    #(asserted + REG_RESET_CYCLES * REG_PERIOD_NS - $realtime);
    rst_reg_n = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < host_timeout) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail("registers: no reg_ack for a CONTROL write of 1 held through a register reset");
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge clk_reg);
    host.put(1);

    wait_pulse(2000, at, ok);
    if (ok)
      wait_pulse(2000, at, ok);
    wait_rest(4000, "registers");
    if (pulse_count - pulses != 2)
      fail($sformatf("registers: %0d epochs from a CONTROL write of 1 held through a register reset %0d clk_reg cycles after its acknowledge, 2 expected",
                     pulse_count - pulses, delay));
    reg_check(ADDR_EPOCHS);
    reg_check(ADDR_STATUS);
  endtask

  task automatic test_registers();
    int unmapped [$];
    longint at;
    longint pulses;
    bit ok;
    logic [31:0] data;
    int hot;
    int other;
    start_up(0);

    // the map at rest after reset
    for (int a = 0; a < 4; a++)
      reg_check(ADDR_ID + a);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_EPOCHS);
    for (int p = 0; p < PORTS; p++) begin
      reg_check(ADDR_PORT + 4 * p);
      reg_check(ADDR_BIST + 4 * p);
    end
    unmapped = '{'h0010, 'h0014, 'h0018, 'h001C, 'h0060, 'h0064, 'h007C, 'h0080, 'h00FC, 'h0100, 'h0400, 'h1000,
                 'h2000, 'h4000, 'h7FF0, 'h7FFC, 'h0012};
    foreach (unmapped[k])
      reg_check(unmapped[k]);
    total_check(0);
    total_check(2047);
    total_check(1234);

    // back to back: each request raised as soon as the last acknowledge is seen low
    tight_host = 1'b1;
    for (int k = 0; k < 8; k++) begin
      reg_check(ADDR_ID);
      reg_check(ADDR_PORT + 4 * k);
      total_check(k * 293 % COUNTERS);
      reg_check(ADDR_STATUS);
      reg_check('h0060);
    end
    tight_host = 1'b0;

    // writes that must change nothing
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_EPOCHS, 32'hFFFF_FFFF);
    reg_write(ADDR_PORT, 32'hFFFF_FFFF);
    reg_write(ADDR_BIST + 4, 32'hFFFF_FFFF);
    reg_write(ADDR_TOTAL + 16 * 5, 32'hFFFF_FFFF);
    reg_write(ADDR_TOTAL + 16 * 5 + 8, 32'hFFFF_FFFF);
    reg_write('h0100, 32'hFFFF_FFFF);
    reg_write(ADDR_CONTROL, 32'h0);
    pulses = pulse_count;
    wait_cycles(400);
    if (pulse_count != pulses)
      fail("registers: an epoch closed after writes to read-only registers");
    reg_check(ADDR_ID);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_EPOCHS);
    reg_check(ADDR_PORT);
    reg_check(ADDR_BIST + 4);
    total_check(5);

    // epoch requests: one opens at rest, two while open make one more
    pulses = pulse_count;
    reg_write(ADDR_CONTROL, 32'h1);
    settled = 1'b0;
    reg_read(ADDR_STATUS, data, ok);
    if (data[16] !== 1'b1)
      fail($sformatf("registers: no epoch open after an epoch request (STATUS 0x%08x)", data));
    reg_write(ADDR_CONTROL, 32'h1);
    reg_write(ADDR_CONTROL, 32'h1);
    reg_read(ADDR_STATUS, data, ok);
    if (data[16] !== 1'b1 || data[22] !== 1'b1)
      fail($sformatf("registers: a request while open is not pending (STATUS 0x%08x)", data));
    wait_pulse(2000, at, ok);
    if (!ok)
      fail("registers: a requested epoch did not close");
    wait_pulse(2000, at, ok);
    if (!ok)
      fail("registers: the pending request did not open an epoch");
    wait_rest(4000, "registers");
    if (pulse_count - pulses != 2)
      fail($sformatf("registers: %0d epochs from three requests, 2 expected", pulse_count - pulses));
    reg_check(ADDR_EPOCHS);
    reg_check(ADDR_STATUS);
    for (int p = 0; p < PORTS; p++)
      reg_check(ADDR_PORT + 4 * p);

    // a write held through a register reset is done again
    for (int delay = 0; delay < 3; delay++)
      request_held_through_reset(delay);

    // snapshots while deltas land on the counter
    hot = 'h2A5;
    other = 'h113;
    for (int p = 0; p < PORTS; p++)
      gen_set(p, hot % 8, hot / 8, 1, 16383, 1'b0);
    schedule(0, cycle + 1000, other, 700);
    gen_phase[0] = cycle + 1001;
    traffic_resumes();
    r3_on = 1'b1;
    for (int k = 0; k < 10; k++)
      snapshot_sequence(hot, other);
    r3_on = 1'b0;
    stop_traffic();
    wait_rest(4 * EPOCH_STALL, "registers");
    total_check(hot);
    total_check(other);

    // Spacing errors and zero-length events. Of events in consecutive
    // cycles only the first counts, and the next one two cycles after a
    // dropped event counts again.
    schedule(3, cycle + 20, 77, 5);
    schedule(3, cycle + 21, 78, 6);
    schedule(3, cycle + 24, 79, 7);
    for (int k = 0; k < 3; k++)
      schedule(5, cycle + 20 + k, 80 + k, 10 + k);
    schedule(5, cycle + 24, 83, 13);
    for (int k = 0; k < 4; k++)
      schedule(1, cycle + 20 + k, 84 + k, 20 + k);
    schedule(1, cycle + 25, 88, 24);
    schedule(0, cycle + 20, 89, 30);
    schedule(0, cycle + 21, 90, 31);
    schedule(0, cycle + 23, 91, 32);
    for (int k = 0; k < 6; k++)
      schedule(6, cycle + 20 + 2 * k, 999, 0);
    wait_cycles(40);
    wait_rest(4000, "registers");
    for (int id = 77; id <= 91; id++)
      total_check(id);
    total_check(999);
    check_ports();
    reg_check(ADDR_STATUS);

    // the snapshot does not survive a core reset
    total_check(hot);
    between_edges();
    core_reset(CORE_RESET_CYCLES * period_ns);
    wait_cycles(CLEAR_CYCLES + CLEAR_LATE + 8);
    begin
      int words [$];
      words = '{2, 3, 1};
      total_check_words(hot, words, 1'b0);
    end
    reg_check(ADDR_STATUS);
    reg_check(ADDR_EPOCHS);
    check_ports();
  endtask

  // full-rate phase: waits for its epochs and checks their length
  task automatic hot_epochs(input int count, input int limit, input string where);
    longint at;
    bit ok;
    wait_pulse(EPOCH_STALL, at, ok);
    if (!ok) begin
      fail($sformatf("%s: no epoch_done", where));
      return;
    end
    measure_epochs = 1'b1;
    epoch_limit = limit;
    for (int k = 0; k < count; k++) begin
      wait_pulse(EPOCH_STALL, at, ok);
      if (!ok) begin
        fail($sformatf("%s: epochs stopped closing", where));
        break;
      end
    end
    measure_epochs = 1'b0;
  endtask

  // Word 3 of a total while deltas land on it. A delta is stamped with the
  // open epoch, or the next one once its partition has finished its sweep,
  // so the epoch field never runs ahead of the open epoch plus one.
  task automatic epoch_field_ahead(input int id, input string where);
    logic [31:0] data;
    access_t access;
    longint ack_cycle;
    longint newest;
    bit ok;
    host.get(1);
    access_raw(1'b0, ADDR_TOTAL + 16 * id + 12, '0, 0, data, access, ack_cycle, ok);
    host.put(1);
    snapshot_id = id;
    newest = model.epochs + 1;
    if (ok && !model.in_ring(data[31:24], newest - 128, newest, 8))
      fail($sformatf("%s: counter %0d epoch field 0x%02x while epoch %0d is open, %0d at most", where, id, data[31:24],
                     model.epochs, newest));
  endtask

  // hot_epochs, with the epoch fields of the phase's counters read meanwhile
  task automatic hot_epochs_read(input int count, input int limit, input string where, input int ids [$]);
    bit running;
    running = 1'b1;
    fork
      begin
        hot_epochs(count, limit, where);
        running = 1'b0;
      end
      while (running) begin
        foreach (ids[k]) begin
          if (running)
            epoch_field_ahead(ids[k], where);
        end
        wait_cycles(10);
      end
    join
  endtask

  // Epochs of a phase, with the totals of its counters read after each
  // epoch_done against the events accepted before the one ahead of it
  task automatic hot_epochs_checked(input int count, input string where, input int ids [$]);
    longint at;
    bit ok;
    wait_pulse(EPOCH_STALL, at, ok);
    for (int k = 0; k < count && ok; k++) begin
      wait_pulse(EPOCH_STALL, at, ok);
      foreach (ids[i])
        total_check_quick(ids[i]);
    end
    if (!ok)
      fail($sformatf("%s: epochs stopped closing", where));
  endtask

  // R1: a hot counter and full-rate streams over one bank's rows
  task automatic test_hot();
    int hot;
    int bank;
    int hot_ids [$];
    int phase_ids [$];
    hot = 'h155;
    start_up(0);
    r3_on = 1'b1;
    for (int p = 0; p < 4; p++)
      gen_set(p, hot % 8, hot / 8, 1, 16383, 1'b0);
    for (int p = 4; p < PORTS; p++)
      gen_set(p, 2, 0, 64, -1, 1'b1);
    traffic_resumes();
    hot_epochs(4, HOT_EPOCH_LIMIT, "hot");
    note($sformatf("hot: longest epoch %0d cycles", epoch_max));

    // Every port meets every bank once, as a hot counter or a stream, and
    // each bank has one port at full rate.
    for (int k = 0; k < 8; k++) begin
      phase_ids.delete();
      for (int p = 0; p < PORTS; p++) begin
        bank = (p + k) % 8;
        if ((p < 4) == (k % 2 == 0)) begin
          hot_ids.push_back((128 + 4 * k + p % 4) * 8 + bank);
          phase_ids.push_back((128 + 4 * k + p % 4) * 8 + bank);
          gen_set(p, bank, 128 + 4 * k + p % 4, 1, 16383 - 64 * p, 1'b0);
        end else begin
          gen_set(p, bank, 0, 64, -1, 1'b1);
        end
      end
      hot_epochs_read(2, HOT_EPOCH_LIMIT, $sformatf("hot phase %0d", k), phase_ids);
    end
    note($sformatf("hot: longest epoch %0d cycles over the rotated phases", epoch_max));

    // Hot counters alone, one a port, each port in every bank in turn. An
    // event to the word that its bank wrote last leaves the bank's read free
    // for the sweep, so every epoch stays far below the bound of a stream.
    epoch_max = 0;
    for (int k = 0; k < 8; k++) begin
      phase_ids.delete();
      for (int p = 0; p < PORTS; p++) begin
        bank = (p + k) % 8;
        hot_ids.push_back((192 + 4 * k + p % 4) * 8 + bank);
        phase_ids.push_back((192 + 4 * k + p % 4) * 8 + bank);
        gen_set(p, bank, 192 + 4 * k + p % 4, 1, 16383 - 96 * p, 1'b0);
      end
      hot_epochs_read(2, HOT_COUNTER_LIMIT, $sformatf("hot counters, phase %0d", k), phase_ids);
    end
    note($sformatf("hot: longest epoch %0d cycles with hot counters alone", epoch_max));

    // Hot counters of one byte. No take empties them, so every sweep must
    // read and clear the hot row while its events take the forwarded value.
    for (int k = 0; k < 8; k++) begin
      phase_ids.delete();
      for (int p = 0; p < PORTS; p++) begin
        bank = (p + k) % 8;
        hot_ids.push_back((224 + 4 * k + p % 4) * 8 + bank);
        phase_ids.push_back((224 + 4 * k + p % 4) * 8 + bank);
        gen_set(p, bank, 224 + 4 * k + p % 4, 1, 1, 1'b0);
      end
      hot_epochs_checked(2, $sformatf("hot counters of one byte, phase %0d", k), phase_ids);
    end
    stop_traffic();
    wait_rest(4 * EPOCH_STALL, "hot");
    r3_on = 1'b0;
    total_check(hot);
    for (int row = 0; row < 64; row++)
      total_check_quick(row * 8 + 2);
    foreach (hot_ids[k])
      total_check_quick(hot_ids[k]);
    for (int b = 0; b < 8; b++) begin
      for (int row = b; row < 64; row += 9)
        total_check_quick(row * 8 + b);
    end
    check_ports();
  endtask

  // Takes of two banks of one lane, two cycles apart, while the lane waits
  // at a busy shard. Every port fills the rows of a third bank of the lane
  // from its own starting row, so that the sweeps of all ports send
  // distinct counters to that shard at once and the lanes back up. Once the
  // sweep of the other two banks has ended, so that none of their events
  // meets a sweep window, two hot counters there take turns with the
  // filling at the longest length. The second take of a pair can then find
  // the lane's priority slot still holding the first, and its partial must
  // keep the event. Every bank of every lane is the second one once.
  task automatic lane_takes(input int cycles, output int ids [$]);
    int lane;
    int second;
    int first;
    int fill;
    int fill_row;
    int id;
    int length;
    longint at;
    ids.delete();
    for (int turn = 0; turn < 8; turn++) begin
      lane = turn / 4;
      second = 4 * lane + turn % 4;
      first = 4 * lane + (turn + 3) % 4;
      fill = 4 * lane + (turn + 2) % 4;
      at = cycle + 10;
      for (int p = 0; p < PORTS; p++) begin
        fill_row = 32 * p;
        for (int e = 0; e < cycles / 2; e++) begin
          if (e < 300 || e % 6 < 4) begin
            id = fill_row * 8 + fill;
            length = random_length();
            fill_row = (fill_row + 1) % 256;
          end else begin
            id = p * 8 + (e % 6 == 4 ? first : second);
            length = 16383;
            if (e < 306)
              ids.push_back(id);
          end
          schedule(p, at + 2 * e, id, length);
        end
      end
      traffic_resumes();
      wait_cycles(cycles + 20);
    end
  endtask

  // R2: every port into one shard, so that every boundary stalls, taken
  // over each shard in turn
  task automatic test_shard();
    longint at;
    bit ok;
    int shard;
    int taken_ids [$];
    start_up(0);
    r3_on = 1'b1;
    measure_epochs = 1'b1;
    epoch_limit = EPOCH_STALL;
    for (int k = 0; k < 8; k++) begin
      shard = (6 + k) % 8;
      for (int p = 0; p < PORTS; p++)
        gen_set(p, shard, 0, 64, -1, 1'b0);
      traffic_resumes();
      for (int e = 0; e < (k == 0 ? 4 : 2); e++) begin
        wait_pulse(EPOCH_STALL, at, ok);
        if (!ok) begin
          fail($sformatf("shard: epochs stopped closing with every port into shard %0d", shard));
          return;
        end
      end
    end
    measure_epochs = 1'b0;
    note($sformatf("shard: longest epoch %0d cycles", epoch_max));
    gen_stop_all();
    lane_takes(1600, taken_ids);
    stop_traffic();
    wait_rest(4 * EPOCH_STALL, "shard");
    r3_on = 1'b0;
    foreach (taken_ids[k])
      total_check_quick(taken_ids[k]);
    for (int row = 0; row < 64; row++)
      total_check(row * 8 + 6);
    for (int b = 0; b < 8; b++) begin
      if (b == 6)
        continue;
      for (int row = b % 3; row < 64; row += 3)
        total_check_quick(row * 8 + b);
    end
    check_ports();
  endtask

  // Early takes from a read of the bank: two counters of one bank in turn
  // at the longest length, so that no event meets the word that its bank
  // wrote last. Every port in every bank.
  task automatic pair_takes(output int ids [$]);
    int bank;
    ids.delete();
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        bank = (p + k) % 8;
        gen_set(p, bank, 100 + 2 * k, 2, 16383, 1'b1);
        ids.push_back((100 + 2 * k) * 8 + bank);
        ids.push_back((101 + 2 * k) * 8 + bank);
      end
      traffic_resumes();
      wait_cycles(300);
    end
  endtask

  // R5: same-counter deltas one, two and three cycles apart, reads against
  // the writes, in every shard
  task automatic test_merge();
    int offsets [PORTS];
    int first;
    int second;
    int shard;
    int checked [$];
    int pairs [$];
    longint base;
    int words [$];
    offsets = '{0, 1, 3, 6, 0, 1, 10, 13};
    words = '{0, 2, 3};
    start_up(0);
    r3_on = 1'b1;
    for (int k = 0; k < 8; k++) begin
      shard = (3 + k) % 8;
      first = 22 * 8 + shard;
      second = 54 * 8 + shard;
      checked.push_back(first);
      checked.push_back(second);

      // early takes of eight ports on one counter, at set offsets
      base = cycle + 10;
      for (int p = 0; p < PORTS; p++) begin
        gen_set(p, shard, first / 8, 1, 16383, 1'b0);
        gen_phase[p] = base + offsets[p];
      end
      traffic_resumes();
      while (cycle < base + (k == 0 ? 3000 : 1200))
        total_check_words(first, words, 1'b0);

      // two counters of one shard, offsets of two and three
      base = cycle + 10;
      for (int p = 4; p < PORTS; p++) begin
        gen_set(p, shard, second / 8, 1, 12000, 1'b0);
        gen_phase[p] = base + 3 * (p - 4) + (p == 7 ? 1 : 0);
      end
      while (cycle < base + (k == 0 ? 3000 : 1200)) begin
        total_check_words(first, words, 1'b0);
        total_check_words(second, words, 1'b0);
      end
    end
    gen_stop_all();
    pair_takes(pairs);
    stop_traffic();
    wait_rest(4 * EPOCH_STALL, "merge");
    r3_on = 1'b0;
    foreach (checked[k])
      total_check(checked[k]);
    foreach (pairs[k])
      total_check_quick(pairs[k]);
    check_ports();
  endtask

  // resets alone, together, mid-traffic and mid-access
  task automatic traffic_on_all();
    for (int p = 0; p < PORTS; p++)
      gen_set(p, -1, 0, 255, -1, 1'b0);
    traffic_resumes();
  endtask

  task automatic settle_and_check(input string where);
    stop_traffic();
    wait_rest(4 * EPOCH_STALL, where);
    check_uncertain_counters();
    check_ports();
    check_random_counters(12);
    reg_check(ADDR_EPOCHS);
  endtask

  // reads PORT 0 and returns its drop count
  task automatic port_zero(output int drops);
    logic [31:0] data;
    bit ok;
    reg_read(ADDR_PORT, data, ok);
    drops = data[15:0];
  endtask

  // A core reset of five cycles whose release lies a quarter of the low
  // phase after a falling edge, clear of every rising edge. Rising edge k
  // after the release ends cycle released + k. Unless first is negative,
  // port p has an event on edge first + p.
  task automatic core_reset_clear_of_edges(input int first, output longint released);
    between_edges();
    core_reset_assert();
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    if (first >= 0)
      for (int p = 0; p < PORTS; p++)
        schedule(p, cycle + 1 + first + p, 100 + p, 1);
    @(negedge clk_core);
    #(core_low_ns / 4.0);
    released = cycle;
    core_reset_release();
  endtask

  // A core reset whose release is clear of the edges, and a BIST pin that
  // rises just before rising edge edge_number after the release.
  task automatic core_reset_with_pin(input int edge_number, output longint released);
    core_reset_clear_of_edges(-1, released);
    while (cycle < released + edge_number - 1)
      @(negedge clk_core);
    #(core_low_ns / 4.0);
    test_bist_start = 1'b1;
    fork
      begin
        wait_cycles(8);
        test_bist_start = 1'b0;
      end
    join_none
  endtask

  // A BIST run cut in its March by a core reset. Then a pin start at the
  // last edge after a release that still sees the core in reset, which
  // starts nothing, and one at the next edge, which starts a run as the
  // memory clear ends. A total read that waits through that clear is served
  // after the run and its own clear, and reads 0.
  task automatic bist_across_resets();
    longint released;
    longint cycles;
    logic [31:0] data;
    access_t access;
    longint ack_cycle;
    bit ok;
    int counter;
    counter = 'h1A3;
    bist_plan = no_faults;
    settled = 1'b0;

    bist_pin_start();
    wait_cycles(1000 + $urandom % 3000);
    core_reset_with_pin(IGNORED_EDGES, released);
    wait_cycles(CLEAR_CYCLES + CLEAR_LATE + 40);
    reg_check(ADDR_STATUS);
    for (int p = 0; p < PORTS; p++)
      reg_check(ADDR_BIST + 4 * p);

    core_reset_with_pin(IGNORED_EDGES + 1, released);
    // the run starts a few edges after the clear, once the spine's own clear count has ended
    model.bist_started(released + IGNORED_EDGES + 1, released + CLEAR_CYCLES + CLEAR_LATE + 8, bist_plan);
    bist_start_cycle = released + IGNORED_EDGES + 1;
    wait_cycles(60);
    host.get(1);
    access_raw(1'b0, ADDR_TOTAL + 16 * counter, '0, 0, data, access, ack_cycle, ok);
    host.put(1);
    if (!ok)
      fail("resets: a total read raised in the memory clear with a BIST start waiting did not finish");
    else if (!bist_done_seen || ack_cycle < bist_done_cycle + BIST_RESUME_EDGES)
      fail($sformatf("resets: a total read raised in the memory clear with a BIST start waiting was acknowledged %0d cycles after the release, before the run%s and its clear had ended",
                     ack_cycle - released, bist_done_seen ? "" : " (not yet done)"));
    else if (data != 0)
      fail($sformatf("resets: a total read after a core reset and a BIST run gave 0x%08x", data));
    wait_bist_done(cycles);
    wait_cycles(CLEAR_CYCLES + BIST_CLEAR_LATE + 16);
    settled = 1'b1;
    reg_check(ADDR_STATUS);
    for (int p = 0; p < PORTS; p++)
      reg_check(ADDR_BIST + 4 * p);
    total_check(counter);
  endtask

  // A register read raised in the first clk_reg cycle after a register
  // reset that ended at cycle released, checked and timed
  task automatic read_after_reg_reset(input int address, input longint released, input string what);
    logic [31:0] data;
    access_t access;
    longint ack_cycle;
    bit ok;
    int taken;
    host.get(1);
    access_raw(1'b0, address, '0, 0, data, access, ack_cycle, ok);
    host.put(1);
    taken = int'((ack_cycle - released) * period_ns / REG_PERIOD_NS);
    if (!ok) begin
      fail($sformatf("resets: no read of 0x%04x after a register reset that cut %s", address, what));
      return;
    end
    check(model.check_register(address, access, data, ack_cycle, settled));
    if (taken > REG_RESET_ACCESS)
      fail($sformatf("resets: read of 0x%04x acknowledged %0d clk_reg cycles after a register reset that cut %s, %0d allowed",
                     address, taken, what, REG_RESET_ACCESS));
    else
      note($sformatf("resets: read of 0x%04x acknowledged %0d clk_reg cycles after a register reset that cut %s",
                     address, taken, what));
  endtask

  // A total read that waits for a BIST run, cut by a register reset of
  // minimum length. The core drops the waiting read when its request falls,
  // so a STATUS read raised in the first clk_reg cycle after the reset is
  // served at once and not after the run and its clear.
  task automatic read_waiting_for_run();
    longint released;
    longint cycles;
    logic [31:0] data;
    access_t access;
    longint ack_cycle;
    bit ok;
    int counter;
    counter = 'h0D5;
    bist_plan = no_faults;
    settled = 1'b0;
    bist_pin_start();
    wait_cycles(200 + $urandom % 3000);

    host.get(1);
    fork
      access_raw(1'b0, ADDR_TOTAL + 16 * counter, '0, 0, data, access, ack_cycle, ok);
      begin
        wait (reg_req === 1'b1);
        repeat (4 + $urandom % 16) @(posedge clk_reg);
        #(REG_PERIOD_NS * (0.1 + 0.8 * ($urandom % 1000) / 1000.0));
        reg_reset(REG_RESET_CYCLES * REG_PERIOD_NS);
        released = cycle;
      end
    join
    host.put(1);
    if (ok)
      fail("resets: a total read waiting for a BIST run was acknowledged in spite of a register reset");
    read_after_reg_reset(ADDR_STATUS, released, "a total read waiting for a BIST run");

    wait_bist_done(cycles);
    wait_cycles(CLEAR_CYCLES + BIST_CLEAR_LATE + 16);
    settled = 1'b1;
    reg_check(ADDR_STATUS);
    total_check(counter);
    check_ports();
  endtask

  task automatic test_resets();
    logic [31:0] data;
    access_t access;
    longint ack_cycle;
    longint release_at;
    bit ok;
    int id;
    int drops_before;
    int reg_phase;
    int first;
    start_up(3 + $urandom % 40);
    redirect_uncertain = 1'b1;
    r3_on = 1'b1;

    // core reset alone, minimum length, in mid-traffic
    traffic_on_all();
    wait_cycles(600 + $urandom % 200);
    between_edges();
    core_reset(CORE_RESET_CYCLES * period_ns);
    wait_cycles(CLEAR_CYCLES + 600);
    settle_and_check("core reset in traffic");

    // from here the reset positions are set against the bench's own accesses
    r3_on = 1'b0;

    // register reset alone, minimum length, in the middle of a total read in traffic
    traffic_on_all();
    wait_cycles(400);
    id = last_accepted_id;
    reg_phase = 1 + $urandom % 3;
    fork
      total_check(id);
      begin
        wait (reg_req === 1'b1);
        repeat (reg_phase) @(posedge clk_reg);
        #(REG_PERIOD_NS * ($urandom % 1000) / 1000.0);
        reg_reset(REG_RESET_CYCLES * REG_PERIOD_NS);
        release_at = cycle;
      end
    join
    read_after_reg_reset(ADDR_ID, release_at, "a total read in traffic");
    reg_check(ADDR_PORT + 4);
    total_check(id);
    wait_cycles(300);
    settle_and_check("register reset in traffic");

    // core reset just after the acknowledge: acknowledge and data hold
    schedule(0, cycle + 10, 5, 1);
    schedule(0, cycle + 11, 6, 1);
    wait_cycles(20);
    wait_rest(4000, "core reset after acknowledge");
    port_zero(drops_before);
    host.get(1);
    fork
      access_raw(1'b0, ADDR_PORT, '0, 8, data, access, ack_cycle, ok);
      begin
        wait (reg_ack === 1'b1);
        #(0.1);
        core_reset(CORE_RESET_CYCLES * period_ns);
      end
    join
    host.put(1);
    if (!ok || data[15:0] != drops_before)
      fail($sformatf("resets: read across a core reset after its acknowledge gave 0x%08x, %0d drops expected", data,
                     drops_before));

    // an access in the first clk_reg cycle after a core reset waits for the clear
    wait_cycles(CLEAR_CYCLES + CLEAR_LATE + 8);
    between_edges();
    core_reset(CORE_RESET_CYCLES * period_ns);
    release_at = cycle;
    host.get(1);
    access_raw(1'b0, ADDR_ID, '0, 0, data, access, ack_cycle, ok);
    host.put(1);
    if (data != ID_VALUE)
      fail($sformatf("resets: first access after a core reset read 0x%08x", data));
    if (ack_cycle < release_at + CLEAR_CYCLES - 16)
      fail($sformatf("resets: an access was served %0d cycles into the memory clear", ack_cycle - release_at));
    total_check(id);
    settled = 1'b1;
    reg_check(ADDR_STATUS);

    // One event on port p at edge first + p after a core reset ends. The
    // release is clear of the edges, so the first five edges ignore it and
    // from the sixth on it is dropped and counted.
    first = 1 + $urandom % 2;
    core_reset_clear_of_edges(first, release_at);
    wait_cycles(CLEAR_CYCLES + CLEAR_LATE + 8);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(ADDR_PORT + 4 * p, data, ok);
      if (ok && first + p > RELEASE_EDGES && data[15:0] != 1)
        fail($sformatf("resets: an event at edge %0d after a core reset ended gave %0d drops on port %0d, 1 expected",
                       first + p, data[15:0], p));
      if (ok && data[15:0] > 1)
        fail($sformatf("resets: an event at edge %0d after a core reset ended gave %0d drops on port %0d, 0 or 1 expected",
                       first + p, data[15:0], p));

      // the release lies clear of every edge, so the count is exact
      if (ok && data[15:0] != (first + p > IGNORED_EDGES ? 1 : 0))
        fail($sformatf("resets: an event at edge %0d after a release clear of the edges gave %0d drops on port %0d, %0d expected",
                       first + p, data[15:0], p, first + p > IGNORED_EDGES ? 1 : 0));
    end

    bist_across_resets();
    read_waiting_for_run();

    // both resets together, in mid-traffic and in the middle of a total read
    traffic_on_all();
    wait_cycles(500);
    id = last_accepted_id;
    fork
      total_check(id);
      begin
        wait (reg_req === 1'b1);
        repeat (1 + $urandom % 30) @(negedge clk_core);
        between_edges();
        fork
          core_reset(CORE_RESET_CYCLES * period_ns);
          reg_reset(REG_RESET_CYCLES * REG_PERIOD_NS);
        join
      end
    join
    reg_check(ADDR_ID);
    wait_cycles(CLEAR_CYCLES + CLEAR_LATE + 8);
    r3_on = 1'b1;
    wait_cycles(1500);
    r3_on = 1'b0;
    settle_and_check("both resets");
  endtask

  // Events at the edges where the memory clear after a core reset ends:
  // port p sends one at edge RESET_RESUME_EDGE - 4 + p after a release
  // clear of the edges, so the first four are dropped and counted and the
  // last four counted in their totals. A STATUS read that the core first
  // sees at edge read_edge is served only once the clear has ended, so it
  // never shows bit 17.
  task automatic reset_edge(input int read_edge);
    longint released;
    logic [31:0] data;
    access_t access;
    longint ack_cycle;
    longint unsigned pkts;
    longint unsigned bytes;
    logic [7:0] epoch_field;
    bit ok;
    bit taken;
    int ids [PORTS];
    int edge_number;
    settled = 1'b0;
    core_reset_for_request(read_edge, released);
    for (int p = 0; p < PORTS; p++) begin
      ids[p] = 8 * (60 + p) + p;
      schedule(p, released + RESET_RESUME_EDGE - 4 + p, ids[p], 300 + p);
    end
    access_at(released + read_edge, 1'b0, ADDR_STATUS, '0, data, access, ack_cycle, ok);
    if (!ok)
      fail($sformatf("reset edge: no STATUS read seen at edge %0d after a core reset", read_edge));
    else if (data[17] !== 1'b0)
      fail($sformatf("reset edge: STATUS 0x%08x shows a memory clear, read seen at edge %0d after a core reset and acknowledged at edge %0d, events counted from edge %0d",
                     data, read_edge, ack_cycle - released, RESET_RESUME_EDGE));
    wait_cycles(20);
    wait_rest(4000, "reset edge");

    for (int p = 0; p < PORTS; p++) begin
      edge_number = RESET_RESUME_EDGE - 4 + p;
      taken = edge_number >= RESET_RESUME_EDGE;
      reg_read(ADDR_PORT + 4 * p, data, ok);
      if (ok && data[15:0] != (taken ? 0 : 1))
        fail($sformatf("reset edge: an event at edge %0d after a core reset gave %0d drops on port %0d, %0d expected (events counted from edge %0d)",
                       edge_number, data[15:0], p, taken ? 0 : 1, RESET_RESUME_EDGE));
      total_value(ids[p], pkts, bytes, epoch_field, ack_cycle, ok);
      if (ok && (pkts != (taken ? 1 : 0) || bytes != (taken ? 300 + p : 0)))
        fail($sformatf("reset edge: counter %0d holds %0d packets and %0d bytes after an event at edge %0d after a core reset, %0s expected",
                       ids[p], pkts, bytes, edge_number, taken ? "the event" : "nothing"));
    end
  endtask

  // the end of the memory clear after a core reset, with a STATUS read
  // seen at each edge from three before the first counting edge to two after
  task automatic test_reset_edge();
    start_up(0);
    r3_on = 1'b0;
    for (int k = -3; k <= 2; k++)
      reset_edge(RESET_RESUME_EDGE + k);
    reg_check(ADDR_STATUS);
  endtask

  // the position of each reset swept over the cycles of one access
  task automatic test_sweep();
    logic [31:0] data;
    access_t access;
    longint ack_cycle;
    bit ok;
    int now_drops;
    int next_drops;
    int core_positions;
    int reg_positions;
    int counter;
    longint unsigned pkts;
    longint unsigned bytes;
    logic [7:0] epoch_field;
    longint at;
    longint release_at;
    counter = 'h3C1;
    start_up(0);
    r3_on = 1'b0;

    // cover each access from the request to the fall of its acknowledge
    host.get(1);
    access_raw(1'b0, ADDR_PORT, '0, 0, data, access, ack_cycle, ok);
    core_positions = cycle - access.cycle + 4;
    access_raw(1'b0, ADDR_TOTAL + 16 * counter, '0, 0, data, access, ack_cycle, ok);
    reg_positions = cycle - access.cycle + 4;
    host.put(1);
    note($sformatf("sweep: %0d core cycles for a register access, %0d for a total read", core_positions - 4,
                   reg_positions - 4));

    // PORT 0 read, core reset k cycles after the request: the old or the new drop count
    now_drops = 3;
    between_edges();
    core_reset(CORE_RESET_CYCLES * period_ns);
    for (int i = 0; i < now_drops; i++)
      schedule(0, cycle + 40 + 4 * i, 9, 1);
    wait_cycles(CLEAR_CYCLES + CLEAR_LATE + 8);
    for (int k = 0; k < core_positions; k++) begin
      next_drops = 1 + (now_drops % 4);
      host.get(1);
      fork
        access_raw(1'b0, ADDR_PORT, '0, 0, data, access, ack_cycle, ok);
        begin
          wait (reg_req === 1'b1);
          repeat (k) @(negedge clk_core);
          #(core_low_ns * ($urandom % 1000) / 1000.0);
          core_reset(CORE_RESET_CYCLES * period_ns);
          release_at = cycle;
          for (int i = 0; i < next_drops; i++)
            schedule(0, cycle + 40 + 4 * i, 9, 1);
        end
      join
      host.put(1);
      if (!ok)
        fail($sformatf("sweep: PORT 0 read with a core reset %0d cycles in did not finish", k));
      else if (data == (32'hFF00_0000 | now_drops)) begin
        if (ack_cycle > release_at + 30 && ack_cycle < release_at + CLEAR_CYCLES)
          fail($sformatf("sweep: old PORT 0 value acknowledged in the memory clear, core reset %0d cycles in", k));
      end else if (data == (32'hFF00_0000 | next_drops)) begin
        if (ack_cycle < release_at + CLEAR_CYCLES - 16)
          fail($sformatf("sweep: PORT 0 read served in the memory clear, core reset %0d cycles in", k));
      end else begin
        fail($sformatf("sweep: PORT 0 read 0x%08x with a core reset %0d cycles in, 0x%08x or 0x%08x expected",
                       data, k, 32'hFF00_0000 | now_drops, 32'hFF00_0000 | next_drops));
      end
      now_drops = next_drops;
      wait_cycles(CLEAR_CYCLES + CLEAR_LATE + 8);
    end

    // total read, core reset k cycles after the request: the old total or 0
    for (int k = 0; k < reg_positions; k += 3) begin
      int events;
      events = 1 + (k / 3) % 3;
      for (int i = 0; i < events; i++)
        schedule(1, cycle + 10 + 2 * i, counter, 100);
      wait_cycles(20);
      wait_rest(4000, "sweep");
      host.get(1);
      fork
        access_raw(1'b0, ADDR_TOTAL + 16 * counter, '0, 0, data, access, ack_cycle, ok);
        begin
          wait (reg_req === 1'b1);
          repeat (k) @(negedge clk_core);
          #(core_low_ns * ($urandom % 1000) / 1000.0);
          core_reset(CORE_RESET_CYCLES * period_ns);
          release_at = cycle;
        end
      join
      host.put(1);
      if (!ok)
        fail($sformatf("sweep: total read with a core reset %0d cycles in did not finish", k));
      else if (data == 0) begin
        if (ack_cycle < release_at + CLEAR_CYCLES - 16)
          fail($sformatf("sweep: total read served in the memory clear, core reset %0d cycles in", k));
      end else if (data != 100 * events) begin
        fail($sformatf("sweep: total read %0d bytes with a core reset %0d cycles in, %0d or 0 expected", data, k,
                       100 * events));
      end
      wait_cycles(CLEAR_CYCLES + CLEAR_LATE + 8);
    end

    // total read, register reset k cycles after the request, then an access at once
    schedule(1, cycle + 10, counter, 300);
    wait_cycles(20);
    wait_rest(4000, "sweep");
    for (int k = 0; k < reg_positions; k++) begin
      host.get(1);
      fork
        access_raw(1'b0, ADDR_TOTAL + 16 * counter, '0, 0, data, access, ack_cycle, ok);
        begin
          wait (reg_req === 1'b1);
          repeat (k) @(negedge clk_core);
          #(core_low_ns * ($urandom % 1000) / 1000.0);
          reg_reset(REG_RESET_CYCLES * REG_PERIOD_NS);
        end
      join
      access_raw(1'b0, k % 2 == 0 ? ADDR_ID : ADDR_EPOCHS, '0, 0, data, access, ack_cycle, ok);
      host.put(1);
      if (!ok)
        fail($sformatf("sweep: first access after a register reset %0d cycles in did not finish", k));
      else if (k % 2 == 0 && data != ID_VALUE)
        fail($sformatf("sweep: ID read 0x%08x after a register reset %0d cycles into a total read", data, k));
      else if (k % 2 == 1)
        check(model.check_register(ADDR_EPOCHS, access, data, ack_cycle, 1'b1));
      snapshot_id = -2;
      total_value(counter, pkts, bytes, epoch_field, ack_cycle, ok);
      if (pkts != 1 || bytes != 300)
        fail($sformatf("sweep: total read %0d packets, %0d bytes after a register reset %0d cycles in", pkts, bytes,
                       k));
    end

    // The same with the request held through the register reset. The
    // register side takes it as a new request once the core is idle.
    for (int k = 0; k < reg_positions; k++) begin
      host.get(1);
      fork
        access_raw(1'b0, ADDR_TOTAL + 16 * counter, '0, 0, data, access, ack_cycle, ok);
        begin
          wait (reg_req === 1'b1);
          repeat (k) @(negedge clk_core);
          #(core_low_ns * ($urandom % 1000) / 1000.0);
          rst_reg_n = 1'b0;
          #(REG_RESET_CYCLES * REG_PERIOD_NS);
          if (reg_ack !== 1'b0)
            fail("reg_ack high at the end of a register reset");
          rst_reg_n = 1'b1;
        end
      join
      host.put(1);
      snapshot_id = -2;
      if (!ok)
        fail($sformatf("sweep: total read held through a register reset %0d cycles in did not finish", k));
      else if (data != 300)
        fail($sformatf("sweep: total read held through a register reset %0d cycles in gave 0x%08x, 300 expected", k,
                       data));
    end
    check_ports();
  endtask

  // test_mbist changes only inside a core reset, here one of minimum length
  task automatic mbist_under_reset(input bit value);
    between_edges();
    fork
      core_reset(CORE_RESET_CYCLES * period_ns);
      begin
        #(period_ns * 1.5);
        test_mbist = value;
        model.mbist_set(value);
        note($sformatf("test_mbist goes to %0d in a core reset", value));
      end
    join
  endtask

  // Each partition's gated clock is stopped STOP_CYCLES after an epoch_done
  // at rest, and an event into it then closes its epoch from rest as into a
  // stopped clock. The epoch ahead ends with a delta for row 255 applied in
  // that partition, so the spine's last valid toward it comes last of all.
  task automatic gated_clocks_stop();
    longint closed;
    longint at;
    longint done_at;
    bit ok;
    int ids [$];
    for (int p = 0; p < PORTS; p++) begin
      wait_rest(4000, "wake");
      schedule((p + 1) % PORTS, cycle + 8, 255 * 8 + p, 20 + p);
      ids.push_back(255 * 8 + p);
      wait_pulse(4000, closed, ok);
      if (!ok) begin
        fail($sformatf("wake: no epoch_done after an event for counter %0d", 255 * 8 + p));
        return;
      end
      at = closed + STOP_CYCLES;
      schedule(p, at, (40 + 20 * p) * 8 + (p + 3) % 8, 30 + p);
      ids.push_back((40 + 20 * p) * 8 + (p + 3) % 8);
      wait_pulse(4000, done_at, ok);
      if (!ok)
        fail($sformatf("wake: no epoch_done after an event into partition %0d", p));
      else if (done_at - at != CLOSE_FROM_REST && done_at - at != CLOSE_FROM_REST - 1)
        fail($sformatf("wake: an event into partition %0d, %0d cycles after an epoch_done at rest, closed its epoch after %0d cycles, %0d or %0d expected with its gated clock stopped",
                       p, STOP_CYCLES, done_at - at, CLOSE_FROM_REST - 1, CLOSE_FROM_REST));
    end
    wait_rest(4000, "wake");
    foreach (ids[k])
      total_check(ids[k]);
  endtask

  // R8: a sleeping partition woken by an event, an epoch and a read, and test_mbist
  task automatic test_wake();
    longint at;
    longint pulses;
    bit ok;
    int ids [$];
    int delays [$];
    start_up(0);

    // reads would wake the partitions
    r3_on = 1'b0;
    wait_cycles(300);

    // one event, then a burst, into sleeping partitions
    schedule(5, cycle + 7, 'h2F2, 1000);
    ids.push_back('h2F2);
    wait_pulse(2000, at, ok);
    if (!ok)
      fail("wake: no epoch after one event into a sleeping partition");
    wait_rest(4000, "wake");
    for (int k = 0; k < 24; k++) begin
      int id;
      id = $urandom % UNCERTAIN_BASE;
      schedule(3, cycle + 9 + 2 * k, id, random_length());
      ids.push_back(id);
    end
    wait_cycles(60);
    wait_rest(4000, "wake");
    foreach (ids[k])
      total_check(ids[k]);

    // one event alone into each bank of each sleeping partition
    ids.delete();
    for (int k = 0; k < PORTS * 8; k++) begin
      int id;
      int port;
      longint number;
      port = k % PORTS;
      id = (160 + k / 8) * 8 + (port + k / 8) % 8;
      wait_cycles(40);
      epoch_from_rest(port, id, -1, 0, number);
      ids.push_back(id);
    end
    foreach (ids[k])
      total_check(ids[k]);

    // an epoch requested into sleeping partitions
    wait_cycles(200);
    reg_write(ADDR_CONTROL, 32'h1);
    wait_pulse(2000, at, ok);
    if (!ok)
      fail("wake: a requested epoch into sleeping partitions did not close");
    wait_rest(4000, "wake");
    check_ports();

    // every gated clock stops once its partition is idle
    gated_clocks_stop();

    // events at growing delays after an epoch_done, as the partitions fall asleep
    delays = '{0, 1, 2, 3, 5, 8, 12, 17, 23, 30, 40};
    ids.delete();
    schedule(0, cycle + 5, 1, 1);
    for (int k = 0; k < delays.size(); k++) begin
      int id;
      wait_pulse(2000, at, ok);
      if (!ok) begin
        fail("wake: an epoch did not close");
        break;
      end
      id = $urandom % UNCERTAIN_BASE;
      ids.push_back(id);
      schedule(k % PORTS, at + 2 + delays[k], id, 1 + k);
    end
    wait_cycles(50);
    wait_rest(4000, "wake");
    foreach (ids[k])
      total_check(ids[k]);

    // test_mbist set in a core reset in traffic: every event is dropped and counted
    redirect_uncertain = 1'b1;
    use_directed_counters(32);
    directed_share = 4;
    traffic_on_all();
    wait_cycles(300);
    mbist_under_reset(1'b1);
    wait_cycles(CLEAR_CYCLES + CLEAR_LATE + 400);
    pulses = pulse_count;
    stop_traffic();
    wait_rest(4000, "wake");
    check_ports();
    reg_check(ADDR_STATUS);
    reg_check(ADDR_EPOCHS);

    // events in every cycle, so that every drop count saturates
    traffic_on_all();
    for (int p = 0; p < PORTS; p++)
      gen_gap[p] = 1;
    wait_cycles(DROP_MAX + 200);
    stop_traffic();
    wait_rest(4000, "wake");
    check_ports();
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] data;
      bit ok;
      reg_read(ADDR_PORT + 4 * p, data, ok);
      if (ok && (data[15:0] != DROP_MAX || data[17] !== 1'b1))
        fail($sformatf("wake: PORT %0d reads 0x%08x after events in every cycle with test_mbist high, 0xFFFF drops and the spacing flag expected",
                       p, data));
    end
    if (pulse_count != pulses)
      fail($sformatf("wake: %0d epochs closed with test_mbist high and every event dropped", pulse_count - pulses));

    // test_mbist cleared in a core reset in traffic: counting is exact again
    traffic_on_all();
    wait_cycles(200);
    mbist_under_reset(1'b0);
    wait_cycles(CLEAR_CYCLES + CLEAR_LATE + 8);
    r3_on = 1'b1;
    wait_cycles(1500);
    stop_traffic();
    wait_rest(4 * EPOCH_STALL, "wake");
    r3_on = 1'b0;
    check_uncertain_counters();
    check_directed_counters();
    check_ports();
    check_random_counters(12);
    reg_check(ADDR_EPOCHS);
  endtask

  // ---------------------------------------------------------------------
  // dirty across a sweep

  typedef struct {
    longint raised;
    longint acknowledged;
    bit status;
    bit dirty;
  } dirty_read_t;

  // PORT port and STATUS read in turn until count more epochs have closed
  task automatic dirty_reads(input int port, input int count, output dirty_read_t reads [$]);
    logic [31:0] data;
    access_t access;
    longint ack_cycle;
    longint start;
    longint target;
    bit ok;
    int address;
    dirty_read_t read;
    reads.delete();
    start = cycle;
    target = pulse_count + count;
    read.status = 1'b0;
    host.get(1);
    while (pulse_count < target) begin
      address = read.status ? ADDR_STATUS : ADDR_PORT + 4 * port;
      access_raw(1'b0, address, '0, 0, data, access, ack_cycle, ok);
      if (!ok)
        break;
      check(model.check_register(address, access, data, ack_cycle, 1'b0));
      read.raised = access.cycle;
      read.acknowledged = ack_cycle;
      read.dirty = read.status ? data[21] : data[18];
      reads.push_back(read);
      read.status = !read.status;
      if (cycle - start > 4000 * count) begin
        fail($sformatf("dirty: %0d epochs did not close within %0d cycles (%0d did)", count, 4000 * count,
                       count - (target - pulse_count)));
        break;
      end
    end
    host.put(1);
  endtask

  // every read between the event and the end of the last sweep shows the port dirty
  function void check_dirty_reads(dirty_read_t reads [$], int port, longint event_at, longint closed_at,
                                  string what);
    int judged;
    judged = 0;
    foreach (reads[k]) begin
      if (reads[k].raised < event_at + DIRTY_RISE || reads[k].acknowledged > closed_at - DIRTY_END)
        continue;
      judged++;
      if (!reads[k].dirty)
        fail($sformatf("dirty: %s reads clean %0d cycles after the event and %0d before the epoch_done at cycle %0d, with a sweep still to finish (%s)",
                       reads[k].status ? "STATUS bit 21" : $sformatf("PORT %0d bit 18", port),
                       reads[k].raised - event_at, closed_at - reads[k].acknowledged, closed_at, what));
    end
    if (judged < 8)
      fail($sformatf("dirty: bench judged only %0d reads inside the sweep (%s)", judged, what));
  endfunction

  // the port is clean and no epoch is open once its last sweep has closed
  task automatic expect_clean(input int port, input string what);
    logic [31:0] data;
    bit ok;
    reg_read(ADDR_PORT + 4 * port, data, ok);
    if (ok && data[18] !== 1'b0)
      fail($sformatf("dirty: PORT %0d reads 0x%08x after its sweep closed with nothing more sent, bit 18 clear expected (%s)",
                     port, data, what));
    reg_read(ADDR_STATUS, data, ok);
    if (ok && (data[21] !== 1'b0 || data[16] !== 1'b0))
      fail($sformatf("dirty: STATUS 0x%08x after the sweep closed with nothing more sent, bits 21 and 16 clear expected (%s)",
                     data, what));
  endtask

  // One event in the last row that the sweep reads, and optionally a
  // second one on the same port while that sweep runs. Every read of the
  // port and of STATUS shows dirty until the last sweep, and clean after it.
  task automatic dirty_sweep(input int late_id, input int late_delay, input string what);
    dirty_read_t reads [$];
    longint event_at;
    longint first_epoch;
    int sweeps;
    sweeps = late_id < 0 ? 1 : 2;
    first_epoch = model.epochs;
    event_at = cycle + 8;
    schedule(0, event_at, LAST_ROW_COUNTER, 100);
    if (late_id >= 0)
      schedule(0, event_at + late_delay, late_id, 77);
    traffic_resumes();
    dirty_reads(0, sweeps, reads);
    check_dirty_reads(reads, 0, event_at, last_pulse, what);
    wait_cycles(16);
    expect_clean(0, what);
    wait_rest(4000, "dirty");
    total_check(LAST_ROW_COUNTER);
    if (late_id >= 0) begin
      total_check(late_id);
      if (late_id / 8 < 128)
        expect_epoch_field(late_id, first_epoch + 1, "an event behind the sweep waits for the next one");
    end
  endtask

  // Eight events on every port into the last rows of one bank, then eight
  // into another bank of the other lane, early in a sweep. Every fourth
  // event of a bank meets the bank's sweep window and goes to its lane as a
  // one-event delta, the others wait in the bank until the sweep reaches
  // their rows. All leave in this sweep, stamped with its epoch, which the
  // totals read at rest.
  task automatic displaced_events();
    longint number;
    logic [31:0] data;
    access_t access;
    longint ack_cycle;
    bit ok;
    int ids [$];
    int id;
    longint start;
    wait_rest(4000, "dirty");
    number = model.epochs;
    start = cycle + 8;
    schedule(0, start, 200 * 8 + 7, 10);
    ids.push_back(200 * 8 + 7);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 16; k++) begin
        id = (k < 8 ? 240 + k : 224 + k) * 8 + (k < 8 ? p : p + 4) % 8;
        schedule(p, start + 100 + 2 * k, id, 20 + k);
        ids.push_back(id);
      end
    end
    traffic_resumes();
    wait_cycles(150);
    wait_rest(4000, "dirty");
    foreach (ids[k]) begin
      host.get(1);
      access_raw(1'b0, ADDR_TOTAL + 16 * ids[k] + 12, '0, 0, data, access, ack_cycle, ok);
      host.put(1);
      snapshot_id = ids[k];
      if (ok && data[31:24] != number[7:0])
        fail($sformatf("dirty: counter %0d epoch field 0x%02x, 0x%02x expected: its one event reached it early in the sweep of that epoch",
                       ids[k], data[31:24], number[7:0]));
    end
    for (int k = 0; k < ids.size(); k += 5)
      total_check(ids[k]);
  endtask

  // One event in every bank of every partition, swept in one epoch, then
  // the same counters in the next epoch, and again after a core reset. The
  // sweep clears each row after the event that wrote it last, and the reset
  // clears every row, so no count from before may come back.
  task automatic same_counters_again();
    int ids [$];
    wait_rest(4000, "dirty");
    for (int round = 0; round < 3; round++) begin
      if (round == 2) begin
        between_edges();
        core_reset(CORE_RESET_CYCLES * period_ns);
        wait_cycles(CLEAR_CYCLES + CLEAR_LATE + 8);
      end
      ids.delete();
      for (int p = 0; p < PORTS; p++) begin
        for (int bank = 0; bank < 8; bank++) begin
          schedule(p, cycle + 10 + 2 * bank, (48 + p) * 8 + bank, 30 + bank);
          ids.push_back((48 + p) * 8 + bank);
        end
      end
      traffic_resumes();
      wait_cycles(40);
      wait_rest(4000, "dirty");
      if (round > 0) begin
        foreach (ids[k])
          total_check_quick(ids[k]);
      end
    end
  endtask

  // F1: a partition stays dirty through every sweep, and after it when an
  // event came in during the sweep
  task automatic test_dirty();
    start_up(0);
    r3_on = 1'b0;

    // the partial in row 255 of bank 1
    dirty_sweep(-1, 0, "one event in the last row");

    // an event behind the sweep (bank 3, row 0), and one still ahead of it (bank 2, row 255)
    dirty_sweep(3, 300, "an event during the sweep into a row already swept");
    dirty_sweep(255 * 8 + 2, 300, "an event during the sweep into a row still ahead");

    displaced_events();
    same_counters_again();
    reg_check(ADDR_EPOCHS);
    check_ports();
  endtask

  // ---------------------------------------------------------------------
  // epoch requests against BIST starts

  // Waits through a BIST run that a remembered epoch request must outlast.
  // The request reads pending in the run and its clear, and one epoch opens
  // and closes once the clear has ended.
  task automatic request_through_run(input longint epochs_before, input string what);
    logic [31:0] data;
    longint cycles;
    longint start;
    longint pulses;
    longint clear_end;
    bit ok;
    pulses = pulse_count;
    settled = 1'b0;
    reg_read(ADDR_STATUS, data, ok);
    if (ok && (data[18] !== 1'b1 || data[22] !== 1'b1))
      fail($sformatf("requests: STATUS 0x%08x in the BIST run, bits 18 and 22 expected (%s)", data, what));
    wait_bist_done(cycles);

    // the request outlasts the clear
    start = cycle;
    clear_end = -1;
    while (clear_end < 0) begin
      reg_read(ADDR_STATUS, data, ok);
      if (ok && data[17] !== 1'b1)
        clear_end = cycle;
      else if (ok && data[22] !== 1'b1)
        fail($sformatf("requests: STATUS 0x%08x in the memory clear after the run, bit 22 expected (%s)", data, what));
      if (cycle - start > 2 * CLEAR_CYCLES) begin
        fail($sformatf("requests: STATUS bit 17 still set %0d cycles after test_bist_done (%s)", cycle - start, what));
        return;
      end
    end
    if (pulse_count != pulses)
      fail($sformatf("requests: epoch_done before the memory clear after the run had ended (%s)", what));

    // then one epoch of its own
    start = cycle;
    while (pulse_count == pulses && cycle - start < 4000)
      wait_cycles(1);
    if (pulse_count == pulses)
      fail($sformatf("requests: no epoch_done within 4000 cycles of the memory clear's end, the request was lost (%s)",
                     what));
    wait_rest(4000, "requests");
    if (pulse_count - pulses > 1)
      fail($sformatf("requests: %0d epochs closed after the run, 1 expected (%s)", pulse_count - pulses, what));
    reg_read(ADDR_EPOCHS, data, ok);
    if (ok && data != epochs_before + 1)
      fail($sformatf("requests: EPOCHS reads %0d after the run, %0d expected (%s)", data, epochs_before + 1, what));
  endtask

  // reads EPOCHS as it stands
  task automatic epochs_now(output longint count);
    logic [31:0] data;
    bit ok;
    reg_read(ADDR_EPOCHS, data, ok);
    count = data;
  endtask

  // An epoch that a request opened at rest, ended by a BIST run. The
  // epoch is timed once from the write to its epoch_done, and runs then
  // start from the pin right after the write, halfway and 30 cycles before
  // that close, and from a CONTROL write that follows the request at once.
  // The run must hand the request back, so it reads pending and opens one
  // epoch after the clear.
  task automatic request_epoch_ended();
    longint epochs_before;
    longint pulses;
    longint start;
    longint span;
    longint at;
    int delays [$];
    bit ok;
    wait_rest(4000, "requests");
    reg_write(ADDR_CONTROL, 32'h1);
    start = cycle;
    wait_pulse(4000, at, ok);
    if (!ok) begin
      fail("requests: no epoch_done for a request at rest");
      return;
    end
    span = at - start;
    note($sformatf("requests: a requested epoch at rest closes %0d cycles after the write", span));
    delays = '{0, int'(span / 2), int'(span - 30)};
    foreach (delays[k]) begin
      wait_rest(4000, "requests");
      epochs_now(epochs_before);
      pulses = pulse_count;
      reg_write(ADDR_CONTROL, 32'h1);
      wait_cycles(delays[k]);
      bist_pin_start();
      if (pulse_count != pulses)
        fail($sformatf("requests: bench's requested epoch closed before a pin start %0d cycles after the write",
                       delays[k]));
      request_through_run(epochs_before, $sformatf("CONTROL = 1 at rest, pin start %0d cycles later", delays[k]));
    end
    wait_rest(4000, "requests");
    epochs_now(epochs_before);
    reg_write(ADDR_CONTROL, 32'h1);
    reg_write(ADDR_CONTROL, 32'h2);
    request_through_run(epochs_before, "CONTROL = 1 at rest, then CONTROL = 2");
    reg_check(ADDR_STATUS);
    reg_check(ADDR_EPOCHS);
  endtask

  // An epoch request that meets a BIST start, or whose epoch a run ends, is
  // served after the run and its clear. CONTROL writes in the run or its
  // clear stay ignored.
  task automatic test_requests();
    logic [31:0] data;
    longint epochs_before;
    longint pulses;
    longint cycles;
    longint start;
    bit ok;
    start_up(0);
    r3_on = 1'b0;
    bist_plan = no_faults;

    // both bits at rest
    epochs_now(epochs_before);
    if (epochs_before != 0)
      fail($sformatf("requests: EPOCHS reads %0d after the core reset", epochs_before));
    reg_write(ADDR_CONTROL, 32'h3);
    request_through_run(epochs_before, "CONTROL = 3 at rest");
    reg_check(ADDR_STATUS);
    reg_check(ADDR_EPOCHS);

    // a request remembered while an epoch is open, then a BIST start before it closes
    epochs_now(epochs_before);
    pulses = pulse_count;
    schedule(0, cycle + 8, LAST_ROW_COUNTER, 100);
    traffic_resumes();
    start = cycle;
    data = '0;
    while (data[16] !== 1'b1 && cycle - start < 400)
      reg_read(ADDR_STATUS, data, ok);
    if (data[16] !== 1'b1)
      fail("requests: an event in the last row opened no epoch");
    reg_write(ADDR_CONTROL, 32'h1);
    reg_read(ADDR_STATUS, data, ok);
    if (ok && (data[16] !== 1'b1 || data[22] !== 1'b1))
      fail($sformatf("requests: STATUS 0x%08x after a request while an epoch is open, bits 16 and 22 expected", data));
    reg_write(ADDR_CONTROL, 32'h2);
    if (pulse_count != pulses)
      fail("requests: bench's epoch closed before the BIST start");
    request_through_run(epochs_before, "CONTROL = 1 in an open epoch, then CONTROL = 2");
    total_check(LAST_ROW_COUNTER);
    reg_check(ADDR_STATUS);

    // a run that ends the epoch that a request opened, early, halfway and late in it
    request_epoch_ended();

    // requests in a run and in its clear are ignored
    epochs_now(epochs_before);
    pulses = pulse_count;
    reg_write(ADDR_CONTROL, 32'h2);
    settled = 1'b0;
    wait_cycles(200);
    reg_write(ADDR_CONTROL, 32'h1);
    reg_read(ADDR_STATUS, data, ok);
    if (ok && (data[18] !== 1'b1 || data[22] !== 1'b0))
      fail($sformatf("requests: STATUS 0x%08x after a request in a BIST run, bit 18 and no pending request expected", data));
    wait_bist_done(cycles);
    wait_cycles(40);
    reg_write(ADDR_CONTROL, 32'h3);
    reg_read(ADDR_STATUS, data, ok);
    if (ok && (data[17] !== 1'b1 || data[22] !== 1'b0))
      fail($sformatf("requests: STATUS 0x%08x after a request in the memory clear, bit 17 and no pending request expected",
                     data));
    wait_cycles(CLEAR_CYCLES + BIST_CLEAR_LATE + 1000);
    if (pulse_count != pulses)
      fail($sformatf("requests: %0d epochs closed after requests in a BIST run and its clear, none expected",
                     pulse_count - pulses));
    settled = 1'b1;
    reg_read(ADDR_EPOCHS, data, ok);
    if (ok && data != epochs_before)
      fail($sformatf("requests: EPOCHS reads %0d after requests in a BIST run and its clear, %0d expected", data,
                     epochs_before));

    // the run restarts the epoch numbers, and EPOCHS counts on
    reg_read(ADDR_STATUS, data, ok);
    if (ok && (data[7:0] !== 8'h00 || data[15:8] !== 8'hFF))
      fail($sformatf("requests: STATUS 0x%08x after a BIST run with %0d epochs closed before it, next 0x00 and last closed 0xFF expected",
                     data, epochs_before));
    for (int p = 0; p < PORTS; p++) begin
      reg_read(ADDR_PORT + 4 * p, data, ok);
      if (ok && data[31:24] !== 8'hFF)
        fail($sformatf("requests: PORT %0d reads 0x%08x after a BIST run, last swept epoch 0xFF expected", p, data));
    end
    reg_check(ADDR_STATUS);
    check_ports();
  endtask

  // One CONTROL write that the memory clear after a core reset holds. Edges
  // count from a release clear of the edges: the write's edge is the one
  // at which the core first sees its request (see access_at), and a pin
  // start's edge is the first that samples test_bist_start high. A pin
  // start at edge IGNORED_EDGES or earlier is ignored as in reset. With a
  // run, the epoch request reads pending through the run and its clear and
  // is served by exactly one epoch after them. Without one, the write opens
  // exactly one epoch once the clear has ended.
  task automatic clear_write(input int value, input int write_edge, input bit with_pin, input int pin_offset);
    longint released;
    longint pin_edge;
    longint pulses;
    longint at;
    logic [31:0] data;
    access_t access;
    longint ack_cycle;
    bit ok;
    bit run;
    string what;
    if (with_pin)
      what = $sformatf("CONTROL = %0d seen at edge %0d after a core reset, pin start at edge %0d", value, write_edge,
                       write_edge + pin_offset);
    else
      what = $sformatf("CONTROL = %0d seen at edge %0d after a core reset, no pin start", value, write_edge);
    settled = 1'b0;
    core_reset_for_request(write_edge, released);
    pulses = pulse_count;
    run = value[1];

    if (with_pin) begin
      pin_edge = released + write_edge + pin_offset;
      pin_at(pin_edge);
      if (write_edge + pin_offset > IGNORED_EDGES) begin
        model.bist_started(pin_edge, released + CLEAR_CYCLES + CLEAR_LATE + BIST_PIN_LATE, bist_plan);
        bist_start_cycle = pin_edge;
        bist_done_seen = 1'b0;
        run = 1'b1;
      end
    end
    access_at(released + write_edge, 1'b1, ADDR_CONTROL, value, data, access, ack_cycle, ok);
    if (!ok) begin
      fail($sformatf("clear writes: write not acknowledged (%s)", what));
      return;
    end

    if (run) begin
      request_through_run(0, what);
      return;
    end
    wait_pulse(2000, at, ok);
    if (!ok)
      fail($sformatf("clear writes: no epoch_done within 2000 cycles of the acknowledge (%s)", what));
    wait_rest(4000, "clear writes");
    if (pulse_count - pulses != 1)
      fail($sformatf("clear writes: %0d epochs closed, 1 expected (%s)", pulse_count - pulses, what));
    reg_read(ADDR_EPOCHS, data, ok);
    if (ok && data != 1)
      fail($sformatf("clear writes: EPOCHS reads %0d, 1 expected (%s)", data, what));
  endtask

  // CONTROL = 1 and 3 seen in the first, a middle and the last edge of the
  // memory clear after a core reset, alone and with a pin start one edge
  // before, at and one edge after the write. The clear holds every write
  // that the core sees up to the edge before the first edge that counts
  // events, its last edge.
  task automatic test_clear_writes();
    int edges [3];
    int values [2];
    start_up(0);
    r3_on = 1'b0;
    bist_plan = no_faults;
    edges = '{IGNORED_EDGES + 1, RESET_RESUME_EDGE / 2, RESET_RESUME_EDGE - 1};
    values = '{1, 3};
    foreach (values[v]) begin
      foreach (edges[e]) begin
        clear_write(values[v], edges[e], 1'b0, 0);
        for (int offset = -1; offset <= 1; offset++)
          clear_write(values[v], edges[e], 1'b1, offset);
      end
    end
    reg_check(ADDR_STATUS);
    check_ports();
  endtask

  // ---------------------------------------------------------------------
  // lane latency of every partition, held priority slots, neighbouring
  // epochs, rows beside a hot counter, and a register reset under an
  // acknowledge

  // Lane-to-write latency of lane 1 of every partition, from the close
  // delays of two epochs from rest as in the latency test. Partition 7 owns
  // the totals of bank 7, so its deltas go to bank 6, the next bank of the
  // same lane. The close of an epoch from rest moves by a cycle with the
  // slot phase at which each partition's gated clock stopped, so every
  // pair of epochs follows a core reset, and both take the same path.
  task automatic test_lanes();
    int bank;
    longint row0;
    longint row255;
    longint latency;
    start_up(0);
    r3_on = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (p > 0) begin
        between_edges();
        core_reset(CORE_RESET_CYCLES * period_ns);
        wait_cycles(CLEAR_CYCLES + CLEAR_LATE + 8);
      end
      wait_cycles(200);
      bank = p == 7 ? 6 : 7;
      latency_epoch(p, bank, -1, 0, row0);
      latency_epoch(p, 255 * 8 + bank, -1, 0, row255);
      latency = row255 - row0 - LATENCY_OFFSET;
      note($sformatf("lanes: port %0d, bank %0d: close %0d cycles after the event in row 0, %0d in row 255, latency %0d",
                     p, bank, row0, row255, latency));
      if (latency != APPLY_CYCLES)
        fail($sformatf("lanes: %0d cycles from lane 1 of partition %0d to the write in shard %0d, %0d stated", latency,
                       p, bank, APPLY_CYCLES));
    end
    check_ports();
  endtask

  // Early takes of two counters in two banks of one lane, two cycles apart,
  // while the lane waits for its shard. From rest, every port sends 300
  // events to a third bank of the lane, each port from a row of its own, so
  // that no two partitions sweep the same counter at once and their deltas
  // cannot merge. The epoch that they open sweeps the other banks in about
  // 550 cycles, while the events hold the third bank's sweep to its windows.
  // Then every port sends row 250 of the first and the second bank in turn,
  // 33 events each of the longest length, and the same for rows 251 to 255.
  // Both banks have finished their sweep and forward every event, so both
  // partials reach half range of bytes on their 33rd event, the second two
  // cycles after the first. Meanwhile the third bank's sweep sends all eight
  // partitions' deltas to one shard and backs up every lane, so the second
  // take mostly finds the priority slot still held by the first, and its
  // partial must keep the event. Every bank of every lane is the second one
  // once.
  task automatic held_slot_takes(output int ids [$]);
    int lane;
    int first;
    int second;
    int fill;
    longint start;
    longint at;
    ids.delete();
    for (int turn = 0; turn < 8; turn++) begin
      lane = turn / 4;
      second = 4 * lane + turn % 4;
      first = 4 * lane + (turn + 3) % 4;
      fill = 4 * lane + (turn + 2) % 4;
      wait_rest(4000, "takes");
      start = cycle + 8;
      for (int p = 0; p < PORTS; p++) begin
        for (int e = 0; e < 300; e++)
          schedule(p, start + 2 * e, ((32 * p + e) % 256) * 8 + fill, random_length());
        at = start + 600;
        for (int row = 250; row < 256; row++) begin
          for (int e = 0; e < 33; e++) begin
            schedule(p, at, row * 8 + first, 16383);
            schedule(p, at + 2, row * 8 + second, 16383);
            at += 4;
          end
        end
      end
      for (int row = 250; row < 256; row++) begin
        ids.push_back(row * 8 + first);
        ids.push_back(row * 8 + second);
      end
      traffic_resumes();
      wait_cycles(1500);
    end
  endtask

  task automatic test_takes();
    int ids [$];
    start_up(0);
    r3_on = 1'b1;
    held_slot_takes(ids);
    stop_traffic();
    wait_rest(4 * EPOCH_STALL, "takes");
    r3_on = 1'b0;
    foreach (ids[k])
      total_check_quick(ids[k]);
    check_random_counters(16);
    check_ports();
  endtask

  // Deltas of two neighbouring epochs in one total, the newer one first.
  // Port a sends one event to row 255 of bank s and then keeps bank s busy
  // with events to other rows, so that its sweep reaches row 255 only after
  // about 1,800 cycles. Port b has nothing to sweep and has finished long
  // before, when it sends that counter 33 events of the longest length. The
  // last one takes the partial early, stamped with the next epoch, and the
  // delta of port a, stamped with the open epoch, is applied after it. The
  // epoch field must keep the newer number.
  task automatic test_neighbours();
    longint number;
    int ids [$];
    int shard;
    int slow;
    int quick;
    int id;
    longint start;
    start_up(0);
    r3_on = 1'b0;
    for (int round = 0; round < 2; round++) begin
      wait_rest(4000, "neighbours");
      number = model.epochs;
      start = cycle + 8;
      ids.delete();
      for (int k = 0; k < 4; k++) begin
        shard = 4 * round + k;
        slow = round == 0 ? k : k + 4;
        quick = round == 0 ? k + 4 : k;
        id = 255 * 8 + shard;
        ids.push_back(id);
        schedule(slow, start, id, 40 + shard);
        for (int e = 1; e < 900; e++)
          schedule(slow, start + 2 * e, (1 + e % 127) * 8 + shard, random_length());
        for (int e = 0; e < 33; e++)
          schedule(quick, start + 800 + 2 * e, id, 16383);
      end
      traffic_resumes();
      wait_cycles(1900);
      wait_rest(4 * EPOCH_STALL, "neighbours");
      foreach (ids[k]) begin
        expect_epoch_field(ids[k], number + 1, "a delta of the open epoch applied after one of the next");
        total_check(ids[k]);
      end
    end
    check_random_counters(16);
    check_ports();
  endtask

  // The sweep of a bank whose port sends a hot counter at full rate. Every
  // port sends one event to each of rows 254 and 255 of a bank, then events
  // to row 20 of that bank in every slot. Those take the word that their
  // bank wrote last, so the bank's read of every slot is left to the sweep,
  // but a nonzero row found there must wait for the bank's window to be
  // cleared. Rows 254 and 255 must still be swept in the epoch that these
  // events opened, so its epoch_done finds both in their totals. From that
  // pulse on the ports send a stream of distinct rows instead, which slows
  // the next sweep of the bank, so the reads end before it comes near.
  task automatic hot_rows(input int turn);
    int bank;
    int ids [$];
    int hot_ids [$];
    logic [31:0] data;
    access_t access;
    longint ack_cycle;
    longint phase;
    longint start;
    longint at;
    bit ok;
    wait_rest(4000, "hot rows");
    start = cycle + 8;
    ids.delete();
    for (int p = 0; p < PORTS; p++) begin
      bank = (p + turn) % 8;
      schedule(p, start, 254 * 8 + bank, 10 + p);
      schedule(p, start + 2, 255 * 8 + bank, 20 + p);
      ids.push_back(254 * 8 + bank);
      ids.push_back(255 * 8 + bank);
      hot_ids.push_back(20 * 8 + bank);
      gen_set(p, bank, 20, 1, 1, 1'b0);
      gen_phase[p] = start + 4;
    end
    traffic_resumes();
    wait_pulse(4000, at, ok);
    if (!ok) begin
      fail($sformatf("hot rows: no epoch_done with hot counters, turn %0d", turn));
      return;
    end
    for (int p = 0; p < PORTS; p++) begin
      phase = gen_phase[p];
      gen_set(p, (p + turn) % 8, 100, 64, 1, 1'b1);
      gen_phase[p] = phase;
    end
    host.get(1);
    foreach (ids[k]) begin
      access_raw(1'b0, ADDR_TOTAL + 16 * ids[k] + 8, '0, 0, data, access, ack_cycle, ok);
      snapshot_id = ids[k];
      if (ok && data != model.sure_pkts[ids[k]])
        fail($sformatf("hot rows: counter %0d holds %0d packets %0d cycles after the epoch_done of the sweep that its last event opened, %0d expected (port %0d sends a hot counter of the same bank)",
                       ids[k], data, ack_cycle - at, model.sure_pkts[ids[k]], k / 2));
    end
    host.put(1);
    stop_traffic();
    wait_rest(4 * EPOCH_STALL, "hot rows");
    foreach (ids[k])
      total_check_quick(ids[k]);
    foreach (hot_ids[k])
      total_check_quick(hot_ids[k]);
  endtask

  task automatic test_hot_rows();
    start_up(0);
    r3_on = 1'b0;
    for (int turn = 0; turn < 8; turn++)
      hot_rows(turn);
    check_random_counters(16);
    check_ports();
  endtask

  // A register reset while an access is acknowledged and its request is
  // still high. The reset acts at once, so reg_ack is low from the first
  // rising edge of clk_reg inside it, request or not. The register side
  // then takes the held request as a new access once the core is idle.
  task automatic reset_under_acknowledge(input int address, input int delay);
    logic [31:0] data;
    realtime asserted;
    int waited;
    host.get(1);
    @(negedge clk_reg);
    while (reg_ack !== 1'b0)
      @(negedge clk_reg);
    host_abort = 1'b0;
    reg_we = 1'b0;
    reg_addr = address[15:0];
    reg_wdata = '0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < host_timeout) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("handshake: no reg_ack for a read of 0x%04x", address));
    repeat (delay) @(negedge clk_reg);
    #(REG_PERIOD_NS * (0.05 + 0.35 * ($urandom % 1000) / 1000.0));
    asserted = $realtime;
    rst_reg_n = 1'b0;
    @(posedge clk_reg);
    @(negedge clk_reg);
    if (reg_ack !== 1'b0)
      fail($sformatf("handshake: reg_ack %b after the first rising edge of clk_reg in a register reset, request of 0x%04x held high %0d clk_reg cycles after its acknowledge",
                     reg_ack, address, delay));
    #(asserted + REG_RESET_CYCLES * REG_PERIOD_NS - $realtime);
    rst_reg_n = 1'b1;

    // the held request comes back as a new access
    waited = 0;
    while (reg_ack !== 1'b1 && waited < host_timeout) begin
      @(negedge clk_reg);
      waited++;
    end
    data = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("handshake: no reg_ack for the request of 0x%04x held through a register reset", address));
    else if (address == ADDR_ID && data != ID_VALUE)
      fail($sformatf("handshake: ID read 0x%08x with its request held through a register reset", data));
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge clk_reg);
    host.put(1);
    snapshot_id = -2;
  endtask

  task automatic test_handshake();
    int addresses [$];
    start_up(0);
    r3_on = 1'b0;
    addresses = '{ADDR_ID, ADDR_STATUS, ADDR_TOTAL + 16 * 77, ADDR_PORT + 12};
    for (int k = 0; k < 12; k++)
      reset_under_acknowledge(addresses[k % addresses.size()], k % 3);
    reg_check(ADDR_ID);
    reg_check(ADDR_STATUS);
    check_ports();
  endtask

  // bench state back to its start between the tests of one run; the next
  // test's start-up resets the design
  task automatic next_test();
    gen_stop_all();
    use_directed_counters(0);
    directed_share = 0;
    redirect_uncertain = 1'b0;
    r3_on = 1'b0;
    measure_epochs = 1'b0;
    epoch_max = 0;
    epoch_limit = EPOCH_STALL;
    tight_host = 1'b0;
    settled = 1'b0;
    wait_cycles(4);
    for (int p = 0; p < PORTS; p++)
      directed[p].delete();
    core_reset_assert();
  endtask

  // ---------------------------------------------------------------------
  // main

  initial begin
    test_name = "workload";
    seed = 1;
    period_ns = 0.709;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace_id = -1;
    void'($value$plusargs("trace=%d", trace_id));
    void'($urandom(seed));
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    reg_offset_ns = ($urandom % 4000) / 1000.0;

    // bench state
    model = new();
    cycle = 0;
    clocks_on = 1'b0;
    errors = 0;
    first_error = "";
    r3_checks = 0;
    monitor_on = 1'b0;
    reg_monitor_on = 1'b0;
    measure_epochs = 1'b0;
    epoch_max = 0;
    epoch_intervals = 0;
    epoch_limit = EPOCH_STALL;
    last_pulse = -1;
    pulse_count = 0;
    bist_done_seen = 1'b0;
    bist_done_cycle = 0;
    bist_start_cycle = 0;
    last_bist_done = 1'b0;
    host_abort = 1'b0;
    tight_host = 1'b0;
    settled = 1'b0;
    snapshot_id = -1;
    host_timeout = 12000;
    redirect_uncertain = 1'b0;
    directed_share = 0;
    last_event_cycle = 0;
    last_accepted_id = -1;
    accepted_before_pulse[0] = -1;
    accepted_before_pulse[1] = -1;
    events_sent = 0;
    core_in_reset = 1'b0;
    prev_req = 1'b0;
    prev_ack = 1'b0;
    prev_rdata = '0;
    watchdog_cycles = test_name == "bist" ? 500000 : 250000;
    for (int i = 0; i < COUNTERS; i++)
      is_directed[i] = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      gen_on[p] = 1'b0;
      gen_bank[p] = -1;
      gen_row_base[p] = 0;
      gen_rows[p] = 256;
      gen_sequential[p] = 1'b0;
      gen_row_next[p] = 0;
      gen_length[p] = -1;
      gen_gap[p] = 2;
      gen_phase[p] = 0;
      pending_valid[p] = 1'b0;
      no_faults[p] = '0;
      bist_plan[p] = '0;
      evt_valid[p] = 1'b0;
      evt_id[p] = '0;
      evt_len[p] = '0;
    end
    firn_fault_pkg::ram_fault = -1;
    firn_fault_pkg::regfile_fault = -1;

    // ports
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    test_mbist = 1'b0;
    test_bist_start = 1'b0;
    test_scan_in = '0;

    $display("NOTE [%s] seed %0d, clk_core %0.3f ns, clk_reg %0.1f ns", test_name, seed, period_ns, REG_PERIOD_NS);
    // A run may name several tests, separated by commas. Each one resets
    // the design at its start, so the run keeps to the sign-off's count of
    // runs.
    tests.delete();
    begin
      int from;
      from = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          tests.push_back(test_name.substr(from, k - 1));
          from = k + 1;
        end
      end
    end
    foreach (tests[k]) begin
      test_name = tests[k];
      if (k > 0)
        next_test();
      case (test_name)
        "workload": test_workload();
        "idle": test_idle();
        "latency": test_latency();
        "bist": test_bist();
        "registers": test_registers();
        "hot": test_hot();
        "shard": test_shard();
        "merge": test_merge();
        "resets": test_resets();
        "sweep": test_sweep();
        "wake": test_wake();
        "dirty": test_dirty();
        "requests": test_requests();
        "lanes": test_lanes();
        "takes": test_takes();
        "neighbours": test_neighbours();
        "hot_rows": test_hot_rows();
        "handshake": test_handshake();
        "clear_writes": test_clear_writes();
        "reset_edge": test_reset_edge();
        "bist_results": test_bist_results();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    $display("NOTE [%s] %0d cycles, %0d events, %0d epochs, %0d sampled totals at epoch_done", test_name, cycle,
             events_sent, pulse_count, r3_checks);
    finish_run();
  end

endmodule
