// Slot schedule of the partial banks and the pushes into the drain lanes
//
// All banks work in step in two-cycle slots, and the event register feeds at
// most one event a slot, which matches the port's rate. An event for a
// forwarded word is added here in the read half, one adder for all banks.
// Each bank gets a window slot in every four, which opens only while its lane
// has room for the displaced event and the swept partial. Outside the window,
// banks that read a count compete for the lane's one push in the write half,
// and a bank that loses reads the row again later.
module drain_sweep
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic phase,

  // queue head
  input  logic head_valid,
  input  logic [ID_W-1:0] head_id,
  input  logic [LEN_W-1:0] head_len,
  input  logic flush,
  output logic pop,
  output logic event_taken,
  output logic slot_busy,

  // banks
  output logic [NUM_BANKS-1:0] event_valid,
  output logic [ROW_W-1:0] event_row,
  output logic [ROW_W-1:0] held_row,
  output logic [LEN_W-1:0] held_len,
  input  logic [NUM_BANKS*PARTIAL_W-1:0] forward_data,
  output logic [PARTIAL_W-1:0] forward_update,
  output logic forward_take,
  output logic forward_overflow,
  output logic [NUM_BANKS-1:0] window_open,
  input  logic [NUM_BANKS-1:0] displace,
  input  logic [NUM_BANKS-1:0] sweep_request,
  input  logic [NUM_BANKS-1:0] sweep_window,
  output logic [NUM_BANKS-1:0] sweep_grant,
  input  logic [NUM_BANKS*ROW_W-1:0] sweep_row,
  input  logic [NUM_BANKS*PARTIAL_W-1:0] sweep_data,
  input  logic [NUM_BANKS-1:0] update_valid,
  input  logic [NUM_BANKS*PARTIAL_W-1:0] update,
  input  logic [NUM_BANKS-1:0] take,

  // lanes
  input  logic stamp_next,
  input  logic [DRAIN_LANES-1:0] slot_free,
  input  logic [DRAIN_LANES-1:0] room_one,
  input  logic [DRAIN_LANES-1:0] room_two,
  output logic [DRAIN_LANES-1:0] push_valid,
  output logic [DRAIN_LANES*ID_W-1:0] push_id,
  output logic [DRAIN_LANES*PARTIAL_W-1:0] push_partial,
  output logic [DRAIN_LANES-1:0] push_next,
  output logic [DRAIN_LANES-1:0] take_valid,
  output logic [DRAIN_LANES*ID_W-1:0] take_id,
  output logic [DRAIN_LANES*PARTIAL_W-1:0] take_partial,
  output logic [DRAIN_LANES-1:0] take_next
);

  logic [1:0] slot_count;
  logic event_ready;
  logic [ID_W-1:0] event_id;
  logic [LEN_W-1:0] event_len;
  logic [BANK_W-1:0] event_bank;
  logic [NUM_BANKS-1:0] event_select;
  logic [BANK_W-1:0] held_bank;
  logic held_valid;
  logic head_event;
  logic [PARTIAL_W-1:0] one_event;
  logic [PARTIAL_W-1:0] forward_base;
  logic forward_slot_free;
  logic [PARTIAL_W-1:0] forward_sum;
  logic forward_sum_take;
  logic forward_sum_overflow;
  logic [PARTIAL_W-1:0] unused_forward_write;

  // slot phase and window turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      slot_count <= '0;
    end else begin
      phase <= ~phase;
      if (phase) begin
        slot_count <= slot_count + 1'b1;
      end
    end
  end

  // queue head into the event register in the write half; the memory clear
  // empties the queue
  assign pop = head_valid & (phase | flush);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_ready <= 1'b0;
    end else begin
      event_ready <= head_valid & phase;
    end
  end

  // The bank is also kept one-hot, so that the bank decode and the forward
  // mux of the read half select straight from flops.
  always_ff @(posedge clk) begin
    if (head_valid && phase) begin
      event_id <= head_id;
      event_len <= head_len;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        event_select[bank] <= head_id[BANK_W-1:0] == BANK_W'(bank);
      end
    end
  end

  assign head_event = event_ready & ~phase;
  assign event_taken = head_event;
  assign event_bank = event_id[BANK_W-1:0];
  assign event_row = event_id[ID_W-1:BANK_W];

  assign event_valid = event_select & {NUM_BANKS{head_event}};

  // event fields for the write half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= head_event;
    end
  end

  always_ff @(posedge clk) begin
    if (head_event) begin
      held_row <= event_row;
      held_bank <= event_bank;
      held_len <= event_len;
    end
  end

  assign slot_busy = held_valid | event_ready;

  // forwarded update of the event's bank
  // The slot can only be emptied between the two halves, so a slot seen
  // free here is still free when the bank writes.
  always_comb begin
    forward_base = '0;
    forward_slot_free = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (event_select[bank]) begin
        forward_base = forward_base | forward_data[bank * PARTIAL_W +: PARTIAL_W];
        forward_slot_free = forward_slot_free | slot_free[bank / BANKS_PER_LANE];
      end
    end
  end

  early_take u_forward_take (
    .base (forward_base),
    .len (event_len),
    .write_event (1'b1),
    .slot_free (forward_slot_free),
    .updated (forward_sum),
    .take (forward_sum_take),
    .overflow (forward_sum_overflow),
    .write_data (unused_forward_write)
  );

  always_ff @(posedge clk) begin
    if (head_event) begin
      forward_update <= forward_sum;
      forward_take <= forward_sum_take;
      forward_overflow <= forward_sum_overflow;
    end
  end

  // windows
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_window
    localparam int LANE = bank / BANKS_PER_LANE;
    assign window_open[bank] = (slot_count == 2'(bank % 4)) & room_two[LANE];
  end

  // one-event delta of a displaced event
  assign one_event = {PART_PKT_W'(1), {(PART_BYTE_W - LEN_W){1'b0}}, event_len};

  for (genvar lane = 0; lane < DRAIN_LANES; lane++) begin : g_lane
    localparam int FIRST = lane * BANKS_PER_LANE;
    logic [BANKS_PER_LANE-1:0] request;
    logic [BANKS_PER_LANE-1:0] window;
    logic [BANKS_PER_LANE-1:0] grant;
    logic window_request;
    logic displaced;
    logic swept;
    logic [ID_W-1:0] swept_id;
    logic [PARTIAL_W-1:0] swept_partial;
    logic [PARTIAL_W-1:0] taken_partial;

    assign request = sweep_request[FIRST +: BANKS_PER_LANE];
    assign window = sweep_window[FIRST +: BANKS_PER_LANE];
    assign window_request = |(request & window);

    // write-half push: the window bank first, then the lowest bank
    always_comb begin
      logic lower;
      lower = 1'b0;
      for (int index = 0; index < BANKS_PER_LANE; index++) begin
        grant[index] = room_one[lane] & request[index] & (window[index] | (~window_request & ~lower));
        lower = lower | request[index];
      end
    end

    assign sweep_grant[FIRST +: BANKS_PER_LANE] = grant;
    assign swept = |grant;

    always_comb begin
      swept_id = '0;
      swept_partial = '0;
      taken_partial = '0;
      for (int index = 0; index < BANKS_PER_LANE; index++) begin
        if (grant[index]) begin
          swept_id = {sweep_row[(FIRST + index) * ROW_W +: ROW_W], BANK_W'(FIRST + index)};
          swept_partial = sweep_data[(FIRST + index) * PARTIAL_W +: PARTIAL_W];
        end
        if (update_valid[FIRST + index]) begin
          taken_partial = update[(FIRST + index) * PARTIAL_W +: PARTIAL_W];
        end
      end
    end

    // read half pushes the displaced event, write half the swept partial
    assign displaced = |displace[FIRST +: BANKS_PER_LANE];
    assign push_valid[lane] = phase ? swept : displaced;
    assign push_id[lane * ID_W +: ID_W] = phase ? swept_id : event_id;
    assign push_partial[lane * PARTIAL_W +: PARTIAL_W] = phase ? swept_partial : one_event;
    assign push_next[lane] = ~phase & stamp_next;

    // early take into the lane's priority slot
    assign take_valid[lane] = |take[FIRST +: BANKS_PER_LANE];
    assign take_id[lane * ID_W +: ID_W] = {held_row, held_bank};
    assign take_partial[lane * PARTIAL_W +: PARTIAL_W] = taken_partial;
    assign take_next[lane] = stamp_next;
  end

endmodule
