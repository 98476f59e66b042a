// Apply stage of the shard's 256 unified totals
//
// Merged deltas enter a two-entry input register (A1), read both macros of
// their pair (A2), add packets and bytes and set the epoch (A3), and write
// both macros from the write register (W). A delta whose total is still on
// its way to the macros takes the newer value from the sum in A3, from W, or
// from W2 which keeps the last write one more cycle, because the macros
// return the old word and the regfile returns X for a row written on the same
// edge. Register reads take a slot in the same pipeline and leave at A3
// without a write.
module total_apply
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // apply lane
  input  logic apply_valid,
  output logic apply_ready,
  input  logic [INDEX_W-1:0] apply_index,
  input  logic [SUM_PKT_W-1:0] apply_pkts,
  input  logic [SUM_BYTE_W-1:0] apply_bytes,
  input  logic [EPOCH_W-1:0] apply_epoch,
  output logic apply_done,
  output logic busy,

  // total reads for the register port
  input  logic read_request,
  input  logic [INDEX_W-1:0] read_index,
  output logic read_valid,
  output logic [EPOCH_W+TOTAL_PKT_W+TOTAL_BYTE_W-1:0] read_word,

  // total macros, entry j for macro 8 + j
  output logic [RF_MACROS-1:0] macro_ren,
  output logic [6:0] macro_raddr,
  input  logic [RF_MACROS*64-1:0] macro_rdata,
  output logic [RF_MACROS-1:0] macro_wen,
  output logic [6:0] macro_waddr,
  output logic [RF_MACROS*64-1:0] macro_wdata
);

  localparam int WORD_W = EPOCH_W + TOTAL_PKT_W + TOTAL_BYTE_W;

  typedef struct packed {
    logic [INDEX_W-1:0] index;
    logic [SUM_PKT_W-1:0] pkts;
    logic [SUM_BYTE_W-1:0] bytes;
    logic [EPOCH_W-1:0] epoch;
  } merged_t;

  // add a delta to a total; the epoch stays when it is already the next one
  function automatic logic [WORD_W-1:0] apply_delta(
    input logic [WORD_W-1:0] total,
    input logic [SUM_PKT_W-1:0] delta_pkts,
    input logic [SUM_BYTE_W-1:0] delta_bytes,
    input logic [EPOCH_W-1:0] delta_epoch,
    input logic [EPOCH_W-1:0] epoch_next
  );
    logic [EPOCH_W-1:0] epoch;
    logic [TOTAL_PKT_W-1:0] pkts;
    logic [TOTAL_BYTE_W-1:0] bytes;
    {epoch, pkts, bytes} = total;
    bytes = bytes + TOTAL_BYTE_W'(delta_bytes);
    pkts = pkts + TOTAL_PKT_W'(delta_pkts);
    if (epoch != epoch_next) begin
      epoch = delta_epoch;
    end
    return {epoch, pkts, bytes};
  endfunction

  // A1 input register
  logic head_valid;
  merged_t head;
  logic spare_valid;
  merged_t spare;
  merged_t incoming;
  logic push;
  logic pop;
  logic head_valid_next;
  logic spare_valid_next;

  // register read waiting for a slot
  logic read_pending;
  logic [INDEX_W-1:0] read_pending_index;

  // issue
  logic issue_valid;
  logic issue_read;
  logic [INDEX_W-1:0] issue_index;
  logic hit_a2;
  logic hit_a3;
  logic hit_w;

  // A2
  logic a2_valid;
  logic a2_write;
  merged_t a2;
  logic [EPOCH_W-1:0] a2_epoch_next;
  logic a2_from_a3;
  logic a2_from_w;
  logic a2_from_w2;
  logic [WORD_W-1:0] a2_read_word;

  // A3
  logic a3_valid;
  logic a3_write;
  merged_t a3;
  logic [EPOCH_W-1:0] a3_epoch_next;
  logic [WORD_W-1:0] a3_base;
  logic [WORD_W-1:0] a3_sum;

  // W and W2
  logic w_valid;
  logic [1:0] w_pair_write;
  logic [INDEX_W-1:0] w_index;
  logic [WORD_W-1:0] w_word;
  logic [WORD_W-1:0] w2_word;

  // input register, two entries
  assign incoming = '{
    index: apply_index,
    pkts: apply_pkts,
    bytes: apply_bytes,
    epoch: apply_epoch
  };
  assign push = apply_valid & apply_ready;
  assign pop = head_valid & ~read_pending;

  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (pop) begin
      head_valid_next = spare_valid | push;
      spare_valid_next = spare_valid & push;
    end else if (push) begin
      head_valid_next = 1'b1;
      spare_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      apply_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      apply_ready <= ~spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head <= spare_valid ? spare : incoming;
    end
    if (push && head_valid && !pop) begin
      spare <= incoming;
    end
  end

  // register read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_pending_index <= read_index;
    end
  end

  // issue and hazard check; a read has the slot over the input register
  assign issue_read = read_pending;
  assign issue_valid = read_pending | head_valid;
  assign issue_index = read_pending ? read_pending_index : head.index;
  assign hit_a2 = a2_valid & a2_write & (a2.index == issue_index);
  assign hit_a3 = a3_valid & a3_write & (a3.index == issue_index);
  assign hit_w = w_valid & (w_index == issue_index);

  // skip the read of a row that W writes on the same edge
  assign macro_raddr = issue_index[6:0];
  assign macro_ren[0] = issue_valid & ~hit_w & ~issue_index[7];
  assign macro_ren[1] = issue_valid & ~hit_w & ~issue_index[7];
  assign macro_ren[2] = issue_valid & ~hit_w & issue_index[7];
  assign macro_ren[3] = issue_valid & ~hit_w & issue_index[7];

  // A2: macro read, base word from A3, W, W2 or the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
      a2_write <= 1'b0;
    end else begin
      a2_valid <= issue_valid;
      a2_write <= ~issue_read;
    end
  end

  always_ff @(posedge clk) begin
    a2 <= '{index: issue_index, pkts: head.pkts, bytes: head.bytes, epoch: head.epoch};
    a2_epoch_next <= head.epoch + 1'b1;
    a2_from_a3 <= hit_a2;
    a2_from_w <= hit_a3;
    a2_from_w2 <= hit_w;
  end

  assign a2_read_word = a2.index[7] ? {macro_rdata[2*64 +: 64], macro_rdata[3*64 +: 64]}
                                    : {macro_rdata[0*64 +: 64], macro_rdata[1*64 +: 64]};

  // The delta one slot ahead is in A3 now, and its sum goes straight into
  // the base. The mux sits behind the add with an early select, because a
  // mux in front of the 64-bit add missed the clock at the slow corner.
  always_ff @(posedge clk) begin
    if (a2_from_a3) begin
      a3_base <= a3_sum;
    end else if (a2_from_w) begin
      a3_base <= w_word;
    end else if (a2_from_w2) begin
      a3_base <= w2_word;
    end else begin
      a3_base <= a2_read_word;
    end
  end

  // A3: add, epoch rule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a3_valid <= 1'b0;
      a3_write <= 1'b0;
    end else begin
      a3_valid <= a2_valid;
      a3_write <= a2_valid & a2_write;
    end
  end

  always_ff @(posedge clk) begin
    a3 <= a2;
    a3_epoch_next <= a2_epoch_next;
  end

  assign a3_sum = apply_delta(a3_base, a3.pkts, a3.bytes, a3.epoch, a3_epoch_next);

  assign read_valid = a3_valid & ~a3_write;
  assign read_word = a3_base;

  // W: write both macros of the pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_pair_write <= '0;
      apply_done <= 1'b0;
    end else begin
      w_valid <= a3_write;
      w_pair_write[0] <= a3_write & ~a3.index[7];
      w_pair_write[1] <= a3_write & a3.index[7];
      apply_done <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_index <= a3.index;
    w_word <= a3_sum;
    w2_word <= w_word;
  end

  assign macro_waddr = w_index[6:0];
  assign macro_wen = {w_pair_write[1], w_pair_write[1], w_pair_write[0], w_pair_write[0]};
  assign macro_wdata = {w_word[63:0], w_word[WORD_W-1:64], w_word[63:0], w_word[WORD_W-1:64]};

  // a delta or a read anywhere from the input register to the done pulse
  assign busy = head_valid | spare_valid | read_pending | a2_valid | a3_valid | w_valid | apply_done;

endmodule
