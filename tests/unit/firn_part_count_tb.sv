// Developer bench of the partition's counting path against a stand-in spine
`timescale 1ns/1ps

module firn_part_count_tb;
  import firn_pkg::*;

  localparam int COUNTERS = 1 << ID_W;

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
  logic apply_ready;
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
  int ready_percent = 70;
  bit stall_bursts = 1'b0;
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
    if (rst_n && evt_valid) begin
      if (prev_event || dut.memory_busy) begin
        expected_drops++;
        spacing_seen |= prev_event;
      end else begin
        accepted_packets[evt_id] += 1;
        accepted_bytes[evt_id] += longint'(evt_len);
      end
    end
    // events sampled on the same edge as epoch_open belong to the epoch
    if (epoch_open) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        snapshot_packets[counter] = accepted_packets[counter];
      end
    end
    prev_event <= rst_n & evt_valid;
  end

  // drain lanes, held beats and stamps
  logic [DRAIN_LANES-1:0] held_valid = '0;
  logic [DRAIN_LANES*DELTA_W-1:0] held_data;

  always @(posedge clk_core) begin
    for (int lane = 0; lane < DRAIN_LANES; lane++) begin
      delta_t beat;
      beat = drain_data[lane * DELTA_W +: DELTA_W];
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
      if (stall_bursts) begin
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
        epoch_pending = 1'b0;
        open_next();
        while (swept_epoch != EPOCH_W'(open_epoch)) begin
          @(negedge clk_core);
        end
        check_swept();
        repeat ($urandom_range(20, 4)) @(negedge clk_core);
      end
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
