// Memory BIST start, result collection and memory clear timing
//
// A run starts the eight partition engines together, from a CONTROL write or
// a rising edge of test_bist_start. The controller waits until every
// partition has dropped the done flag of its last run and then until every
// one has raised it again, takes the 96 fault bits and times the memory clear
// that follows. The same clear timer runs after a core reset. From a start
// until its clear has ended the spine pipeline is held in reset.
module mbist_ctrl
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // starts
  input  logic test_bist_start,
  input  logic control_start,

  // partition engines, registered at the spine edge
  output logic bist_start,
  input  logic [NUM_PARTS-1:0] bist_done,
  input  logic [NUM_PARTS-1:0][BIST_MACROS-1:0] bist_fail,

  // results and status
  output logic [NUM_PARTS-1:0][BIST_MACROS-1:0] result,
  output logic finished,
  output logic fault,
  output logic running,
  output logic clearing,
  output logic settling,
  output logic busy,
  output logic hold,
  output logic starting
);

  // the spine waits a little longer than the partitions, whose clear starts
  // up to two cycles before the spine sees it begin
  localparam int CLEAR_WAIT = CLEAR_CYCLES + 4;
  localparam int CLEAR_COUNT_W = $clog2(CLEAR_WAIT + 1);

  // After a run the partitions leave their clear CLEAR_CYCLES - 1 edges
  // after the spine sees the last done flag. The count starts ahead by the
  // difference, so STATUS bit 17 falls at the edge from which they take
  // events again.
  localparam int RUN_CLEAR_START = CLEAR_WAIT - CLEAR_CYCLES + 1;

  typedef enum logic [1:0] {
    IDLE,
    DROP,
    RUN,
    CLEAR
  } state_t;

  state_t state;
  logic [CLEAR_COUNT_W-1:0] clear_count;
  logic pin_level;
  logic pin_last;
  logic pin_edge;
  logic pin_pending;
  logic start_now;

  // pin start, synchronized; a pin held high through reset starts nothing
  firn_sync #(.RESET_VALUE(1'b1)) u_start_sync (
    .clk (clk),
    .rst (rst),
    .d (test_bist_start),
    .q (pin_level)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_last <= 1'b1;
    end else begin
      pin_last <= pin_level;
    end
  end

  assign pin_edge = pin_level & ~pin_last;

  // a pin start during the clear after reset waits for its end
  assign start_now = (state == IDLE) & (control_start | pin_edge | pin_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_pending <= 1'b0;
    end else begin
      pin_pending <= (pin_edge & (state == CLEAR) & ~finished) | (pin_pending & ~start_now);
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLEAR;
      clear_count <= '0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= start_now;
      case (state)
        IDLE: begin
          if (start_now) begin
            state <= DROP;
          end
        end

        // done flags of the last run fall first
        DROP: begin
          if (bist_done == '0) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (&bist_done) begin
            state <= CLEAR;
            clear_count <= CLEAR_COUNT_W'(RUN_CLEAR_START);
          end
        end

        default: begin
          clear_count <= clear_count + 1'b1;
          if (clear_count == CLEAR_COUNT_W'(CLEAR_WAIT - 1)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // results, kept until the next run has finished
  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
      finished <= 1'b0;
      fault <= 1'b0;
    end else if (start_now) begin
      finished <= 1'b0;
    end else if (state == RUN && (&bist_done)) begin
      result <= bist_fail;
      finished <= 1'b1;
      fault <= |bist_fail;
    end
  end

  assign running = (state == DROP) | (state == RUN);
  assign clearing = state == CLEAR;
  assign hold = state != IDLE;
  assign starting = start_now;

  // the clear after a core reset, and a run with its clear
  assign settling = clearing & ~finished;
  assign busy = running | (clearing & finished);

endmodule
