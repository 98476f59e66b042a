// Behavioural stand-in for firn_part, for the spine's own testbench
//
// It keeps partials and totals in arrays, sweeps on epoch_open, sends deltas
// on its lanes with random gaps, and applies merged deltas through a
// two-entry input register that the testbench can stall. Everything but the
// wake request runs on the gated clock, so a missing wake loses work and the
// testbench sees it.
module firn_part
  import firn_pkg::*;
(
  input  logic clk_core,
  input  logic clk_core_gated,
  input  logic rst_n,
  input  logic evt_valid,
  input  logic [ID_W-1:0] evt_id,
  input  logic [LEN_W-1:0] evt_len,
  output logic [DRAIN_LANES-1:0] drain_valid,
  input  logic [DRAIN_LANES-1:0] drain_ready,
  output logic [DRAIN_LANES*DELTA_W-1:0] drain_data,
  input  logic apply_valid,
  output logic apply_ready,
  input  logic [INDEX_W-1:0] apply_index,
  input  logic [SUM_PKT_W-1:0] apply_pkts,
  input  logic [SUM_BYTE_W-1:0] apply_bytes,
  input  logic [EPOCH_W-1:0] apply_epoch,
  output logic apply_done,
  input  logic epoch_open,
  input  logic [EPOCH_W-1:0] epoch_id,
  output logic [EPOCH_W-1:0] swept_epoch,
  output logic dirty,
  output logic clk_req,
  input  logic rd_req,
  input  logic [RD_ADDR_W-1:0] rd_addr,
  output logic rd_valid,
  output logic [RD_DATA_W-1:0] rd_data,
  input  logic bist_start,
  output logic bist_done,
  output logic [BIST_MACROS-1:0] bist_fail,
  input  logic test_mode,
  input  logic test_scan_en,
  input  logic test_mbist,
  input  logic [PART_SCAN_CHAINS-1:0] test_scan_in,
  output logic [PART_SCAN_CHAINS-1:0] test_scan_out
);

  // knobs
  int part_number = 0;
  int drain_gap_percent = 0;
  int apply_stall_percent = 0;
  int sweep_cycles = 256;
  int bist_cycles = 400;
  logic [BIST_MACROS-1:0] bist_pattern = '0;

  // state
  int unsigned partial_pkts [2048];
  int unsigned partial_bytes [2048];
  int partial_nonzero;
  delta_t lane_queue [DRAIN_LANES][$];
  delta_t pending_events [$];
  logic [EPOCH_W-1:0] stamp;
  logic [EPOCH_W-1:0] sweep_epoch;
  logic sweeping;
  logic sweep_ending;
  int sweep_left;
  int sweep_row;
  longint unsigned total_pkts [256];
  longint unsigned total_bytes [256];
  logic [7:0] total_epoch [256];
  int clear_left;
  int bist_left;
  logic bist_busy;

  // counts for the testbench
  longint unsigned sent_pkts [256];
  longint unsigned applied_pkts [256];
  int applies;
  int beats_sent;

  // apply pipeline: A1 two entries, then three stages to the write
  typedef struct packed {
    logic [INDEX_W-1:0] index;
    logic [SUM_PKT_W-1:0] pkts;
    logic [SUM_BYTE_W-1:0] bytes;
    logic [EPOCH_W-1:0] epoch;
  } merged_t;
  merged_t a1_head;
  merged_t a1_spare;
  logic a1_head_valid;
  logic a1_spare_valid;
  merged_t stage [3];
  logic stage_valid [3];

  // reads
  int read_wait;
  int read_beats;
  logic [127:0] read_word;

  task automatic add_event(input logic [ID_W-1:0] id, input int pkts, input int bytes);
    delta_t event_delta;
    event_delta.id = id;
    event_delta.pkts = PART_PKT_W'(pkts);
    event_delta.bytes = PART_BYTE_W'(bytes);
    event_delta.epoch = '0;
    pending_events.push_back(event_delta);
  endtask

  // one-event delta sent at once, as a partition does in a sweep window
  task automatic send_direct(input logic [ID_W-1:0] id, input int pkts, input int bytes);
    delta_t direct;
    direct.id = id;
    direct.pkts = PART_PKT_W'(pkts);
    direct.bytes = PART_BYTE_W'(bytes);
    direct.epoch = stamp;
    push_delta(direct);
  endtask

  function automatic int lane_of(input logic [ID_W-1:0] id);
    return int'(id[BANK_W-1:0]) / BANKS_PER_LANE;
  endfunction

  function automatic void push_delta(input delta_t delta);
    lane_queue[lane_of(delta.id)].push_back(delta);
    sent_pkts[delta.epoch] += delta.pkts;
  endfunction

  function automatic void take_partial(input int id);
    delta_t delta;
    if (partial_pkts[id] != 0) begin
      delta.id = ID_W'(id);
      delta.pkts = PART_PKT_W'(partial_pkts[id]);
      delta.bytes = PART_BYTE_W'(partial_bytes[id]);
      delta.epoch = stamp;
      push_delta(delta);
      partial_pkts[id] = 0;
      partial_bytes[id] = 0;
      partial_nonzero--;
    end
  endfunction

  function automatic void reset_pipeline();
    for (int l = 0; l < DRAIN_LANES; l++) begin
      lane_queue[l].delete();
    end
    pending_events.delete();
    for (int i = 0; i < 2048; i++) begin
      partial_pkts[i] = 0;
      partial_bytes[i] = 0;
    end
    partial_nonzero = 0;
    stamp = '0;
    sweep_epoch = '1;
    sweeping = 1'b0;
    sweep_ending = 1'b0;
    a1_head_valid = 1'b0;
    a1_spare_valid = 1'b0;
    for (int k = 0; k < 3; k++) begin
      stage_valid[k] = 1'b0;
    end
  endfunction

  function automatic void clear_counts();
    for (int i = 0; i < 256; i++) begin
      sent_pkts[i] = 0;
      applied_pkts[i] = 0;
    end
  endfunction

  function automatic void clear_totals();
    for (int i = 0; i < 256; i++) begin
      total_pkts[i] = 0;
      total_bytes[i] = 0;
      total_epoch[i] = 0;
    end
  endfunction

  assign test_scan_out = '0;

  // wake request on the free clock
  always_ff @(posedge clk_core) begin
    clk_req <= (pending_events.size() != 0) | sweeping | sweep_ending | (|drain_valid)
             | (lane_queue[0].size() != 0) | (lane_queue[DRAIN_LANES-1].size() != 0)
             | a1_head_valid | stage_valid[0] | stage_valid[1] | stage_valid[2] | apply_done
             | (read_wait != 0) | (read_beats != 0) | bist_busy | (clear_left != 0);
  end

  always @(posedge clk_core_gated) begin
    logic [DRAIN_LANES-1:0] transfer;
    logic pop;
    logic push;
    logic done_now;

    if (!rst_n) begin
      reset_pipeline();
      clear_totals();
      drain_valid <= '0;
      apply_ready <= 1'b0;
      apply_done <= 1'b0;
      swept_epoch <= '1;
      dirty <= 1'b0;
      rd_valid <= 1'b0;
      rd_data <= '0;
      bist_done <= 1'b0;
      bist_fail <= '0;
      bist_busy = 1'b0;
      bist_left = 0;
      clear_left = CLEAR_CYCLES;
      read_wait = 0;
      read_beats = 0;
    end else begin
      // lanes
      for (int l = 0; l < DRAIN_LANES; l++) begin
        transfer[l] = drain_valid[l] & drain_ready[l];
        if (transfer[l]) begin
          beats_sent++;
        end
      end

      // epoch open and sweep
      if (epoch_open && !bist_busy && clear_left == 0) begin
        sweep_epoch = epoch_id;
        stamp = epoch_id;
        sweeping = 1'b1;
        sweep_left = sweep_cycles;
        sweep_row = 0;
      end

      // events, held back while the memories clear
      while (pending_events.size() != 0) begin
        delta_t event_delta;
        int id;
        event_delta = pending_events.pop_front();
        id = int'(event_delta.id);
        if (bist_busy || clear_left != 0) begin
          continue;
        end
        if (partial_pkts[id] == 0) begin
          partial_nonzero++;
        end
        partial_pkts[id] += event_delta.pkts;
        partial_bytes[id] += event_delta.bytes;
        // early take well before a field fills
        if (partial_pkts[id] > 2000 || partial_bytes[id] > 500000) begin
          take_partial(id);
        end
      end

      if (sweeping) begin
        for (int k = 0; k < 8; k++) begin
          if (sweep_row < 2048) begin
            take_partial(sweep_row);
            sweep_row++;
          end
        end
        sweep_left--;
        if (sweep_left <= 0 && sweep_row >= 2048) begin
          sweeping = 1'b0;
          sweep_ending = 1'b1;
          stamp = sweep_epoch + 1'b1;
        end
      end

      // swept once the last beat of the epoch has been accepted
      if (sweep_ending) begin
        int left;
        left = 0;
        for (int l = 0; l < DRAIN_LANES; l++) begin
          foreach (lane_queue[l][k]) begin
            if (lane_queue[l][k].epoch == sweep_epoch) begin
              left++;
            end
          end
          if (drain_valid[l] && !transfer[l] && drain_data[l*DELTA_W +: EPOCH_W] == sweep_epoch) begin
            left++;
          end
        end
        if (left == 0) begin
          sweep_ending = 1'b0;
          swept_epoch <= sweep_epoch;
        end
      end

      // lane output registers
      for (int l = 0; l < DRAIN_LANES; l++) begin
        if (!drain_valid[l] || transfer[l]) begin
          if (lane_queue[l].size() != 0 && $urandom_range(99) >= drain_gap_percent) begin
            drain_valid[l] <= 1'b1;
            drain_data[l*DELTA_W +: DELTA_W] <= lane_queue[l].pop_front();
          end else begin
            drain_valid[l] <= 1'b0;
          end
        end
      end

      dirty <= (partial_nonzero != 0) | (pending_events.size() != 0);

      // apply: write stage, then the pipeline, then A1
      done_now = 1'b0;
      if (stage_valid[2]) begin
        merged_t w;
        w = stage[2];
        total_pkts[w.index] += w.pkts;
        total_bytes[w.index] += w.bytes;
        if (total_epoch[w.index] != w.epoch + 8'd1) begin
          total_epoch[w.index] = w.epoch;
        end
        applied_pkts[w.epoch] += w.pkts;
        applies++;
        done_now = 1'b1;
      end
      apply_done <= done_now;
      stage[2] = stage[1];
      stage_valid[2] = stage_valid[1];
      stage[1] = stage[0];
      stage_valid[1] = stage_valid[0];

      pop = a1_head_valid && $urandom_range(99) >= apply_stall_percent;
      push = apply_valid & apply_ready;
      stage_valid[0] = pop;
      stage[0] = a1_head;
      if (pop) begin
        a1_head = a1_spare;
        a1_head_valid = a1_spare_valid;
        a1_spare_valid = 1'b0;
      end
      if (push) begin
        merged_t incoming;
        incoming.index = apply_index;
        incoming.pkts = apply_pkts;
        incoming.bytes = apply_bytes;
        incoming.epoch = apply_epoch;
        if (!a1_head_valid) begin
          a1_head = incoming;
          a1_head_valid = 1'b1;
        end else begin
          if (a1_spare_valid) begin
            $error("apply lane overrun in partition %0d", part_number);
          end
          a1_spare = incoming;
          a1_spare_valid = 1'b1;
        end
      end
      apply_ready <= ~a1_spare_valid;

      // register reads
      if (rd_req) begin
        read_wait = 2;
        if (rd_addr[8]) begin
          read_word = {110'd0, 18'(part_number * 32'h1111 + 32'h20000)};
        end else begin
          read_word = {total_epoch[rd_addr[7:0]], 56'(total_pkts[rd_addr[7:0]]), total_bytes[rd_addr[7:0]]};
        end
      end
      if (read_wait != 0) begin
        read_wait--;
        if (read_wait == 0) begin
          read_beats = 8;
        end
      end
      if (read_beats != 0) begin
        rd_valid <= 1'b1;
        rd_data <= read_word[15:0];
        read_word = read_word >> 16;
        read_beats--;
      end else begin
        rd_valid <= 1'b0;
      end

      // BIST and memory clear
      if (bist_start && !bist_busy && clear_left == 0) begin
        bist_busy = 1'b1;
        bist_left = bist_cycles;
        bist_done <= 1'b0;
        reset_pipeline();
        swept_epoch <= '1;
        drain_valid <= '0;
        apply_ready <= 1'b0;
      end else if (bist_busy) begin
        reset_pipeline();
        drain_valid <= '0;
        apply_ready <= 1'b0;
        bist_left--;
        if (bist_left == 0) begin
          bist_busy = 1'b0;
          bist_done <= 1'b1;
          bist_fail <= bist_pattern;
          clear_left = CLEAR_CYCLES;
          clear_totals();
        end
      end else if (clear_left != 0) begin
        clear_left--;
      end
    end
  end

endmodule
