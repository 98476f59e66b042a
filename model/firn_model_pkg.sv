// Reference model of Firn-CAE as seen at its ports and registers
package firn_model_pkg;

  localparam int COUNTERS = 2048;
  localparam int PORTS = 8;
  localparam int MACROS = 12;
  localparam int HISTORY = 64;

  // register map
  localparam int ADDR_ID = 'h0000;
  localparam int ADDR_STATUS = 'h0004;
  localparam int ADDR_CONTROL = 'h0008;
  localparam int ADDR_EPOCHS = 'h000C;
  localparam int ADDR_PORT = 'h0020;
  localparam int ADDR_BIST = 'h0040;
  localparam int ADDR_TOTAL = 'h8000;
  localparam logic [31:0] ID_VALUE = 32'h4649524E;

  // field limits
  localparam int DROP_MAX = 'hFFFF;
  localparam int CLEAR_CYCLES = 256;

  // Windows around the internal reset and clear edges, in core cycles. The
  // synchronizers and the reset pipeline move every internal edge a few
  // cycles after the port edge, so events and status bits there may go
  // either way.
  localparam int CLEAR_LATE = 12;
  localparam int RELEASE_EDGES = 6;
  localparam int BIST_CLEAR_LATE = 16;
  localparam int BIST_PIN_LATE = 12;
  localparam int BIST_WRITE_LATE = 6;
  localparam int STATUS_MARGIN = 10;

  // A BIST run drops the events sampled from BIST_START_LEAD edges before
  // test_bist_done rises up to the edge BIST_RESUME_EDGES after it, where
  // STATUS bit 17 falls. The bench learns the first of these edges only at
  // test_bist_done, so events in the start window wait for it.
  localparam int BIST_START_LEAD = 5125;
  localparam int BIST_RESUME_EDGES = 255;

  // far in the future
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  typedef enum int {
    FATE_IGNORED,
    FATE_ACCEPTED,
    FATE_DROPPED,
    FATE_EITHER,
    FATE_DROPPED_OR_LOST,
    FATE_IGNORED_OR_DROPPED
  } fate_t;

  // an event in a BIST start window
  typedef struct {
    int port;
    longint cycle;
    bit either;
  } start_event_t;

  // state captured when a register request is raised
  typedef struct {
    longint cycle;
    int generation;
    int pulses;
    longint epochs;
    longint epochs_since_reset;
    int drops_low [PORTS];
    bit spacing_low [PORTS];
  } access_t;

  class firn_model;

    // accepted (sure) and possibly accepted (maybe) sums of each counter
    longint unsigned sure_pkts [COUNTERS];
    longint unsigned sure_bytes [COUNTERS];
    longint unsigned maybe_pkts [COUNTERS];
    longint unsigned maybe_bytes [COUNTERS];
    longint sure_epoch [COUNTERS];
    longint last_epoch [COUNTERS];
    int event_length [COUNTERS];
    bit same_length [COUNTERS];
    bit [PORTS-1:0] maybe_ports [COUNTERS];

    // sums at each epoch_done pulse, for the bound one epoch back
    longint unsigned history_pkts [HISTORY][COUNTERS];
    longint unsigned history_bytes [HISTORY][COUNTERS];
    longint history_epoch [HISTORY][COUNTERS];
    longint history_cycle [HISTORY];
    int pulses;
    longint last_pulse;

    // sums when the last core reset or BIST run wiped the counters
    longint unsigned wiped_pkts [COUNTERS];
    longint unsigned wiped_bytes [COUNTERS];
    int wiped_drops_high [PORTS];
    longint wiped_epochs_since_reset;
    int generation;

    // port state
    int drops_sure [PORTS];
    int drops_maybe [PORTS];
    int either_events [PORTS];
    int lost_events [PORTS];
    int ignorable_events [PORTS];
    bit spacing_sure [PORTS];
    bit spacing_maybe [PORTS];
    longint last_valid [PORTS];
    fate_t last_fate [PORTS];
    bit [PORTS-1:0] either_ports;

    // epochs: since the core reset or BIST run, and since the core reset alone
    longint epochs;
    longint epochs_since_reset;

    // reset and clear
    bit in_reset;
    longint reset_release;
    longint clear_end;

    // BIST
    bit bist_running;
    bit bist_ran;
    longint bist_first;
    longint bist_last;
    longint bist_done_cycle;
    start_event_t start_events [$];
    logic [MACROS-1:0] bist_expected [PORTS];
    logic [MACROS-1:0] bist_previous [PORTS];
    bit bist_previous_known;
    bit bist_fault_expected;
    bit bist_fault_previous;
    bit bist_expected_known;

    // memory BIST mode, changed only in a core reset
    bit mbist;

    // results of settled total reads, for the drop balance
    longint unsigned settled_pkts [COUNTERS];
    bit settled_read [COUNTERS];

    function new();
      for (int p = 0; p < PORTS; p++) begin
        bist_expected[p] = '0;
        bist_previous[p] = '0;
      end
      bist_previous_known = 1'b0;
      bist_fault_expected = 1'b0;
      bist_fault_previous = 1'b0;
      bist_expected_known = 1'b1;
      mbist = 1'b0;
      generation = 0;
      wipe_counters();
      wipe_ports();
      wipe_epochs(1'b1);
      in_reset = 1'b1;
      reset_release = NEVER;
      clear_end = NEVER;
      bist_running = 1'b0;
      bist_ran = 1'b0;
      bist_first = NEVER;
      bist_last = NEVER;
      bist_done_cycle = NEVER;
    endfunction

    // wiping

    function void wipe_counters();
      for (int i = 0; i < COUNTERS; i++) begin
        wiped_pkts[i] = sure_pkts[i] + maybe_pkts[i];
        wiped_bytes[i] = sure_bytes[i] + maybe_bytes[i];
        sure_pkts[i] = 0;
        sure_bytes[i] = 0;
        maybe_pkts[i] = 0;
        maybe_bytes[i] = 0;
        sure_epoch[i] = -1;
        last_epoch[i] = -1;
        event_length[i] = -1;
        same_length[i] = 1'b1;
        maybe_ports[i] = '0;
        settled_read[i] = 1'b0;
        settled_pkts[i] = 0;
      end
      either_ports = '0;
      // uncertain events whose totals are wiped may only have been dropped
      for (int p = 0; p < PORTS; p++) begin
        lost_events[p] += either_events[p];
        either_events[p] = 0;
      end
      pulses = 0;
      last_pulse = -NEVER;
      generation++;
    endfunction

    function void wipe_ports();
      for (int p = 0; p < PORTS; p++) begin
        wiped_drops_high[p] = drops_sure[p] + drops_maybe[p];
        drops_sure[p] = 0;
        drops_maybe[p] = 0;
        lost_events[p] = 0;
        ignorable_events[p] = 0;
        spacing_sure[p] = 1'b0;
        spacing_maybe[p] = 1'b0;
        last_valid[p] = -NEVER;
        last_fate[p] = FATE_IGNORED;
      end
    endfunction

    function void wipe_epochs(bit core);
      wiped_epochs_since_reset = epochs_since_reset;
      epochs = 0;
      if (core)
        epochs_since_reset = 0;
    endfunction

    // port-level happenings, in core cycles

    function void reset_asserted(longint cycle);
      in_reset = 1'b1;
      wipe_counters();
      wipe_ports();
      wipe_epochs(1'b1);
      bist_running = 1'b0;
      bist_ran = 1'b0;
      bist_done_cycle = NEVER;
      bist_first = NEVER;
      bist_last = NEVER;
      bist_previous_known = 1'b0;
      bist_fault_expected = 1'b0;
      for (int p = 0; p < PORTS; p++)
        bist_expected[p] = '0;
    endfunction

    // cycle is the first rising edge of clk_core after rst_core_n rises
    function void reset_released(longint cycle);
      in_reset = 1'b0;
      reset_release = cycle;
      clear_end = cycle + CLEAR_CYCLES;
    endfunction

    // a start whose core-side edge lies somewhere in [first, last]
    function void bist_started(longint first, longint last, logic [MACROS-1:0] expected [PORTS]);
      if (bist_running)
        return;
      bist_running = 1'b1;
      bist_ran = 1'b1;
      bist_first = first;
      bist_last = last;
      bist_done_cycle = NEVER;
      start_events.delete();
      bist_fault_previous = bist_fault_expected;
      bist_fault_expected = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        bist_previous[p] = bist_expected[p];
        bist_expected[p] = expected[p];
        if (expected[p] != '0)
          bist_fault_expected = 1'b1;
      end
      bist_previous_known = bist_expected_known;
      bist_expected_known = 1'b1;
      wipe_counters();
      wipe_epochs(1'b0);
    endfunction

    // a planted fault whose macro the bench learns from the registers
    function void bist_unknown();
      bist_expected_known = 1'b0;
      bist_fault_expected = 1'b1;
    endfunction

    function void bist_expect(logic [MACROS-1:0] found [PORTS]);
      for (int p = 0; p < PORTS; p++)
        bist_expected[p] = found[p];
      bist_expected_known = 1'b1;
    endfunction

    // The run dropped every event of the start window from its first edge
    // on. An accepted event before it went with the counters, and one that
    // the end of a reset's clear may have dropped stays uncertain.
    function string bist_finished(longint cycle);
      longint run_start;
      string message;
      bist_running = 1'b0;
      bist_done_cycle = cycle;
      run_start = cycle - BIST_START_LEAD;
      message = "";
      if (run_start < bist_first || run_start > bist_last)
        message = $sformatf("BIST run started at cycle %0d, outside its start window %0d..%0d", run_start,
                            bist_first, bist_last);
      foreach (start_events[k]) begin
        if (start_events[k].cycle >= run_start) begin
          drops_maybe[start_events[k].port]--;
          drops_sure[start_events[k].port]++;
          lost_events[start_events[k].port]--;
        end else if (!start_events[k].either) begin
          drops_maybe[start_events[k].port]--;
          lost_events[start_events[k].port]--;
        end
      end
      start_events.delete();
      return message;
    endfunction

    function void mbist_set(bit value);
      mbist = value;
    endfunction

    // fate of an event sampled at cycle, before spacing
    function fate_t window_fate(longint cycle);
      fate_t fate;
      fate = FATE_ACCEPTED;
      if (in_reset)
        return FATE_IGNORED;
      if (cycle < reset_release)
        return FATE_IGNORED;

      // The core leaves reset somewhere in the first edges after the
      // release, so an event there may be ignored as in reset.
      if (cycle < reset_release + RELEASE_EDGES)
        return FATE_IGNORED_OR_DROPPED;

      // memory clear after the core reset
      if (cycle < clear_end)
        fate = FATE_DROPPED;
      else if (cycle < clear_end + CLEAR_LATE)
        fate = FATE_EITHER;

      // memory BIST mode
      if (mbist && (fate == FATE_ACCEPTED || fate == FATE_EITHER))
        fate = FATE_DROPPED;

      // BIST run and the clear after it
      if (bist_first != NEVER) begin
        if (cycle >= bist_first && cycle <= bist_last && fate != FATE_DROPPED)
          fate = FATE_DROPPED_OR_LOST;
        else if (cycle > bist_last && cycle < bist_done_cycle + BIST_RESUME_EDGES)
          fate = FATE_DROPPED;
      end
      return fate;
    endfunction

    // fate of an event on port at cycle, spacing included
    function fate_t fate(int port, longint cycle);
      fate_t result;
      result = window_fate(cycle);
      if (result == FATE_IGNORED || result == FATE_IGNORED_OR_DROPPED)
        return result;
      if (last_valid[port] != cycle - 1 || last_fate[port] == FATE_IGNORED)
        return result;
      // the event before may have been ignored, and then this one stands
      if (last_fate[port] == FATE_IGNORED_OR_DROPPED)
        return result == FATE_ACCEPTED ? FATE_EITHER : result;
      return FATE_DROPPED;
    endfunction

    // spacing flag after an event on port at cycle with the given fate
    function void note_spacing(int port, longint cycle, fate_t result);
      if (result == FATE_IGNORED || last_valid[port] != cycle - 1 || last_fate[port] == FATE_IGNORED)
        return;
      if (result == FATE_IGNORED_OR_DROPPED || last_fate[port] == FATE_IGNORED_OR_DROPPED)
        spacing_maybe[port] = 1'b1;
      else
        spacing_sure[port] = 1'b1;
    endfunction

    function void count_drop(int port, bit sure);
      if (sure)
        drops_sure[port]++;
      else
        drops_maybe[port]++;
    endfunction

    function void add_event(int port, int id, int length, longint cycle);
      fate_t result;
      result = fate(port, cycle);
      note_spacing(port, cycle, result);
      last_valid[port] = cycle;
      last_fate[port] = result;
      case (result)
        FATE_ACCEPTED: begin
          sure_pkts[id] += 1;
          sure_bytes[id] += length;
          sure_epoch[id] = epochs;
          last_epoch[id] = epochs;
        end
        FATE_DROPPED: count_drop(port, 1'b1);
        FATE_EITHER: begin
          count_drop(port, 1'b0);
          maybe_pkts[id] += 1;
          maybe_bytes[id] += length;
          last_epoch[id] = epochs;
          maybe_ports[id][port] = 1'b1;
          either_events[port]++;
          either_ports[port] = 1'b1;
        end
        FATE_DROPPED_OR_LOST: begin
          count_drop(port, 1'b0);
          lost_events[port]++;
          start_events.push_back('{port: port, cycle: cycle, either: cycle < clear_end + CLEAR_LATE});
        end
        FATE_IGNORED_OR_DROPPED: begin
          count_drop(port, 1'b0);
          ignorable_events[port]++;
        end
        default: ;
      endcase
      if (result == FATE_ACCEPTED || result == FATE_EITHER) begin
        if (event_length[id] < 0)
          event_length[id] = length;
        else if (event_length[id] != length)
          same_length[id] = 1'b0;
      end
    endfunction

    // epoch_done seen; events of this cycle are added after this call
    function void epoch_done(longint cycle);
      int slot;
      slot = pulses % HISTORY;
      for (int i = 0; i < COUNTERS; i++) begin
        history_pkts[slot][i] = sure_pkts[i];
        history_bytes[slot][i] = sure_bytes[i];
        history_epoch[slot][i] = sure_epoch[i];
      end
      history_cycle[slot] = cycle;
      pulses++;
      last_pulse = cycle;
      epochs++;
      epochs_since_reset++;
    endfunction

    // register accesses

    function access_t begin_access(longint cycle);
      access_t access;
      access.cycle = cycle;
      access.generation = generation;
      access.pulses = pulses;
      access.epochs = epochs;
      access.epochs_since_reset = epochs_since_reset;
      for (int p = 0; p < PORTS; p++) begin
        access.drops_low[p] = drops_sure[p];
        access.spacing_low[p] = spacing_sure[p];
      end
      return access;
    endfunction

    // true when value equals some k in [low, high] modulo 2^bits
    function bit in_ring(longint value, longint low, longint high, int bits);
      longint modulus;
      modulus = longint'(1) << bits;
      if (high < low)
        return 1'b0;
      if (high - low >= modulus)
        return 1'b1;
      for (longint k = low; k <= high; k++) begin
        if (((k % modulus) + modulus) % modulus == value)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function int saturate(int value);
      return value > DROP_MAX ? DROP_MAX : value;
    endfunction

    // the status bits that are certain over [low, high], as mask and value
    function void status_known(longint low, longint high, bit settled,
                               output logic [31:0] mask, output logic [31:0] value);
      longint clear_on_low;
      longint clear_on_high;
      longint clear_off;
      mask = 32'hFF80_0000;
      value = '0;

      // bit 17, memory clear
      clear_on_low = reset_release + STATUS_MARGIN;
      clear_on_high = clear_end - STATUS_MARGIN;
      clear_off = clear_end + CLEAR_LATE + STATUS_MARGIN;
      if (bist_first != NEVER) begin
        // after a run exactly, since the access samples at one of its own cycles
        if (bist_done_cycle != NEVER) begin
          clear_on_low = bist_done_cycle + 1;
          clear_on_high = bist_done_cycle + BIST_RESUME_EDGES;
          clear_off = bist_done_cycle + BIST_RESUME_EDGES + 1;
        end else begin
          clear_on_low = NEVER;
          clear_on_high = -NEVER;
          clear_off = NEVER;
        end
      end
      if (low >= clear_on_low && high <= clear_on_high) begin
        mask[17] = 1'b1;
        value[17] = 1'b1;
      end else if (low >= clear_off && (bist_first == NEVER || high < bist_first || bist_done_cycle != NEVER)) begin
        mask[17] = 1'b1;
      end

      // bits 18 to 20, BIST
      if (!bist_ran) begin
        mask[20:18] = 3'b111;
      end else if (bist_done_cycle == NEVER) begin
        if (low > bist_last + STATUS_MARGIN) begin
          mask[19:18] = 2'b11;
          value[18] = 1'b1;
        end
      end else begin
        if (low > bist_done_cycle + STATUS_MARGIN) begin
          mask[20:19] = 2'b11;
          value[19] = 1'b1;
          value[20] = bist_fault_expected;
        end
        if (low > bist_done_cycle + CLEAR_CYCLES + BIST_CLEAR_LATE + STATUS_MARGIN)
          mask[18] = 1'b1;
        else if (low > bist_last + STATUS_MARGIN && high < bist_done_cycle - STATUS_MARGIN) begin
          mask[18] = 1'b1;
          value[18] = 1'b1;
        end
      end

      // bits 16, 21 and 22 at rest
      if (settled) begin
        mask[16] = 1'b1;
        mask[22:21] = 2'b11;
      end
    endfunction

    function string check_status(access_t access, logic [31:0] data, longint cycle, bit settled);
      logic [31:0] mask;
      logic [31:0] value;
      bit epoch_ok;
      if (access.generation != generation)
        return data[31:23] == 0 ? "" : "STATUS bits 31:23 not 0";
      status_known(access.cycle, cycle, settled, mask, value);
      if ((data & mask) != (value & mask))
        return $sformatf("STATUS 0x%08x, expected 0x%08x under mask 0x%08x", data, value, mask);

      // open or next epoch and last closed epoch from one moment
      epoch_ok = 1'b0;
      for (longint k = access.epochs; k <= epochs; k++) begin
        if (data[7:0] == k[7:0] && data[15:8] == (k == 0 ? 8'hFF : 8'(k - 1)))
          epoch_ok = 1'b1;
      end
      if (!epoch_ok)
        return $sformatf("STATUS epochs 0x%02x/0x%02x (next/last closed), expected next in %0d..%0d",
                         data[7:0], data[15:8], access.epochs, epochs);
      return "";
    endfunction

    function string check_port(int port, access_t access, logic [31:0] data, longint cycle, bit settled);
      int low;
      int high;
      bit epoch_ok;
      if (data[23:19] != 0)
        return $sformatf("PORT %0d bits 23:19 not 0: 0x%08x", port, data);
      if (data[16])
        return $sformatf("PORT %0d overflow flag set: 0x%08x", port, data);
      if (access.generation != generation) begin
        // a core reset in the access: before or after it
        if (data[15:0] > saturate(wiped_drops_high[port]) && data[15:0] > saturate(drops_sure[port] + drops_maybe[port]))
          return $sformatf("PORT %0d drops %0d over both bounds across a reset", port, data[15:0]);
        return "";
      end
      low = saturate(access.drops_low[port]);
      high = saturate(drops_sure[port] + drops_maybe[port]);
      if (data[15:0] < low || data[15:0] > high)
        return $sformatf("PORT %0d drops %0d, expected %0d..%0d", port, data[15:0], low, high);
      if (access.spacing_low[port] && !data[17])
        return $sformatf("PORT %0d spacing flag clear after a spacing error", port);
      if (!spacing_sure[port] && !spacing_maybe[port] && data[17])
        return $sformatf("PORT %0d spacing flag set with no spacing error", port);
      if (settled && data[18])
        return $sformatf("PORT %0d dirty at rest", port);

      // last swept epoch is the last closed one or the open one
      epoch_ok = 1'b0;
      for (longint k = access.epochs - 1; k <= epochs; k++) begin
        if (settled && k != epochs - 1)
          continue;
        if (data[31:24] == (k < 0 ? 8'hFF : k[7:0]))
          epoch_ok = 1'b1;
      end
      if (!epoch_ok)
        return $sformatf("PORT %0d last swept epoch 0x%02x, expected %0d..%0d%s", port, data[31:24],
                         access.epochs - 1, epochs, settled ? " (at rest, the last closed)" : "");
      return "";
    endfunction

    function string check_bist(int port, logic [31:0] data);
      if (data[31:12] != 0)
        return $sformatf("BIST %0d bits 31:12 not 0: 0x%08x", port, data);
      if (!bist_ran) begin
        if (data[11:0] != 0)
          return $sformatf("BIST %0d reads 0x%03x before any run", port, data[11:0]);
        return "";
      end
      if (bist_running || bist_done_cycle == NEVER) begin
        if (data[11:0] != bist_expected[port] && data[11:0] != 0 && !(bist_previous_known && data[11:0] == bist_previous[port]))
          return $sformatf("BIST %0d reads 0x%03x during a run", port, data[11:0]);
        return "";
      end
      if (bist_expected_known && data[11:0] != bist_expected[port])
        return $sformatf("BIST %0d reads 0x%03x, expected 0x%03x", port, data[11:0], bist_expected[port]);
      return "";
    endfunction

    // Bounds of one total over a snapshot taken in [access.cycle, cycle]. At
    // rest every accepted event is in it; otherwise at least those accepted
    // before the epoch_done pulse ahead of the last one before the request.
    function string check_total(int id, access_t access, longint cycle, bit settled,
                                longint unsigned bytes, longint unsigned pkts, logic [7:0] epoch_field,
                                bit epoch_read);
      longint unsigned low_pkts;
      longint unsigned low_bytes;
      longint unsigned high_pkts;
      longint unsigned high_bytes;
      longint low_epoch;
      longint high_epoch;
      int slot;
      string where;
      where = $sformatf("counter %0d (0x%03x)", id, id);

      high_pkts = sure_pkts[id] + maybe_pkts[id];
      high_bytes = sure_bytes[id] + maybe_bytes[id];
      low_epoch = -1;
      if (access.generation != generation) begin
        // a reset or BIST in the access: before or after it
        if (pkts == 0 && bytes == 0)
          return "";
        if (pkts <= wiped_pkts[id] && bytes <= wiped_bytes[id])
          return "";
        low_pkts = 0;
        low_bytes = 0;
      end else if (settled) begin
        low_pkts = sure_pkts[id];
        low_bytes = sure_bytes[id];
        low_epoch = sure_epoch[id];
      end else if (access.pulses >= 2) begin
        slot = (access.pulses - 2) % HISTORY;
        low_pkts = history_pkts[slot][id];
        low_bytes = history_bytes[slot][id];
        low_epoch = history_epoch[slot][id];
      end else begin
        low_pkts = 0;
        low_bytes = 0;
      end

      if (pkts < low_pkts || pkts > high_pkts)
        return $sformatf("%s packets %0d, expected %0d..%0d", where, pkts, low_pkts, high_pkts);
      if (bytes < low_bytes || bytes > high_bytes)
        return $sformatf("%s bytes %0d, expected %0d..%0d", where, bytes, low_bytes, high_bytes);
      if (same_length[id] && event_length[id] >= 0 && bytes != pkts * longint'(event_length[id]))
        return $sformatf("%s bytes %0d and packets %0d do not match its event length %0d (mixed snapshot)",
                         where, bytes, pkts, event_length[id]);

      // epoch field
      if (!epoch_read)
        return "";
      if (pkts == 0) begin
        if (epoch_field != 0)
          return $sformatf("%s epoch field 0x%02x with no packets", where, epoch_field);
        return "";
      end
      if (access.generation != generation)
        return "";
      high_epoch = epochs + 1;
      if (settled) begin
        low_epoch = last_epoch[id];
        if (!in_ring(epoch_field, low_epoch, low_epoch + 1, 8))
          return $sformatf("%s epoch field 0x%02x at rest, expected %0d or %0d", where, epoch_field,
                           low_epoch, low_epoch + 1);
        return "";
      end
      if (low_epoch < 0)
        low_epoch = 0;
      if (!in_ring(epoch_field, low_epoch, high_epoch, 8))
        return $sformatf("%s epoch field 0x%02x, expected %0d..%0d", where, epoch_field, low_epoch, high_epoch);
      return "";
    endfunction

    function void record_settled(int id, longint unsigned pkts);
      settled_pkts[id] = pkts;
      settled_read[id] = 1'b1;
    endfunction

    // Drop balance of a port whose uncertain events went to counters of its
    // own: every such event is either in a total or in the drop count.
    function string check_balance(int port, int drops);
      longint unsigned in_totals;
      if (!either_ports[port])
        return "";
      in_totals = 0;
      for (int i = 0; i < COUNTERS; i++) begin
        if (!maybe_ports[i][port])
          continue;
        if (maybe_ports[i] != (1 << port))
          return "";
        if (!settled_read[i])
          return $sformatf("port %0d: counter %0d not read at rest", port, i);
        in_totals += settled_pkts[i] - sure_pkts[i];
      end
      if (drops_sure[port] + drops_maybe[port] > DROP_MAX)
        return "";
      // events at a BIST start or a core reset release may also have been dropped
      if (in_totals + (drops - drops_sure[port]) < either_events[port]
          || in_totals + (drops - drops_sure[port]) > either_events[port] + lost_events[port] + ignorable_events[port])
        return $sformatf("port %0d: %0d uncertain events, %0d at a BIST start and %0d at a reset release, but %0d in totals and %0d extra drops",
                         port, either_events[port], lost_events[port], ignorable_events[port], in_totals,
                         drops - drops_sure[port]);
      return "";
    endfunction

    // EPOCHS counts from the core reset alone and goes on through BIST runs
    function string check_epochs(access_t access, logic [31:0] data, longint cycle);
      if (access.generation != generation) begin
        if (data == 0 || data == wiped_epochs_since_reset)
          return "";
      end
      if (data >= access.epochs_since_reset && data <= epochs_since_reset)
        return "";
      return $sformatf("EPOCHS %0d, expected %0d..%0d", data, access.epochs_since_reset, epochs_since_reset);
    endfunction

    // any read but a total
    function string check_register(int address, access_t access, logic [31:0] data, longint cycle, bit settled);
      int word;
      word = address & 'hFFFC;
      if (word == ADDR_ID)
        return data == ID_VALUE ? "" : $sformatf("ID 0x%08x", data);
      if (word == ADDR_STATUS)
        return check_status(access, data, cycle, settled);
      if (word == ADDR_CONTROL)
        return data == 0 ? "" : $sformatf("CONTROL reads 0x%08x", data);
      if (word == ADDR_EPOCHS)
        return check_epochs(access, data, cycle);
      if (word >= ADDR_PORT && word < ADDR_PORT + 4 * PORTS)
        return check_port((word - ADDR_PORT) / 4, access, data, cycle, settled);
      if (word >= ADDR_BIST && word < ADDR_BIST + 4 * PORTS)
        return check_bist((word - ADDR_BIST) / 4, data);
      if (word >= ADDR_TOTAL)
        return "total words are checked whole";
      return data == 0 ? "" : $sformatf("unmapped address 0x%04x reads 0x%08x", address, data);
    endfunction

    // sure totals, for the bench's choice of samples
    function bit touched(int id);
      return sure_pkts[id] != 0 || maybe_pkts[id] != 0;
    endfunction

  endclass

endpackage
