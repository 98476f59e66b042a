// March C- engine and memory clear for the twelve collars of a partition
//
// The engine drives one shared bus to all twelve collars and steps through
// 256 addresses, one read or write a cycle, for March C- with a solid and then
// a checkerboard background. The two-port macros have 128 rows and take part
// in the low half only. After the March it latches the collars' fail flags,
// then writes 0 to every row, which is also all it does after a core reset.
module part_bist
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // control
  input  logic bist_start,
  output logic busy,
  output logic run_active,
  output logic clear_active,
  output logic bist_done,
  output logic [BIST_MACROS-1:0] bist_fail,

  // collar bus
  output logic test_request,
  output logic test_access,
  output logic test_write,
  output logic [ROW_W-1:0] test_addr,
  output logic test_checker,
  output logic test_flip,
  output logic test_compare,
  output logic fail_clear,
  input  logic [BIST_MACROS-1:0] collar_fail
);

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    SETTLE,
    CLEAR
  } state_t;

  // March C- elements
  localparam logic [2:0] ELEMENT_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_R0_W1_UP = 3'd1;
  localparam logic [2:0] ELEMENT_R1_W0_UP = 3'd2;
  localparam logic [2:0] ELEMENT_R0_W1_DOWN = 3'd3;
  localparam logic [2:0] ELEMENT_R1_W0_DOWN = 3'd4;
  localparam logic [2:0] ELEMENT_R0 = 3'd5;

  state_t state;
  logic start_q;
  logic checkerboard;
  logic [2:0] element;
  logic phase;
  logic [ROW_W-1:0] count;
  logic [1:0] settle;

  logic element_down;
  logic element_pair;
  logic op_write;
  logic op_invert;
  logic [ROW_W-1:0] op_addr;
  logic row_done;
  logic last_row;

  // current operation
  assign element_down = (element == ELEMENT_R0_W1_DOWN) || (element == ELEMENT_R1_W0_DOWN);
  assign element_pair = (element != ELEMENT_W0) && (element != ELEMENT_R0);
  assign op_write = element_pair ? phase : (element == ELEMENT_W0);
  assign op_addr = element_down ? ~count : count;
  assign row_done = ~element_pair | phase;
  assign last_row = &count;

  always_comb begin
    if (op_write) begin
      op_invert = (element == ELEMENT_R0_W1_UP) || (element == ELEMENT_R0_W1_DOWN);
    end else begin
      op_invert = (element == ELEMENT_R1_W0_UP) || (element == ELEMENT_R1_W0_DOWN);
    end
  end

  // start request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= bist_start;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      checkerboard <= 1'b0;
      element <= ELEMENT_W0;
      phase <= 1'b0;
      count <= '0;
      settle <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_q) begin
            state <= MARCH;
            checkerboard <= 1'b0;
            element <= ELEMENT_W0;
            phase <= 1'b0;
            count <= '0;
          end
        end

        MARCH: begin
          if (!row_done) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            count <= count + 1'b1;
            if (last_row) begin
              if (element != ELEMENT_R0) begin
                element <= element + 1'b1;
              end else if (!checkerboard) begin
                element <= ELEMENT_W0;
                checkerboard <= 1'b1;
              end else begin
                state <= SETTLE;
                settle <= '0;
              end
            end
          end
        end

        // the last compare lands in a collar flag three cycles after issue
        SETTLE: begin
          settle <= settle + 1'b1;
          if (&settle) begin
            state <= CLEAR;
            count <= '0;
          end
        end

        CLEAR: begin
          count <= count + 1'b1;
          if (last_row) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // collar bus registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_access <= 1'b0;
      test_compare <= 1'b0;
      fail_clear <= 1'b0;
    end else begin
      test_access <= (state == MARCH) || (state == CLEAR);
      test_compare <= (state == MARCH) && !op_write;
      fail_clear <= (state == IDLE) && start_q;
    end
  end

  always_ff @(posedge clk) begin
    if (state == MARCH) begin
      test_write <= op_write;
      test_addr <= op_addr;
      test_checker <= checkerboard;
      test_flip <= op_invert ^ (checkerboard & op_addr[0]);
    end else begin
      test_write <= 1'b1;
      test_addr <= count;
      test_checker <= 1'b0;
      test_flip <= 1'b0;
    end
  end

  // activity, one cycle behind the state so that the collars keep the
  // macros for the last operation on the bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      clear_active <= 1'b1;
    end else begin
      run_active <= (state == MARCH) || (state == SETTLE);
      clear_active <= (state == CLEAR);
    end
  end

  assign busy = run_active | clear_active;
  assign test_request = busy;

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if ((state == IDLE) && start_q) begin
      bist_done <= 1'b0;
    end else if ((state == SETTLE) && (&settle)) begin
      bist_done <= 1'b1;
      bist_fail <= collar_fail;
    end
  end

endmodule
