// Output pipeline of one shard, from the merge to the shard partition
//
// Merged deltas enter a three-entry queue at the centre (S5), whose room the
// merge checks before it pops, so the carry-save stage never stalls. Two skid
// buffers carry them to the shard (S6 on the way, S7 beside the partition).
// A small queue keeps the epoch parity of every apply that the partition has
// taken, so that each apply_done, which comes back in order, retires the
// right in-flight count. S7 and the parity queue are loaded by the
// partition's late ready, too late for a clock gate of their own, so they sit
// behind one gate that opens while the partition is clocked or a beat is in
// S6 or S7.
module apply_out
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  // from the merge
  input  logic merged_valid,
  input  logic [INDEX_W-1:0] merged_index,
  input  logic [SUM_PKT_W-1:0] merged_pkts,
  input  logic [SUM_BYTE_W-1:0] merged_bytes,
  input  logic [EPOCH_W-1:0] merged_epoch,
  output logic room,

  // apply lane of the shard partition, taken only when it is clocked
  input  logic clocked,
  output logic apply_valid,
  input  logic apply_ready,
  output logic [INDEX_W-1:0] apply_index,
  output logic [SUM_PKT_W-1:0] apply_pkts,
  output logic [SUM_BYTE_W-1:0] apply_bytes,
  output logic [EPOCH_W-1:0] apply_epoch,
  input  logic apply_done,

  // a delta left S5 toward the partition
  output logic wake,

  // writes completed, for the in-flight count
  output logic done,
  output logic done_parity
);

  localparam int APPLY_W = INDEX_W + SUM_PKT_W + SUM_BYTE_W + EPOCH_W;
  localparam int QUEUE_DEPTH = 3;
  localparam int PARITY_DEPTH = 16;

  // S5 queue
  logic [QUEUE_DEPTH-1:0][APPLY_W-1:0] queue;
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [1:0] count;
  logic queue_pop;
  logic [APPLY_W-1:0] queue_head;

  // S6 and S7
  logic transport_ready;
  logic transport_valid;
  logic [APPLY_W-1:0] transport_data;
  logic output_ready;
  logic [APPLY_W-1:0] output_data;
  logic apply_taken;
  logic output_clk;

  // parities of applies not yet done
  logic [PARITY_DEPTH-1:0] parity;
  logic [$clog2(PARITY_DEPTH)-1:0] parity_write;
  logic [$clog2(PARITY_DEPTH)-1:0] parity_read;
  logic taken;

  // room for the beat now in S4 and one more
  assign room = (32'(count) + 32'(merged_valid)) < QUEUE_DEPTH;

  assign queue_pop = (count != 2'd0) & transport_ready;
  assign wake = queue_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
    end else begin
      if (merged_valid) begin
        write_slot <= (write_slot == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_slot + 2'd1;
      end
      if (queue_pop) begin
        read_slot <= (read_slot == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_slot + 2'd1;
      end
      count <= count + 2'(merged_valid) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (merged_valid) begin
      queue[write_slot] <= {merged_index, merged_pkts, merged_bytes, merged_epoch};
    end
  end

  // The slot index never reaches 3, but a plain queue[read_slot] would read x
  // there, so the last entry stands for it and the read is defined for
  // every index.
  always_comb begin
    case (read_slot)
      2'd0: queue_head = queue[0];
      2'd1: queue_head = queue[1];
      default: queue_head = queue[2];
    endcase
  end

  // S6 on the way to the shard
  spine_skid #(.WIDTH(APPLY_W)) u_transport (
    .clk (clk),
    .rst (rst),
    .in_valid (count != 2'd0),
    .in_ready (transport_ready),
    .in_data (queue_head),
    .out_valid (transport_valid),
    .out_ready (output_ready),
    .out_data (transport_data)
  );

  // S7 beside the shard
  firn_clock_gate u_output_gate (
    .clk (clk),
    .enable (clocked | transport_valid | apply_valid),
    .test_en (test_en),
    .gated_clk (output_clk)
  );

  spine_skid #(.WIDTH(APPLY_W)) u_output (
    .clk (output_clk),
    .rst (rst),
    .in_valid (transport_valid),
    .in_ready (output_ready),
    .in_data (transport_data),
    .out_valid (apply_valid),
    .out_ready (apply_taken),
    .out_data (output_data)
  );

  assign apply_taken = apply_ready & clocked;

  assign {apply_index, apply_pkts, apply_bytes, apply_epoch} = output_data;

  // epoch parity of every apply in the partition
  assign taken = apply_valid & apply_taken;

  always_ff @(posedge output_clk) begin
    if (rst) begin
      parity_write <= '0;
    end else if (taken) begin
      parity_write <= parity_write + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_read <= '0;
    end else if (apply_done) begin
      parity_read <= parity_read + 1'b1;
    end
  end

  always_ff @(posedge output_clk) begin
    if (taken) begin
      parity[parity_write] <= apply_epoch[0];
    end
  end

  assign done = apply_done;
  assign done_parity = parity[parity_read];

endmodule
