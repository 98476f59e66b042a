// Port partition: counts one port's events and drains them to the spine
module firn_part
  import firn_pkg::*;
(
  // clocks and reset
  input  logic clk_core,
  input  logic clk_core_gated,
  input  logic rst_n,

  // events, outer edge
  input  logic evt_valid,
  input  logic [ID_W-1:0] evt_id,
  input  logic [LEN_W-1:0] evt_len,

  // drain lanes
  output logic [DRAIN_LANES-1:0] drain_valid,
  input  logic [DRAIN_LANES-1:0] drain_ready,
  output logic [DRAIN_LANES*DELTA_W-1:0] drain_data,

  // apply lane
  input  logic apply_valid,
  output logic apply_ready,
  input  logic [INDEX_W-1:0] apply_index,
  input  logic [SUM_PKT_W-1:0] apply_pkts,
  input  logic [SUM_BYTE_W-1:0] apply_bytes,
  input  logic [EPOCH_W-1:0] apply_epoch,
  output logic apply_done,

  // epoch and wake
  input  logic epoch_open,
  input  logic [EPOCH_W-1:0] epoch_id,
  output logic [EPOCH_W-1:0] swept_epoch,
  output logic dirty,
  output logic clk_req,

  // register read
  input  logic rd_req,
  input  logic [RD_ADDR_W-1:0] rd_addr,
  output logic rd_valid,
  output logic [RD_DATA_W-1:0] rd_data,

  // memory test
  input  logic bist_start,
  output logic bist_done,
  output logic [BIST_MACROS-1:0] bist_fail,

  // test
  input  logic test_mode,
  input  logic test_scan_en,
  input  logic test_mbist,
  input  logic [PART_SCAN_CHAINS-1:0] test_scan_in,
  output logic [PART_SCAN_CHAINS-1:0] test_scan_out
);

  // reset registers, one for each clock
  logic core_rst_n;
  logic free_rst_n;
  logic count_rst_n;
  logic memory_busy;

  always_ff @(posedge clk_core_gated) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge clk_core) begin
    free_rst_n <= rst_n;
  end

  // The counting path, lanes and apply stage are held in reset while BIST
  // or the memory clear owns the macros.
  assign count_rst_n = core_rst_n & ~memory_busy;

  // event input
  logic drop_all;
  logic pop;
  logic head_valid;
  logic [ID_W-1:0] head_id;
  logic [LEN_W-1:0] head_len;
  logic gated_busy;
  logic apply_busy;
  logic read_busy;
  logic [15:0] drop_count;
  logic spacing_error;

  assign drop_all = memory_busy | test_mbist;

  evt_in u_evt_in (
    .clk_free (clk_core),
    .rst_free_n (free_rst_n),
    .clk (clk_core_gated),
    .rst_n (core_rst_n),
    .evt_valid (evt_valid),
    .evt_id (evt_id),
    .evt_len (evt_len),
    .drop_all (drop_all),
    .pop (pop),
    .head_valid (head_valid),
    .head_id (head_id),
    .head_len (head_len),
    .gated_busy (gated_busy | memory_busy | apply_busy | read_busy),
    .clk_req (clk_req),
    .drop_count (drop_count),
    .spacing_error (spacing_error)
  );

  // epoch control
  logic open_pulse;
  logic [EPOCH_W-1:0] current_epoch;
  logic sweep_start;
  logic stamp_next;
  logic sweep_done;
  logic lanes_current;
  logic event_taken;
  logic slot_busy;
  logic lanes_busy;
  logic event_dirty;
  logic sweeping;

  part_control u_part_control (
    .clk (clk_core_gated),
    .rst_n (count_rst_n),
    .epoch_open (epoch_open),
    .epoch_id (epoch_id),
    .swept_epoch (swept_epoch),
    .dirty (event_dirty),
    .sweeping (sweeping),
    .open_pulse (open_pulse),
    .current_epoch (current_epoch),
    .sweep_start (sweep_start),
    .stamp_next (stamp_next),
    .sweep_done (sweep_done),
    .lanes_current (lanes_current),
    .event_taken (event_taken),
    .slot_busy (slot_busy),
    .lanes_busy (lanes_busy),
    .gated_busy (gated_busy)
  );

  // slot schedule
  logic phase;
  logic [NUM_BANKS-1:0] event_valid;
  logic [ROW_W-1:0] event_row;
  logic [ROW_W-1:0] held_row;
  logic [LEN_W-1:0] held_len;
  logic [NUM_BANKS*PARTIAL_W-1:0] forward_data;
  logic [PARTIAL_W-1:0] forward_update;
  logic forward_take;
  logic forward_overflow;
  logic [NUM_BANKS-1:0] window_open;
  logic [NUM_BANKS-1:0] displace;
  logic [NUM_BANKS-1:0] bank_done;
  logic [NUM_BANKS-1:0] sweep_request;
  logic [NUM_BANKS-1:0] sweep_window;
  logic [NUM_BANKS-1:0] sweep_grant;
  logic [NUM_BANKS*ROW_W-1:0] sweep_row;
  logic [NUM_BANKS*PARTIAL_W-1:0] sweep_data;
  logic [NUM_BANKS-1:0] update_valid;
  logic [NUM_BANKS*PARTIAL_W-1:0] update;
  logic [NUM_BANKS-1:0] take;
  logic [NUM_BANKS-1:0] bank_overflow;
  logic [DRAIN_LANES-1:0] room_one;
  logic [DRAIN_LANES-1:0] room_two;
  logic [DRAIN_LANES-1:0] slot_free;
  logic [DRAIN_LANES-1:0] push_valid;
  logic [DRAIN_LANES*ID_W-1:0] push_id;
  logic [DRAIN_LANES*PARTIAL_W-1:0] push_partial;
  logic [DRAIN_LANES-1:0] push_next;
  logic [DRAIN_LANES-1:0] take_valid;
  logic [DRAIN_LANES*ID_W-1:0] take_id;
  logic [DRAIN_LANES*PARTIAL_W-1:0] take_partial;
  logic [DRAIN_LANES-1:0] take_next;
  logic [DRAIN_LANES-1:0] lane_current;
  logic [DRAIN_LANES-1:0] lane_busy;

  drain_sweep u_drain_sweep (
    .clk (clk_core_gated),
    .rst_n (count_rst_n),
    .phase (phase),
    .head_valid (head_valid),
    .head_id (head_id),
    .head_len (head_len),
    .flush (memory_busy),
    .pop (pop),
    .event_taken (event_taken),
    .slot_busy (slot_busy),
    .event_valid (event_valid),
    .event_row (event_row),
    .held_row (held_row),
    .held_len (held_len),
    .forward_data (forward_data),
    .forward_update (forward_update),
    .forward_take (forward_take),
    .forward_overflow (forward_overflow),
    .window_open (window_open),
    .displace (displace),
    .sweep_request (sweep_request),
    .sweep_window (sweep_window),
    .sweep_grant (sweep_grant),
    .sweep_row (sweep_row),
    .sweep_data (sweep_data),
    .update_valid (update_valid),
    .update (update),
    .take (take),
    .stamp_next (stamp_next),
    .slot_free (slot_free),
    .room_one (room_one),
    .room_two (room_two),
    .push_valid (push_valid),
    .push_id (push_id),
    .push_partial (push_partial),
    .push_next (push_next),
    .take_valid (take_valid),
    .take_id (take_id),
    .take_partial (take_partial),
    .take_next (take_next)
  );

  assign sweep_done = &bank_done;

  // A partial found by the sweep stays nonzero until its row is cleared, so
  // the port stays dirty while the sweep runs, and after it when an event
  // arrived during the sweep.
  assign dirty = event_dirty | sweeping;

  // memory test engine and collar bus
  logic test_request;
  logic test_access;
  logic test_write;
  logic [ROW_W-1:0] test_addr;
  logic test_checker;
  logic test_flip;
  logic test_compare;
  logic fail_clear;
  logic [BIST_MACROS-1:0] collar_fail;
  logic run_active;
  logic clear_active;

  part_bist u_part_bist (
    .clk (clk_core_gated),
    .rst_n (core_rst_n),
    .bist_start (bist_start),
    .busy (memory_busy),
    .run_active (run_active),
    .clear_active (clear_active),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .test_request (test_request),
    .test_access (test_access),
    .test_write (test_write),
    .test_addr (test_addr),
    .test_checker (test_checker),
    .test_flip (test_flip),
    .test_compare (test_compare),
    .fail_clear (fail_clear),
    .collar_fail (collar_fail)
  );

  // partial banks and their collars
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    localparam int LANE = bank / BANKS_PER_LANE;
    logic mem_ce;
    logic mem_we;
    logic [ROW_W-1:0] mem_addr;
    logic [PARTIAL_W-1:0] mem_wdata;
    logic [PARTIAL_W-1:0] mem_rdata;

    partial_bank u_partial_bank (
      .clk (clk_core_gated),
      .rst_n (count_rst_n),
      .phase (phase),
      .event_valid (event_valid[bank]),
      .event_row (event_row),
      .held_row (held_row),
      .held_len (held_len),
      .forward_data (forward_data[bank * PARTIAL_W +: PARTIAL_W]),
      .forward_update (forward_update),
      .forward_take (forward_take),
      .forward_overflow (forward_overflow),
      .sweep_start (sweep_start),
      .window_open (window_open[bank]),
      .displace (displace[bank]),
      .done (bank_done[bank]),
      .sweep_request (sweep_request[bank]),
      .sweep_window (sweep_window[bank]),
      .sweep_grant (sweep_grant[bank]),
      .sweep_row (sweep_row[bank * ROW_W +: ROW_W]),
      .sweep_data (sweep_data[bank * PARTIAL_W +: PARTIAL_W]),
      .slot_free (slot_free[LANE]),
      .update_valid (update_valid[bank]),
      .update (update[bank * PARTIAL_W +: PARTIAL_W]),
      .take (take[bank]),
      .overflow (bank_overflow[bank]),
      .mem_ce (mem_ce),
      .mem_we (mem_we),
      .mem_addr (mem_addr),
      .mem_wdata (mem_wdata),
      .mem_rdata (mem_rdata)
    );

    sram_collar #(
      .REGFILE (1'b0)
    ) u_collar (
      .clk (clk_core_gated),
      .rst_n (core_rst_n),
      .func_ce (mem_ce),
      .func_addr (mem_addr),
      .func_we (mem_we),
      .func_wdata (mem_wdata),
      .func_rdata (mem_rdata),
      .test_mbist (test_mbist),
      .test_request (test_request),
      .test_access (test_access),
      .test_write (test_write),
      .test_addr (test_addr),
      .test_checker (test_checker),
      .test_flip (test_flip),
      .test_compare (test_compare),
      .fail_clear (fail_clear),
      .fail (collar_fail[bank])
    );
  end

  // drain lanes
  for (genvar lane = 0; lane < DRAIN_LANES; lane++) begin : g_lane
    drain_lane u_drain_lane (
      .clk (clk_core_gated),
      .rst_n (count_rst_n),
      .epoch_open (open_pulse),
      .current_epoch (current_epoch),
      .push_valid (push_valid[lane]),
      .push_id (push_id[lane * ID_W +: ID_W]),
      .push_partial (push_partial[lane * PARTIAL_W +: PARTIAL_W]),
      .push_next (push_next[lane]),
      .room_one (room_one[lane]),
      .room_two (room_two[lane]),
      .take_valid (take_valid[lane]),
      .take_id (take_id[lane * ID_W +: ID_W]),
      .take_partial (take_partial[lane * PARTIAL_W +: PARTIAL_W]),
      .take_next (take_next[lane]),
      .slot_free (slot_free[lane]),
      .holds_current (lane_current[lane]),
      .busy (lane_busy[lane]),
      .drain_valid (drain_valid[lane]),
      .drain_ready (drain_ready[lane]),
      .drain_data (drain_data[lane * DELTA_W +: DELTA_W])
    );
  end

  assign lanes_current = |lane_current;
  assign lanes_busy = |lane_busy;

  // sticky overflow, kept through BIST
  logic overflow_error;

  always_ff @(posedge clk_core_gated) begin
    if (!core_rst_n) begin
      overflow_error <= 1'b0;
    end else if (|bank_overflow) begin
      overflow_error <= 1'b1;
    end
  end

  // totals
  logic read_request;
  logic [INDEX_W-1:0] read_index;
  logic read_valid;
  logic [EPOCH_W+TOTAL_PKT_W+TOTAL_BYTE_W-1:0] read_word;
  logic [RF_MACROS-1:0] total_ren;
  logic [6:0] total_raddr;
  logic [RF_MACROS*64-1:0] total_rdata;
  logic [RF_MACROS-1:0] total_wen;
  logic [6:0] total_waddr;
  logic [RF_MACROS*64-1:0] total_wdata;

  total_apply u_total_apply (
    .clk (clk_core_gated),
    .rst_n (count_rst_n),
    .apply_valid (apply_valid),
    .apply_ready (apply_ready),
    .apply_index (apply_index),
    .apply_pkts (apply_pkts),
    .apply_bytes (apply_bytes),
    .apply_epoch (apply_epoch),
    .apply_done (apply_done),
    .busy (apply_busy),
    .read_request (read_request),
    .read_index (read_index),
    .read_valid (read_valid),
    .read_word (read_word),
    .macro_ren (total_ren),
    .macro_raddr (total_raddr),
    .macro_rdata (total_rdata),
    .macro_wen (total_wen),
    .macro_waddr (total_waddr),
    .macro_wdata (total_wdata)
  );

  for (genvar macro = 0; macro < RF_MACROS; macro++) begin : g_total
    sram_collar #(
      .REGFILE (1'b1)
    ) u_collar (
      .clk (clk_core_gated),
      .rst_n (core_rst_n),
      .func_ce (total_ren[macro]),
      .func_addr ({total_waddr, total_raddr}),
      .func_we (total_wen[macro]),
      .func_wdata (total_wdata[macro * 64 +: 64]),
      .func_rdata (total_rdata[macro * 64 +: 64]),
      .test_mbist (test_mbist),
      .test_request (test_request),
      .test_access (test_access),
      .test_write (test_write),
      .test_addr (test_addr),
      .test_checker (test_checker),
      .test_flip (test_flip),
      .test_compare (test_compare),
      .fail_clear (fail_clear),
      .fail (collar_fail[NUM_BANKS + macro])
    );
  end

  // register reads
  logic [17:0] port_status;

  assign port_status = {spacing_error, overflow_error, drop_count};

  reg_read u_reg_read (
    .clk (clk_core_gated),
    .rst_n (core_rst_n),
    .rd_req (rd_req),
    .rd_addr (rd_addr),
    .rd_valid (rd_valid),
    .rd_data (rd_data),
    .port_status (port_status),
    .memory_busy (memory_busy),
    .total_request (read_request),
    .total_index (read_index),
    .total_valid (read_valid),
    .total_word (read_word),
    .busy (read_busy)
  );

  // scan chains are stitched in the layout
  logic unused_test;

  assign unused_test = ^{test_mode, test_scan_en, test_scan_in, run_active, clear_active};
  assign test_scan_out = '0;

endmodule
