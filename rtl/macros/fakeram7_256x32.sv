// Behavioural model of the kit's 256x32 single-port SRAM macro
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [31:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [31:0] mem [0:255];

  // fault hook: one data bit stuck at 0 while the testbench arms this instance
  int fault_index;

  initial fault_index = firn_fault_pkg::enrol_ram();

  // write-through off: a write cycle returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        if (firn_fault_pkg::ram_armed(fault_index))
          mem[addr_in] <= wd_in & ~(32'd1 << (firn_fault_pkg::fault_bit % 32));
        else
          mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
