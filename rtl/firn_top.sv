// Firn-CAE top: eight port partitions around the merge spine
module firn_top
  import firn_pkg::*;
(
  // clocks and resets
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,

  // events, one port per partition
  input  logic evt0_valid,
  input  logic [ID_W-1:0] evt0_id,
  input  logic [LEN_W-1:0] evt0_len,
  input  logic evt1_valid,
  input  logic [ID_W-1:0] evt1_id,
  input  logic [LEN_W-1:0] evt1_len,
  input  logic evt2_valid,
  input  logic [ID_W-1:0] evt2_id,
  input  logic [LEN_W-1:0] evt2_len,
  input  logic evt3_valid,
  input  logic [ID_W-1:0] evt3_id,
  input  logic [LEN_W-1:0] evt3_len,
  input  logic evt4_valid,
  input  logic [ID_W-1:0] evt4_id,
  input  logic [LEN_W-1:0] evt4_len,
  input  logic evt5_valid,
  input  logic [ID_W-1:0] evt5_id,
  input  logic [LEN_W-1:0] evt5_len,
  input  logic evt6_valid,
  input  logic [ID_W-1:0] evt6_id,
  input  logic [LEN_W-1:0] evt6_len,
  input  logic evt7_valid,
  input  logic [ID_W-1:0] evt7_id,
  input  logic [LEN_W-1:0] evt7_len,

  // register port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // epoch
  output logic epoch_done,

  // test
  input  logic test_mode,
  input  logic test_scan_en,
  input  logic test_mbist,
  input  logic test_bist_start,
  output logic test_bist_done,
  output logic test_bist_fail,
  input  logic [TOP_SCAN_CHAINS-1:0] test_scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] test_scan_out
);


  // clocks and resets
  logic rst_reg;
  logic rst_core;
  logic core_in_reset;
  logic rst_pipe;
  logic [NUM_PARTS-1:0] part_rst_n;
  logic [NUM_PARTS-1:0] clk_gated;
  logic [NUM_PARTS-1:0] clk_free;
  logic [NUM_PARTS-1:0] wake;
  logic [NUM_PARTS-1:0] clocked;

  // partition inner edges
  logic [NUM_PARTS-1:0][DRAIN_LANES-1:0] drain_valid;
  logic [NUM_PARTS-1:0][DRAIN_LANES-1:0] drain_ready;
  logic [NUM_PARTS-1:0][DRAIN_LANES*DELTA_W-1:0] drain_data;
  logic [NUM_PARTS-1:0] apply_valid;
  logic [NUM_PARTS-1:0] apply_ready;
  logic [NUM_PARTS-1:0][INDEX_W-1:0] apply_index;
  logic [NUM_PARTS-1:0][SUM_PKT_W-1:0] apply_pkts;
  logic [NUM_PARTS-1:0][SUM_BYTE_W-1:0] apply_bytes;
  logic [NUM_PARTS-1:0][EPOCH_W-1:0] apply_epoch;
  logic [NUM_PARTS-1:0] apply_done;
  logic [NUM_PARTS-1:0] epoch_open;
  logic [NUM_PARTS-1:0][EPOCH_W-1:0] epoch_id;
  logic [NUM_PARTS-1:0][EPOCH_W-1:0] swept_epoch;
  logic [NUM_PARTS-1:0] dirty;
  logic [NUM_PARTS-1:0] clk_req;
  logic [NUM_PARTS-1:0] rd_req;
  logic [NUM_PARTS-1:0][RD_ADDR_W-1:0] rd_addr;
  logic [NUM_PARTS-1:0] rd_valid;
  logic [NUM_PARTS-1:0][RD_DATA_W-1:0] rd_data;
  logic [NUM_PARTS-1:0] bist_start;
  logic [NUM_PARTS-1:0] bist_done;
  logic [NUM_PARTS-1:0][BIST_MACROS-1:0] bist_fail;

  // registered at the spine edge
  logic [NUM_PARTS-1:0][EPOCH_W-1:0] swept_seen;
  logic [NUM_PARTS-1:0] dirty_seen;
  logic [NUM_PARTS-1:0] done_seen;
  logic [NUM_PARTS-1:0] beat_valid;
  logic [NUM_PARTS-1:0][RD_DATA_W-1:0] beat_data;
  logic [NUM_PARTS-1:0] bist_done_seen;
  logic [NUM_PARTS-1:0][BIST_MACROS-1:0] bist_fail_seen;

  // lanes
  logic [NUM_LANES-1:0] lane_valid;
  logic [NUM_LANES-1:0] lane_ready;
  logic [NUM_LANES-1:0][DELTA_W-1:0] lane_data;
  logic [NUM_LANES-1:0] accepted;
  logic [NUM_LANES-1:0] accepted_parity;

  // merge and shards
  logic [NUM_PARTS-1:0] shard_room;
  logic [NUM_PARTS-1:0] merged_valid;
  logic [NUM_PARTS-1:0][INDEX_W-1:0] merged_index;
  logic [NUM_PARTS-1:0][SUM_PKT_W-1:0] merged_pkts;
  logic [NUM_PARTS-1:0][SUM_BYTE_W-1:0] merged_bytes;
  logic [NUM_PARTS-1:0][EPOCH_W-1:0] merged_epoch;
  logic [NUM_LANES-1:0] popped;
  logic [NUM_LANES-1:0] popped_parity;
  logic [NUM_PARTS-1:0] apply_wake;
  logic [NUM_PARTS-1:0] shard_done;
  logic [NUM_PARTS-1:0] shard_done_parity;
  logic [1:0] inflight_empty;

  // epochs
  logic open_pulse;
  logic [EPOCH_W-1:0] epoch;
  logic done_early;
  logic epoch_is_open;
  logic epoch_pending;
  logic [EPOCH_W-1:0] last_closed;
  logic [31:0] closed_count;
  logic epoch_done_q;

  // register port
  logic request;
  logic command_write;
  logic [13:0] command_word;
  logic [1:0] command_data;
  logic core_ack;
  logic core_busy;
  logic [31:0] core_rdata;
  logic epoch_request;
  logic bist_request;
  logic [NUM_PARTS-1:0] read_request;
  logic [RD_ADDR_W-1:0] read_address;

  // BIST
  logic start_bist;
  logic [NUM_PARTS-1:0][BIST_MACROS-1:0] bist_result;
  logic bist_finished;
  logic bist_fault;
  logic bist_running;
  logic clearing;
  logic settling;
  logic bist_busy;
  logic hold;
  logic bist_starting;

  // resets
  rst_sync u_rst_sync (
    .clk_core (clk_core),
    .clk_reg (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n (rst_reg_n),
    .rst_reg (rst_reg),
    .rst_core (rst_core),
    .part_rst_n (part_rst_n),
    .core_in_reset (core_in_reset)
  );

  // a BIST run and every memory clear hold the delta path and epochs in reset
  assign rst_pipe = rst_core | hold;

  // partition clocks
  assign wake = apply_wake
              | read_request
              | {NUM_PARTS{start_bist}}
              | {NUM_PARTS{open_pulse}};

  clk_root u_clk_root (
    .clk (clk_core),
    .in_reset (core_in_reset),
    .test_mode (test_mode),
    .test_scan_en (test_scan_en),
    .clk_req (clk_req),
    .wake (wake),
    .clk_gated (clk_gated),
    .clk_free (clk_free),
    .clocked (clocked)
  );

  // boundary registers facing each partition
  for (genvar p = 0; p < NUM_PARTS; p++) begin : gen_edge
    spine_edge u_edge (
      .clk (clk_core),
      .rst (rst_core),
      .open_pulse (open_pulse),
      .open_epoch (epoch),
      .read_request (read_request[p]),
      .read_address (read_address),
      .start_bist (start_bist),
      .clocked (clocked[p]),
      .epoch_open (epoch_open[p]),
      .epoch_id (epoch_id[p]),
      .rd_req (rd_req[p]),
      .rd_addr (rd_addr[p]),
      .bist_start (bist_start[p]),
      .swept_epoch (swept_epoch[p]),
      .dirty (dirty[p]),
      .apply_done (apply_done[p]),
      .rd_valid (rd_valid[p]),
      .rd_data (rd_data[p]),
      .bist_done (bist_done[p]),
      .bist_fail (bist_fail[p]),
      .swept_seen (swept_seen[p]),
      .dirty_seen (dirty_seen[p]),
      .done_seen (done_seen[p]),
      .beat_valid (beat_valid[p]),
      .beat_data (beat_data[p]),
      .bist_done_seen (bist_done_seen[p]),
      .bist_fail_seen (bist_fail_seen[p])
    );
  end

  // drain lanes, lane l of partition p is lane DRAIN_LANES * p + l
  for (genvar p = 0; p < NUM_PARTS; p++) begin : gen_part_lanes
    for (genvar l = 0; l < DRAIN_LANES; l++) begin : gen_lane
      lane_in u_lane (
        .clk (clk_core),
        .rst (rst_pipe),
        .test_en (test_scan_en),
        .clocked (clocked[p]),
        .drain_valid (drain_valid[p][l]),
        .drain_ready (drain_ready[p][l]),
        .drain_data (drain_data[p][l*DELTA_W +: DELTA_W]),
        .head_valid (lane_valid[p*DRAIN_LANES+l]),
        .head_ready (lane_ready[p*DRAIN_LANES+l]),
        .head_data (lane_data[p*DRAIN_LANES+l]),
        .accepted (accepted[p*DRAIN_LANES+l]),
        .accepted_parity (accepted_parity[p*DRAIN_LANES+l])
      );
    end
  end

  // merge
  merge_xbar u_merge_xbar (
    .clk (clk_core),
    .rst (rst_pipe),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready),
    .lane_data (lane_data),
    .shard_room (shard_room),
    .merged_valid (merged_valid),
    .merged_index (merged_index),
    .merged_pkts (merged_pkts),
    .merged_bytes (merged_bytes),
    .merged_epoch (merged_epoch),
    .popped (popped),
    .popped_parity (popped_parity)
  );

  // shard output pipelines
  for (genvar s = 0; s < NUM_PARTS; s++) begin : gen_shard
    apply_out u_apply (
      .clk (clk_core),
      .rst (rst_pipe),
      .test_en (test_scan_en),
      .merged_valid (merged_valid[s]),
      .merged_index (merged_index[s]),
      .merged_pkts (merged_pkts[s]),
      .merged_bytes (merged_bytes[s]),
      .merged_epoch (merged_epoch[s]),
      .room (shard_room[s]),
      .clocked (clocked[s]),
      .apply_valid (apply_valid[s]),
      .apply_ready (apply_ready[s]),
      .apply_index (apply_index[s]),
      .apply_pkts (apply_pkts[s]),
      .apply_bytes (apply_bytes[s]),
      .apply_epoch (apply_epoch[s]),
      .apply_done (done_seen[s]),
      .wake (apply_wake[s]),
      .done (shard_done[s]),
      .done_parity (shard_done_parity[s])
    );
  end

  // in-flight counts
  inflight u_inflight (
    .clk (clk_core),
    .rst (rst_pipe),
    .accepted (accepted),
    .accepted_parity (accepted_parity),
    .popped (popped),
    .popped_parity (popped_parity),
    .merged_valid (merged_valid),
    .merged_epoch (merged_epoch),
    .done (shard_done),
    .done_parity (shard_done_parity),
    .empty (inflight_empty)
  );

  // epochs
  epoch_tracker u_epoch_tracker (
    .clk (clk_core),
    .rst (rst_core),
    .hold (hold),
    .starting (bist_starting),
    .swept_epoch (swept_seen),
    .dirty (dirty_seen),
    .inflight_empty (inflight_empty),
    .request (epoch_request),
    .open_pulse (open_pulse),
    .epoch (epoch),
    .done_early (done_early),
    .is_open (epoch_is_open),
    .pending (epoch_pending),
    .last_closed (last_closed),
    .closed_count (closed_count)
  );

  // epoch_done leaves from a register beside its pin
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      epoch_done_q <= 1'b0;
    end else begin
      epoch_done_q <= done_early;
    end
  end

  assign epoch_done = epoch_done_q;

  // register port
  reg_if u_reg_if (
    .clk (clk_reg),
    .rst (rst_reg),
    .reg_req (reg_req),
    .reg_we (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .request (request),
    .command_write (command_write),
    .command_word (command_word),
    .command_data (command_data),
    .core_ack (core_ack),
    .core_busy (core_busy),
    .core_rdata (core_rdata)
  );

  reg_core u_reg_core (
    .clk (clk_core),
    .rst (rst_core),
    .request (request),
    .command_write (command_write),
    .command_word (command_word),
    .command_data (command_data),
    .ack (core_ack),
    .busy (core_busy),
    .rdata (core_rdata),
    .epoch (epoch),
    .last_closed (last_closed),
    .epoch_is_open (epoch_is_open),
    .epoch_pending (epoch_pending),
    .closed_count (closed_count),
    .dirty (dirty_seen),
    .swept_epoch (swept_seen),
    .settling (settling),
    .clearing (clearing),
    .bist_running (bist_running),
    .bist_hold (bist_busy),
    .bist_finished (bist_finished),
    .bist_fault (bist_fault),
    .bist_result (bist_result),
    .epoch_request (epoch_request),
    .bist_request (bist_request),
    .read_request (read_request),
    .read_address (read_address),
    .beat_valid (beat_valid),
    .beat_data (beat_data)
  );

  // memory BIST
  mbist_ctrl u_mbist_ctrl (
    .clk (clk_core),
    .rst (rst_core),
    .test_bist_start (test_bist_start),
    .control_start (bist_request),
    .bist_start (start_bist),
    .bist_done (bist_done_seen),
    .bist_fail (bist_fail_seen),
    .result (bist_result),
    .finished (bist_finished),
    .fault (bist_fault),
    .running (bist_running),
    .clearing (clearing),
    .settling (settling),
    .busy (bist_busy),
    .hold (hold),
    .starting (bist_starting)
  );

  assign test_bist_done = bist_finished;
  assign test_bist_fail = bist_fault;

  // partitions
  firn_part u_part0 (
    .clk_core (clk_free[0]),
    .clk_core_gated (clk_gated[0]),
    .rst_n (part_rst_n[0]),
    .evt_valid (evt0_valid),
    .evt_id (evt0_id),
    .evt_len (evt0_len),
    .drain_valid (drain_valid[0]),
    .drain_ready (drain_ready[0]),
    .drain_data (drain_data[0]),
    .apply_valid (apply_valid[0]),
    .apply_ready (apply_ready[0]),
    .apply_index (apply_index[0]),
    .apply_pkts (apply_pkts[0]),
    .apply_bytes (apply_bytes[0]),
    .apply_epoch (apply_epoch[0]),
    .apply_done (apply_done[0]),
    .epoch_open (epoch_open[0]),
    .epoch_id (epoch_id[0]),
    .swept_epoch (swept_epoch[0]),
    .dirty (dirty[0]),
    .clk_req (clk_req[0]),
    .rd_req (rd_req[0]),
    .rd_addr (rd_addr[0]),
    .rd_valid (rd_valid[0]),
    .rd_data (rd_data[0]),
    .bist_start (bist_start[0]),
    .bist_done (bist_done[0]),
    .bist_fail (bist_fail[0]),
    .test_mode (test_mode),
    .test_scan_en (test_scan_en),
    .test_mbist (test_mbist),
    .test_scan_in (test_scan_in[7:0]),
    .test_scan_out (test_scan_out[7:0])
  );

  firn_part u_part1 (
    .clk_core (clk_free[1]),
    .clk_core_gated (clk_gated[1]),
    .rst_n (part_rst_n[1]),
    .evt_valid (evt1_valid),
    .evt_id (evt1_id),
    .evt_len (evt1_len),
    .drain_valid (drain_valid[1]),
    .drain_ready (drain_ready[1]),
    .drain_data (drain_data[1]),
    .apply_valid (apply_valid[1]),
    .apply_ready (apply_ready[1]),
    .apply_index (apply_index[1]),
    .apply_pkts (apply_pkts[1]),
    .apply_bytes (apply_bytes[1]),
    .apply_epoch (apply_epoch[1]),
    .apply_done (apply_done[1]),
    .epoch_open (epoch_open[1]),
    .epoch_id (epoch_id[1]),
    .swept_epoch (swept_epoch[1]),
    .dirty (dirty[1]),
    .clk_req (clk_req[1]),
    .rd_req (rd_req[1]),
    .rd_addr (rd_addr[1]),
    .rd_valid (rd_valid[1]),
    .rd_data (rd_data[1]),
    .bist_start (bist_start[1]),
    .bist_done (bist_done[1]),
    .bist_fail (bist_fail[1]),
    .test_mode (test_mode),
    .test_scan_en (test_scan_en),
    .test_mbist (test_mbist),
    .test_scan_in (test_scan_in[15:8]),
    .test_scan_out (test_scan_out[15:8])
  );

  firn_part u_part2 (
    .clk_core (clk_free[2]),
    .clk_core_gated (clk_gated[2]),
    .rst_n (part_rst_n[2]),
    .evt_valid (evt2_valid),
    .evt_id (evt2_id),
    .evt_len (evt2_len),
    .drain_valid (drain_valid[2]),
    .drain_ready (drain_ready[2]),
    .drain_data (drain_data[2]),
    .apply_valid (apply_valid[2]),
    .apply_ready (apply_ready[2]),
    .apply_index (apply_index[2]),
    .apply_pkts (apply_pkts[2]),
    .apply_bytes (apply_bytes[2]),
    .apply_epoch (apply_epoch[2]),
    .apply_done (apply_done[2]),
    .epoch_open (epoch_open[2]),
    .epoch_id (epoch_id[2]),
    .swept_epoch (swept_epoch[2]),
    .dirty (dirty[2]),
    .clk_req (clk_req[2]),
    .rd_req (rd_req[2]),
    .rd_addr (rd_addr[2]),
    .rd_valid (rd_valid[2]),
    .rd_data (rd_data[2]),
    .bist_start (bist_start[2]),
    .bist_done (bist_done[2]),
    .bist_fail (bist_fail[2]),
    .test_mode (test_mode),
    .test_scan_en (test_scan_en),
    .test_mbist (test_mbist),
    .test_scan_in (test_scan_in[23:16]),
    .test_scan_out (test_scan_out[23:16])
  );

  firn_part u_part3 (
    .clk_core (clk_free[3]),
    .clk_core_gated (clk_gated[3]),
    .rst_n (part_rst_n[3]),
    .evt_valid (evt3_valid),
    .evt_id (evt3_id),
    .evt_len (evt3_len),
    .drain_valid (drain_valid[3]),
    .drain_ready (drain_ready[3]),
    .drain_data (drain_data[3]),
    .apply_valid (apply_valid[3]),
    .apply_ready (apply_ready[3]),
    .apply_index (apply_index[3]),
    .apply_pkts (apply_pkts[3]),
    .apply_bytes (apply_bytes[3]),
    .apply_epoch (apply_epoch[3]),
    .apply_done (apply_done[3]),
    .epoch_open (epoch_open[3]),
    .epoch_id (epoch_id[3]),
    .swept_epoch (swept_epoch[3]),
    .dirty (dirty[3]),
    .clk_req (clk_req[3]),
    .rd_req (rd_req[3]),
    .rd_addr (rd_addr[3]),
    .rd_valid (rd_valid[3]),
    .rd_data (rd_data[3]),
    .bist_start (bist_start[3]),
    .bist_done (bist_done[3]),
    .bist_fail (bist_fail[3]),
    .test_mode (test_mode),
    .test_scan_en (test_scan_en),
    .test_mbist (test_mbist),
    .test_scan_in (test_scan_in[31:24]),
    .test_scan_out (test_scan_out[31:24])
  );

  firn_part u_part4 (
    .clk_core (clk_free[4]),
    .clk_core_gated (clk_gated[4]),
    .rst_n (part_rst_n[4]),
    .evt_valid (evt4_valid),
    .evt_id (evt4_id),
    .evt_len (evt4_len),
    .drain_valid (drain_valid[4]),
    .drain_ready (drain_ready[4]),
    .drain_data (drain_data[4]),
    .apply_valid (apply_valid[4]),
    .apply_ready (apply_ready[4]),
    .apply_index (apply_index[4]),
    .apply_pkts (apply_pkts[4]),
    .apply_bytes (apply_bytes[4]),
    .apply_epoch (apply_epoch[4]),
    .apply_done (apply_done[4]),
    .epoch_open (epoch_open[4]),
    .epoch_id (epoch_id[4]),
    .swept_epoch (swept_epoch[4]),
    .dirty (dirty[4]),
    .clk_req (clk_req[4]),
    .rd_req (rd_req[4]),
    .rd_addr (rd_addr[4]),
    .rd_valid (rd_valid[4]),
    .rd_data (rd_data[4]),
    .bist_start (bist_start[4]),
    .bist_done (bist_done[4]),
    .bist_fail (bist_fail[4]),
    .test_mode (test_mode),
    .test_scan_en (test_scan_en),
    .test_mbist (test_mbist),
    .test_scan_in (test_scan_in[39:32]),
    .test_scan_out (test_scan_out[39:32])
  );

  firn_part u_part5 (
    .clk_core (clk_free[5]),
    .clk_core_gated (clk_gated[5]),
    .rst_n (part_rst_n[5]),
    .evt_valid (evt5_valid),
    .evt_id (evt5_id),
    .evt_len (evt5_len),
    .drain_valid (drain_valid[5]),
    .drain_ready (drain_ready[5]),
    .drain_data (drain_data[5]),
    .apply_valid (apply_valid[5]),
    .apply_ready (apply_ready[5]),
    .apply_index (apply_index[5]),
    .apply_pkts (apply_pkts[5]),
    .apply_bytes (apply_bytes[5]),
    .apply_epoch (apply_epoch[5]),
    .apply_done (apply_done[5]),
    .epoch_open (epoch_open[5]),
    .epoch_id (epoch_id[5]),
    .swept_epoch (swept_epoch[5]),
    .dirty (dirty[5]),
    .clk_req (clk_req[5]),
    .rd_req (rd_req[5]),
    .rd_addr (rd_addr[5]),
    .rd_valid (rd_valid[5]),
    .rd_data (rd_data[5]),
    .bist_start (bist_start[5]),
    .bist_done (bist_done[5]),
    .bist_fail (bist_fail[5]),
    .test_mode (test_mode),
    .test_scan_en (test_scan_en),
    .test_mbist (test_mbist),
    .test_scan_in (test_scan_in[47:40]),
    .test_scan_out (test_scan_out[47:40])
  );

  firn_part u_part6 (
    .clk_core (clk_free[6]),
    .clk_core_gated (clk_gated[6]),
    .rst_n (part_rst_n[6]),
    .evt_valid (evt6_valid),
    .evt_id (evt6_id),
    .evt_len (evt6_len),
    .drain_valid (drain_valid[6]),
    .drain_ready (drain_ready[6]),
    .drain_data (drain_data[6]),
    .apply_valid (apply_valid[6]),
    .apply_ready (apply_ready[6]),
    .apply_index (apply_index[6]),
    .apply_pkts (apply_pkts[6]),
    .apply_bytes (apply_bytes[6]),
    .apply_epoch (apply_epoch[6]),
    .apply_done (apply_done[6]),
    .epoch_open (epoch_open[6]),
    .epoch_id (epoch_id[6]),
    .swept_epoch (swept_epoch[6]),
    .dirty (dirty[6]),
    .clk_req (clk_req[6]),
    .rd_req (rd_req[6]),
    .rd_addr (rd_addr[6]),
    .rd_valid (rd_valid[6]),
    .rd_data (rd_data[6]),
    .bist_start (bist_start[6]),
    .bist_done (bist_done[6]),
    .bist_fail (bist_fail[6]),
    .test_mode (test_mode),
    .test_scan_en (test_scan_en),
    .test_mbist (test_mbist),
    .test_scan_in (test_scan_in[55:48]),
    .test_scan_out (test_scan_out[55:48])
  );

  firn_part u_part7 (
    .clk_core (clk_free[7]),
    .clk_core_gated (clk_gated[7]),
    .rst_n (part_rst_n[7]),
    .evt_valid (evt7_valid),
    .evt_id (evt7_id),
    .evt_len (evt7_len),
    .drain_valid (drain_valid[7]),
    .drain_ready (drain_ready[7]),
    .drain_data (drain_data[7]),
    .apply_valid (apply_valid[7]),
    .apply_ready (apply_ready[7]),
    .apply_index (apply_index[7]),
    .apply_pkts (apply_pkts[7]),
    .apply_bytes (apply_bytes[7]),
    .apply_epoch (apply_epoch[7]),
    .apply_done (apply_done[7]),
    .epoch_open (epoch_open[7]),
    .epoch_id (epoch_id[7]),
    .swept_epoch (swept_epoch[7]),
    .dirty (dirty[7]),
    .clk_req (clk_req[7]),
    .rd_req (rd_req[7]),
    .rd_addr (rd_addr[7]),
    .rd_valid (rd_valid[7]),
    .rd_data (rd_data[7]),
    .bist_start (bist_start[7]),
    .bist_done (bist_done[7]),
    .bist_fail (bist_fail[7]),
    .test_mode (test_mode),
    .test_scan_en (test_scan_en),
    .test_mbist (test_mbist),
    .test_scan_in (test_scan_in[63:56]),
    .test_scan_out (test_scan_out[63:56])
  );

  // spine chains are stitched in the layout
  assign test_scan_out[TOP_SCAN_CHAINS-1:NUM_PARTS*PART_SCAN_CHAINS] = '0;

endmodule
