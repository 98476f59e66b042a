// Epoch open and close decisions
//
// The tracker opens the current epoch when a partition is dirty or software
// has asked for one, and closes it once every partition reports that epoch
// as swept and no delta of its parity is in flight. A close moves the epoch
// number on and raises done_early, which the register beside the epoch_done
// pin takes one cycle later. The sweep reports pass a second register here,
// so they reach the close decision no sooner than the in-flight count has
// taken in the last accepted beat.
module epoch_tracker
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic hold,
  input  logic starting,

  // from the partitions, registered at the spine edge
  input  logic [NUM_PARTS-1:0][EPOCH_W-1:0] swept_epoch,
  input  logic [NUM_PARTS-1:0] dirty,
  input  logic [1:0] inflight_empty,

  // software request
  input  logic request,

  // toward the partitions and the epoch_done pin
  output logic open_pulse,
  output logic [EPOCH_W-1:0] epoch,
  output logic done_early,

  // status
  output logic is_open,
  output logic pending,
  output logic [EPOCH_W-1:0] last_closed,
  output logic [31:0] closed_count
);

  logic [NUM_PARTS-1:0][EPOCH_W-1:0] swept_seen;
  logic all_swept;
  logic open_now;
  logic close_now;
  logic for_request;

  always_ff @(posedge clk) begin
    if (rst || hold) begin
      swept_seen <= '1;
    end else begin
      swept_seen <= swept_epoch;
    end
  end

  always_comb begin
    all_swept = 1'b1;
    for (int p = 0; p < NUM_PARTS; p++) begin
      all_swept = all_swept & (swept_seen[p] == epoch);
    end
  end

  assign open_now = ~is_open & (pending | (|dirty));
  assign close_now = is_open & all_swept & inflight_empty[epoch[0]];

  // epoch state
  always_ff @(posedge clk) begin
    if (rst || hold) begin
      is_open <= 1'b0;
      epoch <= '0;
      last_closed <= '1;
      open_pulse <= 1'b0;
      done_early <= 1'b0;
    end else begin
      open_pulse <= open_now;
      done_early <= close_now;
      if (open_now) begin
        is_open <= 1'b1;
      end else if (close_now) begin
        is_open <= 1'b0;
        epoch <= epoch + 1'b1;
        last_closed <= epoch;
      end
    end
  end

  // the open epoch serves a request
  always_ff @(posedge clk) begin
    if (rst || hold) begin
      for_request <= 1'b0;
    end else if (open_now && pending) begin
      for_request <= 1'b1;
    end else if (close_now) begin
      for_request <= 1'b0;
    end
  end

  // A request stays pending through a BIST run and its memory clear, which
  // hold the epoch state in reset, and opens an epoch once they have ended.
  // A run that ends an epoch opened for a request hands the request back,
  // whether it starts in the cycle of the open or in any later one before
  // the close.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (request || (hold && for_request)) begin
      pending <= 1'b1;
    end else if (open_now && !hold && !starting) begin
      pending <= 1'b0;
    end
  end

  // closed epochs since the core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      closed_count <= '0;
    end else if (close_now && !hold) begin
      closed_count <= closed_count + 1'b1;
    end
  end

endmodule
