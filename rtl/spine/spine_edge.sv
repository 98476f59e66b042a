// Spine boundary registers facing one partition
module spine_edge
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // toward the partition
  input  logic open_pulse,
  input  logic [EPOCH_W-1:0] open_epoch,
  input  logic read_request,
  input  logic [RD_ADDR_W-1:0] read_address,
  input  logic start_bist,
  output logic epoch_open,
  output logic [EPOCH_W-1:0] epoch_id,
  output logic rd_req,
  output logic [RD_ADDR_W-1:0] rd_addr,
  output logic bist_start,

  // from the partition; its pulses last until its next clock edge
  input  logic clocked,
  input  logic [EPOCH_W-1:0] swept_epoch,
  input  logic dirty,
  input  logic apply_done,
  input  logic rd_valid,
  input  logic [RD_DATA_W-1:0] rd_data,
  input  logic bist_done,
  input  logic [BIST_MACROS-1:0] bist_fail,
  output logic [EPOCH_W-1:0] swept_seen,
  output logic dirty_seen,
  output logic done_seen,
  output logic beat_valid,
  output logic [RD_DATA_W-1:0] beat_data,
  output logic bist_done_seen,
  output logic [BIST_MACROS-1:0] bist_fail_seen
);

  // outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_open <= 1'b0;
      rd_req <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      epoch_open <= open_pulse;
      rd_req <= read_request;
      bist_start <= start_bist;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_id <= '0;
      rd_addr <= '0;
    end else begin
      if (open_pulse) begin
        epoch_id <= open_epoch;
      end
      if (read_request) begin
        rd_addr <= read_address;
      end
    end
  end

  // inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      swept_seen <= '1;
      dirty_seen <= 1'b0;
      done_seen <= 1'b0;
      beat_valid <= 1'b0;
      bist_done_seen <= 1'b0;
    end else begin
      swept_seen <= swept_epoch;
      dirty_seen <= dirty;
      done_seen <= apply_done & clocked;
      beat_valid <= rd_valid & clocked;
      bist_done_seen <= bist_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_data <= '0;
      bist_fail_seen <= '0;
    end else begin
      if (rd_valid) begin
        beat_data <= rd_data;
      end
      bist_fail_seen <= bist_fail;
    end
  end

endmodule
