// Memory test collar around one SRAM wrapper
//
// A register selects between the functional inputs and the March engine's
// bus, which the collar registers first and expands into address, enables and
// a solid or checkerboard data word. Read data is compared one cycle after a
// test read, and any mismatch sets a sticky fail flag. REGFILE selects the
// two-port 128x64 macro, which takes part only in the low 128 addresses.
module sram_collar
  import firn_pkg::*;
#(
  parameter bit REGFILE = 1'b0,
  localparam int ROW_BITS = REGFILE ? 7 : 8,
  localparam int ADDR_W = REGFILE ? 2 * ROW_BITS : ROW_BITS,
  localparam int DATA_W = REGFILE ? 64 : 32
) (
  input  logic clk,
  input  logic rst_n,

  // functional side, the regfile's address is {write row, read row}
  input  logic func_ce,
  input  logic [ADDR_W-1:0] func_addr,
  input  logic func_we,
  input  logic [DATA_W-1:0] func_wdata,
  output logic [DATA_W-1:0] func_rdata,

  // test side, from the March engine
  input  logic test_mbist,
  input  logic test_request,
  input  logic test_access,
  input  logic test_write,
  input  logic [ROW_W-1:0] test_addr,
  input  logic test_checker,
  input  logic test_flip,
  input  logic test_compare,
  input  logic fail_clear,
  output logic fail
);

  logic test_select;
  logic test_enable_q;
  logic test_write_q;
  logic test_compare_q;
  logic [ROW_BITS-1:0] test_row_q;
  logic test_checker_q;
  logic test_flip_q;
  logic check_q;
  logic check_checker_q;
  logic check_flip_q;
  logic in_range;
  logic [DATA_W-1:0] test_data;
  logic [DATA_W-1:0] expect_data;
  logic mismatch;

  // the regfile sits out the upper half of the address sweep
  assign in_range = REGFILE ? ~test_addr[ROW_W-1] : 1'b1;

  // test select and bus registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_select <= 1'b1;
      test_enable_q <= 1'b0;
      test_compare_q <= 1'b0;
    end else begin
      test_select <= test_request | test_mbist;
      test_enable_q <= test_access & in_range;
      test_compare_q <= test_access & in_range & ~test_write & test_compare;
    end
  end

  always_ff @(posedge clk) begin
    test_write_q <= test_write;
    test_row_q <= test_addr[ROW_BITS-1:0];
    test_checker_q <= test_checker;
    test_flip_q <= test_flip;
  end

  // background word: even bits follow flip, odd bits flip again for checkerboard
  always_comb begin
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      test_data[bit_index] = test_flip_q ^ (test_checker_q & bit_index[0]);
      expect_data[bit_index] = check_flip_q ^ (check_checker_q & bit_index[0]);
    end
  end

  // test mux and macro
  if (REGFILE) begin : g_regfile
    logic ren;
    logic [ROW_BITS-1:0] raddr;
    logic wen;
    logic [ROW_BITS-1:0] waddr;
    logic [DATA_W-1:0] wdata;

    assign ren = test_select ? test_enable_q & ~test_write_q : func_ce;
    assign raddr = test_select ? test_row_q : func_addr[ROW_BITS-1:0];
    assign wen = test_select ? test_enable_q & test_write_q : func_we;
    assign waddr = test_select ? test_row_q : func_addr[ADDR_W-1:ROW_BITS];
    assign wdata = test_select ? test_data : func_wdata;

    firn_regfile_128x64 u_regfile (
      .clk (clk),
      .ren (ren),
      .raddr (raddr),
      .rdata (func_rdata),
      .wen (wen),
      .waddr (waddr),
      .wdata (wdata)
    );
  end else begin : g_sram
    logic ce;
    logic we;
    logic [ROW_BITS-1:0] addr;
    logic [DATA_W-1:0] wdata;

    assign ce = test_select ? test_enable_q : func_ce;
    assign we = test_select ? test_write_q : func_we;
    assign addr = test_select ? test_row_q : func_addr;
    assign wdata = test_select ? test_data : func_wdata;

    firn_sram_256x32 u_sram (
      .clk (clk),
      .ce (ce),
      .we (we),
      .addr (addr),
      .wdata (wdata),
      .rdata (func_rdata)
    );
  end

  // compare one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= test_compare_q;
    end
  end

  always_ff @(posedge clk) begin
    check_checker_q <= test_checker_q;
    check_flip_q <= test_flip_q;
  end

  assign mismatch = check_q & (func_rdata != expect_data);

  always_ff @(posedge clk) begin
    if (!rst_n || fail_clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
