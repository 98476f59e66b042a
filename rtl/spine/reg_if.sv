// Register port on clk_reg
//
// The host's four-phase request is passed to the core as a level with the
// command held beside it, and the core's acknowledge comes back through a
// synchronizer. Read data is taken from the core's held copy once the
// synchronized acknowledge is high. The command changes only as a request
// rises, so a register reset does not touch it. A new request starts only
// when the core's busy level reads 0, and that synchronizer resets to 1, so
// after a register reset we wait until the core has finished whatever it had
// begun.
module reg_if (
  input  logic clk,
  input  logic rst,

  // host
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // toward the core, held while request is high
  output logic request,
  output logic command_write,
  output logic [13:0] command_word,
  output logic [1:0] command_data,

  // from the core
  input  logic core_ack,
  input  logic core_busy,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    ACKED
  } state_t;

  state_t state;
  logic ack_seen;
  logic busy_seen;

  firn_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d (core_ack),
    .q (ack_seen)
  );

  firn_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk (clk),
    .rst (rst),
    .d (core_busy),
    .q (busy_seen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && !busy_seen) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (ack_seen) begin
            state <= ACKED;
            reg_ack <= 1'b1;
          end
        end

        default: begin
          if (!reg_req) begin
            state <= IDLE;
            request <= 1'b0;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // command, held for the core while the request is high. A register reset
  // leaves it alone, because the core can act on its synchronized copy of
  // the request for two core edges after the reset has dropped the request;
  // the core then takes the whole command that the host wrote, or nothing.
  always_ff @(posedge clk) begin
    if (!rst && state == IDLE && reg_req && !busy_seen) begin
      command_write <= reg_we;
      command_word <= reg_addr[15:2];
      command_data <= reg_wdata[1:0];
    end
  end

  // read data, qualified by the synchronized acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else if (state == WAIT_ACK && ack_seen) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
