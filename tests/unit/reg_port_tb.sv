// Register port across a register reset, with skewed command wires
module reg_port_tb;
  import firn_pkg::*;

  localparam int CORE_PS = 666;
  localparam int REG_PS = 4000;
  localparam int RESET_EDGE = 20;
  localparam int REQUEST_EDGE = 10;
  localparam logic HOST_WRITE = 1'b1;
  localparam logic [15:0] HOST_ADDR = 16'h0018;
  localparam logic [31:0] HOST_DATA = 32'd3;
  localparam logic [31:0] ID_VALUE = 32'h4649_524E;

  // The core edge falls core_offset ps after the clk_reg edge at which the
  // register reset acts. With skew set, every command bit reaches the core
  // after its own delay, all inside the 666 ps crossing bound.
  int core_offset;
  int skew;
  int errors = 0;
  int decodes = 0;
  int word_delay [14];
  int data_delay [2];
  int write_delay;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core = 1'b1;
  logic rst_reg = 1'b1;
  logic settling = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic request;
  logic command_write;
  logic [13:0] command_word;
  logic [1:0] command_data;
  logic core_write;
  logic [13:0] core_word;
  logic [1:0] core_data;
  logic core_ack;
  logic core_busy;
  logic [31:0] core_rdata;
  logic epoch_request;
  logic bist_request;
  logic [NUM_PARTS-1:0] read_request;
  logic [RD_ADDR_W-1:0] read_address;

  reg_if u_if (
    .clk (clk_reg),
    .rst (rst_reg),
    .reg_req (reg_req),
    .reg_we (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .request (request),
    .command_write (command_write),
    .command_word (command_word),
    .command_data (command_data),
    .core_ack (core_ack),
    .core_busy (core_busy),
    .core_rdata (core_rdata)
  );

  reg_core u_core (
    .clk (clk_core),
    .rst (rst_core),
    .request (request),
    .command_write (core_write),
    .command_word (core_word),
    .command_data (core_data),
    .ack (core_ack),
    .busy (core_busy),
    .rdata (core_rdata),
    .epoch ('0),
    .last_closed ('0),
    .epoch_is_open (1'b0),
    .epoch_pending (1'b0),
    .closed_count ('0),
    .dirty ('0),
    .swept_epoch ('0),
    .settling (settling),
    .clearing (settling),
    .bist_running (1'b0),
    .bist_hold (1'b0),
    .bist_finished (1'b0),
    .bist_fault (1'b0),
    .bist_result ('0),
    .epoch_request (epoch_request),
    .bist_request (bist_request),
    .read_request (read_request),
    .read_address (read_address),
    .beat_valid ('0),
    .beat_data ('0)
  );

  // command wires, each with its own transport delay
  for (genvar bit_index = 0; bit_index < 14; bit_index++) begin : word_wires
    always @(command_word[bit_index]) begin
      core_word[bit_index] <= #(word_delay[bit_index]) command_word[bit_index];
    end
  end

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : data_wires
    always @(command_data[bit_index]) begin
      core_data[bit_index] <= #(data_delay[bit_index]) command_data[bit_index];
    end
  end

  always @(command_write) begin
    core_write <= #(write_delay) command_write;
  end

  // clocks: a core edge core_offset ps after clk_reg edge RESET_EDGE
  initial begin
    forever begin
      #(REG_PS / 2) clk_reg = 1'b1;
      #(REG_PS / 2) clk_reg = 1'b0;
    end
  end

  initial begin
    int reset_time;

    if (!$value$plusargs("core_offset=%d", core_offset)) core_offset = 300;
    if (!$value$plusargs("skew=%d", skew)) skew = 1;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      word_delay[bit_index] = skew != 0 ? 20 + 5 * bit_index : 0;
    end
    if (skew != 0) begin
      word_delay[0] = 530;
      word_delay[1] = 510;
    end
    data_delay[0] = skew != 0 ? 570 : 0;
    data_delay[1] = skew != 0 ? 550 : 0;
    write_delay = skew != 0 ? 600 : 0;

    reset_time = REG_PS / 2 + RESET_EDGE * REG_PS;
    #((reset_time + core_offset) % CORE_PS);
    forever begin
      clk_core = 1'b1;
      #(CORE_PS / 2) clk_core = 1'b0;
      #(CORE_PS / 2);
    end
  end

  task automatic fail(input string text);
    $display("ERROR: %s", text);
    errors++;
  endtask

  task automatic reg_edges(input int count);
    repeat (count) @(posedge clk_reg);
  endtask

  task automatic wait_until(input int time_ps);
    #(time_ps - $time);
  endtask

  // Every access that the core starts must be one that the host made. The
  // monitor sees DECODE one core edge after the edge that took the command.
  logic expect_write = HOST_WRITE;
  logic [13:0] expect_word = HOST_ADDR[15:2];
  logic [1:0] expect_data = HOST_DATA[1:0];

  always @(posedge clk_core) begin
    if (u_core.state == 3'd1) begin
      decodes++;
      $display("reg port: core decodes write=%0d word=%0d data=%0d at %0t ps",
               u_core.write_q, u_core.word_q, u_core.data_q, $time);
      if (u_core.write_q !== expect_write || u_core.word_q !== expect_word ||
          u_core.data_q !== expect_data) begin
        fail("the core decodes an access that the host never made");
      end
    end
    if (epoch_request === 1'b1) fail("epoch request from a CONTROL write that the host never made");
    if (bist_request === 1'b1) fail("BIST start from a CONTROL write that the host never made");
  end

  // a read of ID, to show that the port still answers
  task automatic read_id();
    @(negedge clk_reg);
    expect_write = 1'b0;
    expect_word = '0;
    expect_data = '0;
    reg_we = 1'b0;
    reg_addr = 16'h0000;
    reg_wdata = '0;
    reg_req = 1'b1;
    fork
      wait (reg_ack === 1'b1);
      begin
        reg_edges(40);
        fail("no acknowledge for the read of ID");
      end
    join_any
    disable fork;
    if (reg_ack === 1'b1 && reg_rdata !== ID_VALUE) begin
      fail($sformatf("ID read returned %h", reg_rdata));
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  initial begin
    int reset_edge_ps;

    reset_edge_ps = REG_PS / 2 + RESET_EDGE * REG_PS;

    // core reset, then the memory clear, which holds the host's write
    wait_until(REG_PS);
    rst_reg = 1'b0;
    wait_until(5000);
    @(negedge clk_core);
    rst_core = 1'b0;

    wait_until(REQUEST_EDGE * REG_PS);
    reg_we = HOST_WRITE;
    reg_addr = HOST_ADDR;
    reg_wdata = HOST_DATA;
    reg_req = 1'b1;

    // The register reset acts at the clk_reg edge after the clear's end, and
    // the host withdraws the request during the reset.
    wait_until(reset_edge_ps - REG_PS / 2);
    rst_reg = 1'b1;
    reg_req = 1'b0;
    wait_until(reset_edge_ps + core_offset - CORE_PS / 2);
    settling = 1'b0;

    wait_until(reset_edge_ps + 4 * REG_PS - REG_PS / 2);
    rst_reg = 1'b0;
    reg_edges(8);
    read_id();
    reg_edges(4);

    $display("reg port: core offset %0d ps, skew %0d, %0d decodes", core_offset, skew, decodes);
    if (decodes != 1 && decodes != 2) begin
      fail($sformatf("%0d accesses decoded, expected the read of ID and at most the write", decodes));
    end
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
