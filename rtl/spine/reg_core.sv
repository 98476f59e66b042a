// Core side of the register port
//
// The request from reg_if arrives through a synchronizer, and the command
// beside it is taken once the synchronized request is high. Status, control
// and BIST results are answered at once. Totals and port status words come
// from the owning partition in eight beats, and a total is kept as a 128-bit
// snapshot that later reads of words 1 to 3 of the same counter use. The
// acknowledge and read data are left alone by a core reset until the request
// is seen low, and no access starts during the memory clear after a reset.
module reg_core
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // from reg_if
  input  logic request,
  input  logic command_write,
  input  logic [13:0] command_word,
  input  logic [1:0] command_data,
  output logic ack,
  output logic busy,
  output logic [31:0] rdata,

  // status sources
  input  logic [EPOCH_W-1:0] epoch,
  input  logic [EPOCH_W-1:0] last_closed,
  input  logic epoch_is_open,
  input  logic epoch_pending,
  input  logic [31:0] closed_count,
  input  logic [NUM_PARTS-1:0] dirty,
  input  logic [NUM_PARTS-1:0][EPOCH_W-1:0] swept_epoch,
  input  logic settling,
  input  logic clearing,
  input  logic bist_running,
  input  logic bist_hold,
  input  logic bist_finished,
  input  logic bist_fault,
  input  logic [NUM_PARTS-1:0][BIST_MACROS-1:0] bist_result,

  // control
  output logic epoch_request,
  output logic bist_request,

  // partition reads, registered at the spine edge
  output logic [NUM_PARTS-1:0] read_request,
  output logic [RD_ADDR_W-1:0] read_address,
  input  logic [NUM_PARTS-1:0] beat_valid,
  input  logic [NUM_PARTS-1:0][RD_DATA_W-1:0] beat_data
);

  localparam logic [31:0] ID_VALUE = 32'h4649_524E;
  localparam int SNAPSHOT_W = RD_DATA_W * RD_BEATS;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    FETCH,
    ANSWER,
    FINISH
  } state_t;

  state_t state;
  logic request_seen;
  logic write_q;
  logic [13:0] word_q;
  logic [1:0] data_q;
  logic [31:0] answer;
  logic settling_last;
  logic write_held;

  // decode
  logic is_total;
  logic [ID_W-1:0] counter;
  logic [1:0] total_word;
  logic is_port;
  logic [2:0] part;
  logic snapshot_hit;

  // fetch
  logic fetch_total;
  logic [2:0] fetch_part;
  logic [2:0] beat_count;
  logic beat_in;
  logic [RD_DATA_W-1:0] beat_in_data;
  logic [SNAPSHOT_W-1:0] snapshot;
  logic snapshot_valid;
  logic [ID_W-1:0] snapshot_counter;
  logic snapshot_dropped;
  logic [17:0] port_status;

  firn_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d (request),
    .q (request_seen)
  );

  assign is_total = word_q[13];
  assign counter = word_q[12:2];
  assign total_word = word_q[1:0];
  assign is_port = word_q[13:3] == 11'd1;
  assign part = word_q[2:0];
  assign snapshot_hit = snapshot_valid & (snapshot_counter == counter) & (total_word != 2'd0);

  // register values
  always_comb begin
    answer = '0;
    case (word_q)
      14'd0: answer = ID_VALUE;
      14'd1: begin
        answer[7:0] = epoch;
        answer[15:8] = last_closed;
        answer[16] = epoch_is_open;
        answer[17] = clearing;
        answer[18] = bist_running;
        answer[19] = bist_finished;
        answer[20] = bist_fault;
        answer[21] = |dirty;
        answer[22] = epoch_pending;
      end
      14'd3: answer = closed_count;
      default: begin
        if (word_q[13:3] == 11'd2) begin
          answer[BIST_MACROS-1:0] = bist_result[part];
        end
      end
    endcase
  end

  // access sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      epoch_request <= 1'b0;
      bist_request <= 1'b0;
      read_request <= '0;
      fetch_total <= 1'b0;
      fetch_part <= '0;
    end else begin
      epoch_request <= 1'b0;
      bist_request <= 1'b0;
      read_request <= '0;
      case (state)
        IDLE: begin
          if (request_seen && !ack && !settling) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (write_q) begin
            if (word_q == 14'd2 && (!bist_hold || write_held)) begin
              epoch_request <= data_q[0];
            end
            if (word_q == 14'd2 && !bist_hold) begin
              bist_request <= data_q[1];
            end
            state <= FINISH;
          end else if (is_total) begin
            if (snapshot_hit) begin
              state <= FINISH;
            end else if (!bist_hold) begin
              read_request[counter[BANK_W-1:0]] <= 1'b1;
              fetch_total <= 1'b1;
              fetch_part <= counter[BANK_W-1:0];
              state <= FETCH;
            end else if (!request_seen) begin
              // A register reset dropped the request while the read waited
              // for a BIST run. We give the read up, so that the register
              // side does not wait for the run to end.
              state <= IDLE;
            end
          end else if (is_port) begin
            read_request[part] <= 1'b1;
            fetch_total <= 1'b0;
            fetch_part <= part;
            state <= FETCH;
          end else begin
            state <= FINISH;
          end
        end

        FETCH: begin
          if (beat_in && beat_count == 3'(RD_BEATS - 1)) begin
            state <= ANSWER;
          end
        end

        ANSWER: begin
          state <= FINISH;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign read_address = fetch_total ? {1'b0, counter[ID_W-1:BANK_W]} : {1'b1, 8'd0};

  // A write that waited for the memory clear after a core reset can meet a
  // BIST run that the pin started during the clear, which begins as the
  // clear ends. Its epoch bit is passed to the tracker, which keeps it
  // pending through the run, as for a write that meets a pin start at rest.
  // The partitions leave their clear one edge after the spine, so a write
  // first seen at that edge counts as held too.
  always_ff @(posedge clk) begin
    settling_last <= settling;
  end

  always_ff @(posedge clk) begin
    write_held <= request_seen & ~ack & (settling | settling_last | write_held);
  end

  // command, taken from reg_if once the request is seen
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      word_q <= '0;
      data_q <= '0;
    end else if (state == IDLE && request_seen && !ack && !settling) begin
      write_q <= command_write;
      word_q <= command_word;
      data_q <= command_data;
    end
  end

  // beats from the partition being read
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_in <= 1'b0;
      beat_in_data <= '0;
    end else begin
      beat_in <= beat_valid[fetch_part];
      beat_in_data <= beat_data[fetch_part];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state != FETCH) begin
      beat_count <= '0;
    end else if (beat_in) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot <= '0;
      port_status <= '0;
    end else if (state == FETCH && beat_in) begin
      if (fetch_total) begin
        snapshot <= {beat_in_data, snapshot[SNAPSHOT_W-1:RD_DATA_W]};
      end else if (beat_count == 3'd0) begin
        port_status[15:0] <= beat_in_data;
      end else if (beat_count == 3'd1) begin
        port_status[17:16] <= beat_in_data[1:0];
      end
    end
  end

  // snapshot ownership, dropped by a BIST run
  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_valid <= 1'b0;
      snapshot_counter <= '0;
      snapshot_dropped <= 1'b0;
    end else begin
      if (state == DECODE && is_total && !write_q && !snapshot_hit && !bist_hold) begin
        snapshot_valid <= 1'b0;
        snapshot_counter <= counter;
        snapshot_dropped <= 1'b0;
      end else if (state == ANSWER && fetch_total) begin
        snapshot_valid <= ~snapshot_dropped & ~bist_hold;
      end else if (bist_hold) begin
        snapshot_valid <= 1'b0;
        snapshot_dropped <= 1'b1;
      end
    end
  end

  // acknowledge and read data, kept through a core reset until the request falls
  always_ff @(posedge clk) begin
    if (!request_seen) begin
      ack <= 1'b0;
    end else if (!rst && state == FINISH) begin
      ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst && !request_seen) begin
      rdata <= '0;
    end else if (!rst && state == FINISH) begin
      if (write_q) begin
        rdata <= '0;
      end else if (is_total) begin
        rdata <= snapshot[32 * total_word +: 32];
      end else if (is_port) begin
        rdata <= {swept_epoch[part], 5'd0, dirty[part], port_status};
      end else begin
        rdata <= answer;
      end
    end
  end

  // busy from the request until the acknowledge has fallen
  always_ff @(posedge clk) begin
    busy <= request_seen | ack | (state != IDLE);
  end

endmodule
