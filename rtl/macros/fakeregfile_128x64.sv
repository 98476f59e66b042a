// Behavioural model of the kit's 128x64 two-port register file macro
module fakeregfile_128x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  // fault hook: one data bit stuck at 0 while the testbench arms this instance
  int fault_index;

  initial fault_index = firn_fault_pkg::enrol_regfile();

  // a read of the row written on the same edge returns X
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= mem[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (wmask_in[bit_index]) begin
          if (firn_fault_pkg::regfile_armed(fault_index) && firn_fault_pkg::fault_bit % 64 == bit_index)
            mem[waddr_in][bit_index] <= 1'b0;
          else
            mem[waddr_in][bit_index] <= wdata_in[bit_index];
        end
      end
    end
  end

endmodule
