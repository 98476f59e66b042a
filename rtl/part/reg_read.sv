// Register reads of a total or the port status, returned in beats
//
// A request is registered here, then either takes a snapshot of the total
// through the apply pipeline's read slot or samples the port status. The
// 128-bit word leaves on rd_data in eight consecutive beats, least
// significant first. A total read during a memory test or clear returns 0.
module reg_read
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // register read bus
  input  logic rd_req,
  input  logic [RD_ADDR_W-1:0] rd_addr,
  output logic rd_valid,
  output logic [RD_DATA_W-1:0] rd_data,

  // sources
  input  logic [17:0] port_status,
  input  logic memory_busy,
  output logic total_request,
  output logic [INDEX_W-1:0] total_index,
  input  logic total_valid,
  input  logic [EPOCH_W+TOTAL_PKT_W+TOTAL_BYTE_W-1:0] total_word,

  // a read from its request to its last beat
  output logic busy
);

  localparam int WORD_W = EPOCH_W + TOTAL_PKT_W + TOTAL_BYTE_W;

  logic request_q;
  logic [RD_ADDR_W-1:0] addr_q;
  logic waiting;
  logic idle;
  logic status_read;
  logic load;
  logic [WORD_W-1:0] load_word;
  logic [WORD_W-RD_DATA_W-1:0] rest;
  logic [2:0] beats_left;

  // inner-edge request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= rd_req & idle;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req && idle) begin
      addr_q <= rd_addr;
    end
  end

  assign idle = ~request_q & ~waiting & ~rd_valid;
  assign busy = ~idle;
  assign status_read = addr_q[RD_ADDR_W-1];

  // total snapshot through the apply pipeline
  assign total_request = request_q & ~status_read & ~memory_busy;
  assign total_index = addr_q[INDEX_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (total_request) begin
      waiting <= 1'b1;
    end else if (total_valid || memory_busy) begin
      waiting <= 1'b0;
    end
  end

  // word to send
  always_comb begin
    load = 1'b0;
    load_word = '0;
    if (waiting && total_valid) begin
      load = 1'b1;
      load_word = total_word;
    end else if (waiting && memory_busy) begin
      load = 1'b1;
    end else if (request_q && status_read) begin
      load = 1'b1;
      load_word[17:0] = port_status;
    end else if (request_q && memory_busy) begin
      load = 1'b1;
    end
  end

  // eight beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
      beats_left <= '0;
    end else if (load) begin
      rd_valid <= 1'b1;
      rd_data <= load_word[RD_DATA_W-1:0];
      beats_left <= 3'(RD_BEATS - 1);
    end else if (rd_valid && beats_left != '0) begin
      rd_data <= rest[RD_DATA_W-1:0];
      beats_left <= beats_left - 1'b1;
    end else begin
      rd_valid <= 1'b0;
      rd_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rest <= load_word[WORD_W-1:RD_DATA_W];
    end else begin
      rest <= rest >> RD_DATA_W;
    end
  end

endmodule
