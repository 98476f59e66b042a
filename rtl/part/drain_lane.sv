// Drain lane: delta queue, early-take slot and the output register
//
// Swept partials and displaced events enter a four-entry queue, early takes
// a one-entry priority slot, and the output register loads the slot first.
// Each stored delta carries one bit that says whether it belongs to the open
// epoch or the next one, and the epoch is stamped as the output register
// loads. When an epoch opens, every stored delta belongs to it.
module drain_lane
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // epoch
  input  logic epoch_open,
  input  logic [EPOCH_W-1:0] current_epoch,

  // queue
  input  logic push_valid,
  input  logic [ID_W-1:0] push_id,
  input  logic [PARTIAL_W-1:0] push_partial,
  input  logic push_next,
  output logic room_one,
  output logic room_two,

  // priority slot
  input  logic take_valid,
  input  logic [ID_W-1:0] take_id,
  input  logic [PARTIAL_W-1:0] take_partial,
  input  logic take_next,
  output logic slot_free,

  // status
  output logic holds_current,
  output logic busy,

  // output register
  output logic drain_valid,
  input  logic drain_ready,
  output logic [DELTA_W-1:0] drain_data
);

  localparam int DEPTH = 4;
  localparam int PTR_W = 2;
  localparam int ENTRY_W = ID_W + PARTIAL_W;

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_next;
  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic slot_valid;
  logic slot_next;
  logic [ENTRY_W-1:0] slot;
  logic output_next;
  logic head_valid;
  logic load;
  logic source_valid;
  logic source_next;
  logic [ENTRY_W-1:0] source;
  logic [EPOCH_W-1:0] stamp;
  logic pop;

  // queue room
  assign room_one = ~entry_valid[write_ptr];
  assign room_two = ~entry_valid[write_ptr] & ~entry_valid[write_ptr + 1'b1];
  assign head_valid = entry_valid[read_ptr];

  // output register source: slot first, then queue head
  assign load = ~drain_valid | drain_ready;
  assign source_valid = slot_valid | head_valid;
  assign source_next = slot_valid ? slot_next : entry_next[read_ptr];
  assign source = slot_valid ? slot : entry[read_ptr];
  assign stamp = source_next ? current_epoch + 1'b1 : current_epoch;
  assign pop = load & ~slot_valid & head_valid;

  // queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_next <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (epoch_open) begin
        entry_next <= '0;
      end
      if (pop) begin
        entry_valid[read_ptr] <= 1'b0;
        read_ptr <= read_ptr + 1'b1;
      end
      if (push_valid) begin
        entry_valid[write_ptr] <= 1'b1;
        entry_next[write_ptr] <= push_next & ~epoch_open;
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  // The free entry at the write pointer takes the push data in every cycle,
  // so the late push grant only sets its valid bit.
  always_ff @(posedge clk) begin
    if (room_one) begin
      entry[write_ptr] <= {push_id, push_partial};
    end
  end

  // priority slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_next <= 1'b0;
    end else begin
      if (take_valid) begin
        slot_valid <= 1'b1;
        slot_next <= take_next & ~epoch_open;
      end else begin
        if (load) begin
          slot_valid <= 1'b0;
        end
        if (epoch_open) begin
          slot_next <= 1'b0;
        end
      end
    end
  end

  // like the queue entries, a free slot takes the data in every cycle
  always_ff @(posedge clk) begin
    if (!slot_valid) begin
      slot <= {take_id, take_partial};
    end
  end

  assign slot_free = ~slot_valid;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      output_next <= 1'b0;
    end else begin
      if (load) begin
        drain_valid <= source_valid;
        output_next <= source_next & ~epoch_open;
      end else if (epoch_open) begin
        output_next <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && source_valid) begin
      drain_data <= {source, stamp};
    end
  end

  // open-epoch deltas still held
  assign holds_current = |(entry_valid & ~entry_next) | (slot_valid & ~slot_next) | (drain_valid & ~output_next);
  assign busy = |entry_valid | slot_valid | drain_valid;

endmodule
