// Unit-bench stand-in for the 128x64 wrapper with one plantable stuck-at bit
module firn_regfile_128x64 (
  input  logic clk,
  input  logic ren,
  input  logic [6:0] raddr,
  output logic [63:0] rdata,
  input  logic wen,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata
);

  logic [63:0] macro_rdata;
  logic [6:0] read_row;
  logic faulty;

  fakeregfile_128x64 u_macro (
    .rclk (clk),
    .ren_in (ren),
    .raddr_in (raddr),
    .rdata_out (macro_rdata),
    .wclk (clk),
    .wen_in (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (ren) begin
      read_row <= raddr;
    end
  end

  assign faulty = part_bist_tb.fault_on && ($sformatf("%m") == part_bist_tb.fault_path)
                  && (int'(read_row) == part_bist_tb.fault_row);

  always_comb begin
    rdata = macro_rdata;
    if (faulty) begin
      rdata[part_bist_tb.fault_bit] = part_bist_tb.fault_value;
    end
  end

endmodule
