// Read-modify-write of one 256x32 partial bank
//
// The bank works in two-cycle slots: the read half reads the word, and the
// write half adds the event and writes it back, or clears a swept row that
// holds a count. An event for the word that the bank last wrote skips the
// read, and the sweep uses that free read to pass over a zero row. In the
// bank's window slot the sweep wins and the event goes to the lane as a
// one-event delta.
module partial_bank
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic phase,

  // event of the slot, read half
  input  logic event_valid,
  input  logic [ROW_W-1:0] event_row,

  // event of the slot, held for the write half
  input  logic [ROW_W-1:0] held_row,
  input  logic [LEN_W-1:0] held_len,

  // forwarded update, worked out in the read half
  output logic [PARTIAL_W-1:0] forward_data,
  input  logic [PARTIAL_W-1:0] forward_update,
  input  logic forward_take,
  input  logic forward_overflow,

  // sweep
  input  logic sweep_start,
  input  logic window_open,
  output logic displace,
  output logic done,
  output logic sweep_request,
  output logic sweep_window,
  input  logic sweep_grant,
  output logic [ROW_W-1:0] sweep_row,
  output logic [PARTIAL_W-1:0] sweep_data,

  // update and early take
  input  logic slot_free,
  output logic update_valid,
  output logic [PARTIAL_W-1:0] update,
  output logic take,
  output logic overflow,

  // collar
  output logic mem_ce,
  output logic mem_we,
  output logic [ROW_W-1:0] mem_addr,
  output logic [PARTIAL_W-1:0] mem_wdata,
  input  logic [PARTIAL_W-1:0] mem_rdata
);

  logic [ROW_W:0] pointer;
  logic forward_valid;
  logic [ROW_W-1:0] forward_row;
  logic window;
  logic forward_hit;
  logic do_event;
  logic do_sweep;
  logic do_peek;
  logic read_event;
  logic read_ce;
  logic [ROW_W-1:0] read_addr;
  logic op_event;
  logic op_forward;
  logic op_sweep;
  logic op_peek;
  logic op_window;
  logic nonzero;
  logic clear;
  logic write_en;
  logic advance;
  logic read_update;
  logic [PARTIAL_W-1:0] read_updated;
  logic read_take;
  logic read_overflow;
  logic [PARTIAL_W-1:0] read_write_data;
  logic forward_keep;

  assign done = pointer[ROW_W];
  assign sweep_row = pointer[ROW_W-1:0];

  // read half
  assign window = event_valid & window_open & ~done;
  assign forward_hit = forward_valid & (forward_row == event_row);
  assign do_event = event_valid & ~window;
  assign do_sweep = ~done & (~event_valid | window);
  assign do_peek = do_event & forward_hit & ~done;
  assign read_event = do_event & ~forward_hit;
  assign read_ce = ~phase & (read_event | do_sweep | do_peek);
  assign read_addr = read_event ? event_row : pointer[ROW_W-1:0];
  assign displace = ~phase & window;

  // slot operation, valid in the write half only
  always_ff @(posedge clk) begin
    if (!rst_n || phase) begin
      op_event <= 1'b0;
      op_forward <= 1'b0;
      op_sweep <= 1'b0;
      op_peek <= 1'b0;
      op_window <= 1'b0;
    end else begin
      op_event <= do_event;
      op_forward <= do_event & forward_hit;
      op_sweep <= do_sweep;
      op_peek <= do_peek;
      op_window <= window;
    end
  end

  // write half
  // A partial with a count always has a nonzero packet field, so the zero
  // test looks at the 12 packet bits only to keep the write enable short.
  assign nonzero = |mem_rdata[PARTIAL_W-1:PART_BYTE_W];
  assign sweep_request = op_sweep & nonzero;
  assign sweep_window = op_window;
  assign sweep_data = mem_rdata;
  assign clear = sweep_request & sweep_grant;
  assign write_en = op_event | clear;
  assign advance = (op_sweep & (~nonzero | sweep_grant)) | (op_peek & ~nonzero);

  // The forwarded update was added in the read half, so the read data
  // alone goes through the adder and the forward select comes last.
  assign read_update = op_event & ~op_forward;

  early_take u_early_take (
    .base (mem_rdata),
    .len (held_len),
    .write_event (read_update),
    .slot_free (slot_free),
    .updated (read_updated),
    .take (read_take),
    .overflow (read_overflow),
    .write_data (read_write_data)
  );

  assign forward_keep = op_event & ~forward_take;
  assign update = op_forward ? forward_update : read_updated;
  assign take = op_forward ? (op_event & forward_take) : read_take;
  assign overflow = op_forward ? (op_event & forward_overflow) : read_overflow;
  assign mem_wdata = op_forward ? (forward_update & {PARTIAL_W{forward_keep}}) : read_write_data;
  assign update_valid = op_event;

  // memory port
  assign mem_ce = read_ce | write_en;
  assign mem_we = write_en;
  always_comb begin
    if (!phase) begin
      mem_addr = read_addr;
    end else if (op_event) begin
      mem_addr = held_row;
    end else begin
      mem_addr = pointer[ROW_W-1:0];
    end
  end

  // sweep pointer, idle at 256
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= (ROW_W + 1)'(ROWS);
    end else if (sweep_start) begin
      pointer <= '0;
    end else if (advance) begin
      pointer <= pointer + 1'b1;
    end
  end

  // forwarding of the last event write
  // A sweep clear of the forwarded row drops the forwarded value, and an
  // early take forwards the 0 that it wrote.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else if (op_event) begin
      forward_valid <= 1'b1;
    end else if (clear && forward_row == pointer[ROW_W-1:0]) begin
      forward_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_event) begin
      forward_row <= held_row;
      forward_data <= mem_wdata;
    end
  end

endmodule
