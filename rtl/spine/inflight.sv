// In-flight delta counts, one for each epoch parity
//
// A delta counts from its acceptance at S1 until the apply_done of the apply
// that carries it. A merge of k deltas retires k - 1 of them, which is the
// number of popped lanes less the number of shards that took a result. The
// changes of one cycle are first summed per parity and registered, then
// added to the counts, so an acceptance shows in the count three cycles
// after it happened.
module inflight
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // acceptance at S1, registered beside each partition
  input  logic [NUM_LANES-1:0] accepted,
  input  logic [NUM_LANES-1:0] accepted_parity,

  // merges of the last cycle
  input  logic [NUM_LANES-1:0] popped,
  input  logic [NUM_LANES-1:0] popped_parity,
  input  logic [NUM_PARTS-1:0] merged_valid,
  input  logic [NUM_PARTS-1:0][EPOCH_W-1:0] merged_epoch,

  // completed writes
  input  logic [NUM_PARTS-1:0] done,
  input  logic [NUM_PARTS-1:0] done_parity,

  output logic [1:0] empty
);

  localparam int COUNT_W = 9;
  localparam int LANE_SUM_W = $clog2(NUM_LANES + 1);
  localparam int PART_SUM_W = $clog2(NUM_PARTS + 1);

  logic [1:0][LANE_SUM_W-1:0] accepted_next;
  logic [1:0][LANE_SUM_W-1:0] popped_next;
  logic [1:0][PART_SUM_W-1:0] merged_next;
  logic [1:0][PART_SUM_W-1:0] done_next;
  logic [1:0][LANE_SUM_W-1:0] accepted_sum;
  logic [1:0][LANE_SUM_W-1:0] popped_sum;
  logic [1:0][PART_SUM_W-1:0] merged_sum;
  logic [1:0][PART_SUM_W-1:0] done_sum;
  logic [1:0][COUNT_W-1:0] count;

  // per-cycle sums
  always_comb begin
    for (int par = 0; par < 2; par++) begin
      accepted_next[par] = '0;
      popped_next[par] = '0;
      merged_next[par] = '0;
      done_next[par] = '0;
      for (int j = 0; j < NUM_LANES; j++) begin
        accepted_next[par] = accepted_next[par] + LANE_SUM_W'(accepted[j] && accepted_parity[j] == par[0]);
        popped_next[par] = popped_next[par] + LANE_SUM_W'(popped[j] && popped_parity[j] == par[0]);
      end
      for (int s = 0; s < NUM_PARTS; s++) begin
        merged_next[par] = merged_next[par] + PART_SUM_W'(merged_valid[s] && merged_epoch[s][0] == par[0]);
        done_next[par] = done_next[par] + PART_SUM_W'(done[s] && done_parity[s] == par[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_sum <= '0;
      popped_sum <= '0;
      merged_sum <= '0;
      done_sum <= '0;
    end else begin
      accepted_sum <= accepted_next;
      popped_sum <= popped_next;
      merged_sum <= merged_next;
      done_sum <= done_next;
    end
  end

  // counts
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      for (int par = 0; par < 2; par++) begin
        count[par] <= count[par]
                    + COUNT_W'(accepted_sum[par])
                    + COUNT_W'(merged_sum[par])
                    - COUNT_W'(popped_sum[par])
                    - COUNT_W'(done_sum[par]);
      end
    end
  end

  assign empty[0] = count[0] == '0;
  assign empty[1] = count[1] == '0;

endmodule
