// Merge crossbar at the spine centre
//
// Every lane ends in a head register (S3). For each shard a round-robin
// arbiter picks one head among the lanes that can reach it, and every head
// with the same counter ID and epoch pops with it. The popped values are
// registered (S4) and summed for the shard's output queue in the next cycle.
// Key equality is computed for all head pairs in parallel with the grant, and
// a shard takes part only when its output queue has room for the result.
module merge_xbar
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // lanes from lane_in
  input  logic [NUM_LANES-1:0] lane_valid,
  output logic [NUM_LANES-1:0] lane_ready,
  input  logic [NUM_LANES-1:0][DELTA_W-1:0] lane_data,

  // merged deltas toward apply_out
  input  logic [NUM_PARTS-1:0] shard_room,
  output logic [NUM_PARTS-1:0] merged_valid,
  output logic [NUM_PARTS-1:0][INDEX_W-1:0] merged_index,
  output logic [NUM_PARTS-1:0][SUM_PKT_W-1:0] merged_pkts,
  output logic [NUM_PARTS-1:0][SUM_BYTE_W-1:0] merged_bytes,
  output logic [NUM_PARTS-1:0][EPOCH_W-1:0] merged_epoch,

  // popped lanes of the last cycle, for the in-flight count
  output logic [NUM_LANES-1:0] popped,
  output logic [NUM_LANES-1:0] popped_parity
);

  localparam int KEY_W = INDEX_W + EPOCH_W;

  // S3 heads, with the shard decoded on the way in
  logic [NUM_LANES-1:0] head_valid;
  logic [NUM_LANES-1:0] pop;
  delta_t head [NUM_LANES];
  logic [NUM_LANES-1:0][BANKS_PER_LANE+DELTA_W-1:0] lane_word;
  logic [NUM_LANES-1:0][BANKS_PER_LANE+DELTA_W-1:0] head_word;
  logic [NUM_LANES-1:0][BANKS_PER_LANE-1:0] head_target;
  logic [NUM_LANES-1:0][KEY_W-1:0] head_key;

  // lane l of every partition forms group l
  logic [DRAIN_LANES-1:0][NUM_PARTS-1:0][NUM_PARTS-1:0] key_equal;

  // arbitration
  logic [NUM_PARTS-1:0][NUM_PARTS-1:0] request;
  logic [NUM_PARTS-1:0][NUM_PARTS-1:0] grant;
  logic [NUM_PARTS-1:0][NUM_PARTS-1:0] match;
  logic [NUM_PARTS-1:0][NUM_PARTS-1:0] rr_mask;
  logic [NUM_PARTS-1:0][KEY_W-1:0] winner_key;
  logic [NUM_PARTS-1:0] any_request;

  // S4
  logic [NUM_PARTS-1:0][NUM_PARTS-1:0] s4_match;
  logic [NUM_PARTS-1:0][KEY_W-1:0] s4_key;
  logic [NUM_LANES-1:0][PART_PKT_W-1:0] s4_pkts;
  logic [NUM_LANES-1:0][PART_BYTE_W-1:0] s4_bytes;
  logic [NUM_PARTS-1:0][NUM_PARTS-1:0][SUM_PKT_W-1:0] pkt_term;
  logic [NUM_PARTS-1:0][NUM_PARTS-1:0][SUM_BYTE_W-1:0] byte_term;

  function automatic int lane_of(input int part, input int group);
    return part * DRAIN_LANES + group;
  endfunction

  function automatic logic [NUM_PARTS-1:0] first_one(input logic [NUM_PARTS-1:0] bits);
    logic [NUM_PARTS-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < NUM_PARTS; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  // S3 head registers
  for (genvar j = 0; j < NUM_LANES; j++) begin : gen_head
    for (genvar t = 0; t < BANKS_PER_LANE; t++) begin : gen_target
      assign lane_word[j][DELTA_W+t] = 32'(lane_data[j][DELTA_W-ID_W +: BANK_W]) % BANKS_PER_LANE == t;
    end
    assign lane_word[j][DELTA_W-1:0] = lane_data[j];

    spine_skid #(.WIDTH(BANKS_PER_LANE + DELTA_W)) u_head (
      .clk (clk),
      .rst (rst),
      .in_valid (lane_valid[j]),
      .in_ready (lane_ready[j]),
      .in_data (lane_word[j]),
      .out_valid (head_valid[j]),
      .out_ready (pop[j]),
      .out_data (head_word[j])
    );
    assign head[j] = delta_t'(head_word[j][DELTA_W-1:0]);
    assign head_target[j] = head_word[j][BANKS_PER_LANE+DELTA_W-1:DELTA_W];
    assign head_key[j] = {head[j].id[ID_W-1:BANK_W], head[j].epoch};
  end

  // pairwise key equality, in parallel with the grant
  for (genvar g = 0; g < DRAIN_LANES; g++) begin : gen_group
    for (genvar a = 0; a < NUM_PARTS; a++) begin : gen_a
      for (genvar b = 0; b < NUM_PARTS; b++) begin : gen_b
        assign key_equal[g][a][b] = head_key[lane_of(a, g)] == head_key[lane_of(b, g)];
      end
    end
  end

  // per shard arbitration and match
  for (genvar s = 0; s < NUM_PARTS; s++) begin : gen_shard
    localparam int G = s / BANKS_PER_LANE;

    for (genvar p = 0; p < NUM_PARTS; p++) begin : gen_request
      assign request[s][p] = shard_room[s]
                           & head_valid[lane_of(p, G)]
                           & head_target[lane_of(p, G)][s % BANKS_PER_LANE];
    end

    assign any_request[s] = |request[s];
    assign grant[s] = (|(request[s] & rr_mask[s])) ? first_one(request[s] & rr_mask[s])
                                                    : first_one(request[s]);

    always_comb begin
      winner_key[s] = '0;
      for (int a = 0; a < NUM_PARTS; a++) begin
        winner_key[s] = winner_key[s] | ({KEY_W{grant[s][a]}} & head_key[lane_of(a, G)]);
      end
      for (int b = 0; b < NUM_PARTS; b++) begin
        match[s][b] = request[s][b] & |(grant[s] & key_equal[G][b]);
      end
    end

    // round-robin pointer: lanes after the winner go first next time
    always_ff @(posedge clk) begin
      if (rst) begin
        rr_mask[s] <= '0;
      end else if (any_request[s]) begin
        for (int i = 0; i < NUM_PARTS; i++) begin
          rr_mask[s][i] <= |(grant[s] & NUM_PARTS'((1 << i) - 1));
        end
      end
    end
  end

  // pop: a head belongs to the one shard that its ID selects
  always_comb begin
    pop = '0;
    for (int s = 0; s < NUM_PARTS; s++) begin
      for (int p = 0; p < NUM_PARTS; p++) begin
        pop[lane_of(p, s / BANKS_PER_LANE)] = pop[lane_of(p, s / BANKS_PER_LANE)] | match[s][p];
      end
    end
  end

  // S4 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      merged_valid <= '0;
      popped <= '0;
    end else begin
      merged_valid <= any_request;
      popped <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_PARTS; s++) begin
      if (any_request[s]) begin
        s4_match[s] <= match[s];
        s4_key[s] <= winner_key[s];
      end
    end
    for (int j = 0; j < NUM_LANES; j++) begin
      if (pop[j]) begin
        s4_pkts[j] <= head[j].pkts;
        s4_bytes[j] <= head[j].bytes;
        popped_parity[j] <= head[j].epoch[0];
      end
    end
  end

  // carry-save sum per shard
  for (genvar s = 0; s < NUM_PARTS; s++) begin : gen_sum
    localparam int G = s / BANKS_PER_LANE;

    for (genvar p = 0; p < NUM_PARTS; p++) begin : gen_term
      assign pkt_term[s][p] = s4_match[s][p] ? SUM_PKT_W'(s4_pkts[lane_of(p, G)]) : '0;
      assign byte_term[s][p] = s4_match[s][p] ? SUM_BYTE_W'(s4_bytes[lane_of(p, G)]) : '0;
    end

    spine_sum8 #(.WIDTH(SUM_PKT_W)) u_pkt_sum (
      .term (pkt_term[s]),
      .sum (merged_pkts[s])
    );

    spine_sum8 #(.WIDTH(SUM_BYTE_W)) u_byte_sum (
      .term (byte_term[s]),
      .sum (merged_bytes[s])
    );

    assign merged_index[s] = s4_key[s][KEY_W-1:EPOCH_W];
    assign merged_epoch[s] = s4_key[s][EPOCH_W-1:0];
  end

endmodule
