// Unit-bench stand-in for the 256x32 wrapper with one plantable stuck-at bit
module firn_sram_256x32 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_rdata;
  logic [7:0] read_row;
  logic faulty;

  fakeram7_256x32 u_macro (
    .rd_out (macro_rdata),
    .addr_in (addr),
    .we_in (we),
    .wd_in (wdata),
    .clk (clk),
    .ce_in (ce)
  );

  always_ff @(posedge clk) begin
    if (ce && !we) begin
      read_row <= addr;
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
