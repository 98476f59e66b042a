// Event capture and wake queue
//
// Events are registered at the port and then held in a four-entry queue on
// the free clock, so the port can keep sending while the gated clock wakes
// up. The
// read pointer runs on the gated clock, and both clocks leave one root, so
// the pointers are compared without synchronizers. An event right after
// another, during a memory clear or BIST, or into a full queue is dropped and
// counted.
module evt_in
  import firn_pkg::*;
(
  input  logic clk_free,
  input  logic rst_free_n,
  input  logic clk,
  input  logic rst_n,

  // event port
  input  logic evt_valid,
  input  logic [ID_W-1:0] evt_id,
  input  logic [LEN_W-1:0] evt_len,

  // queue head, gated clock
  input  logic drop_all,
  input  logic pop,
  output logic head_valid,
  output logic [ID_W-1:0] head_id,
  output logic [LEN_W-1:0] head_len,

  // wake and port status
  input  logic gated_busy,
  output logic clk_req,
  output logic [15:0] drop_count,
  output logic spacing_error
);

  localparam int DEPTH = 4;
  localparam int PTR_W = 3;

  logic capture_valid;
  logic [ID_W-1:0] capture_id;
  logic [LEN_W-1:0] capture_len;
  logic prev_valid;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [ID_W-1:0] entry_id [DEPTH];
  logic [LEN_W-1:0] entry_len [DEPTH];
  logic queue_full;
  logic accept;
  logic drop;

  // port capture
  // The event port is registered before any logic, so that hold padding
  // for the outer edge lands on these flops alone.
  always_ff @(posedge clk_free) begin
    if (!rst_free_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= evt_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    capture_id <= evt_id;
    capture_len <= evt_len;
  end

  // admission
  assign queue_full = (write_ptr[1:0] == read_ptr[1:0]) & (write_ptr[2] != read_ptr[2]);
  assign accept = capture_valid & ~prev_valid & ~drop_all & ~queue_full;
  assign drop = capture_valid & ~accept;
  assign head_valid = write_ptr != read_ptr;

  // free clock side
  always_ff @(posedge clk_free) begin
    if (!rst_free_n) begin
      prev_valid <= 1'b0;
      write_ptr <= '0;
      clk_req <= 1'b0;
    end else begin
      prev_valid <= capture_valid;
      if (accept) begin
        write_ptr <= write_ptr + 1'b1;
      end
      clk_req <= accept | head_valid | gated_busy;
    end
  end

  always_ff @(posedge clk_free) begin
    if (accept) begin
      entry_id[write_ptr[1:0]] <= capture_id;
      entry_len[write_ptr[1:0]] <= capture_len;
    end
  end

  // drop count and spacing flag
  always_ff @(posedge clk_free) begin
    if (!rst_free_n) begin
      drop_count <= '0;
      spacing_error <= 1'b0;
    end else begin
      if (drop && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 1'b1;
      end
      if (capture_valid && prev_valid) begin
        spacing_error <= 1'b1;
      end
    end
  end

  // gated clock side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (pop) begin
      read_ptr <= read_ptr + 1'b1;
    end
  end

  assign head_id = entry_id[read_ptr[1:0]];
  assign head_len = entry_len[read_ptr[1:0]];

endmodule
