// Sum of eight operands through a carry-save tree and one final adder
module spine_sum8 #(
  parameter int WIDTH = 16
) (
  input  logic [7:0][WIDTH-1:0] term,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] s0;
  logic [WIDTH-1:0] c0;
  logic [WIDTH-1:0] s1;
  logic [WIDTH-1:0] c1;
  logic [WIDTH-1:0] s2;
  logic [WIDTH-1:0] c2;
  logic [WIDTH-1:0] s3;
  logic [WIDTH-1:0] c3;
  logic [WIDTH-1:0] s4;
  logic [WIDTH-1:0] c4;
  logic [WIDTH-1:0] s5;
  logic [WIDTH-1:0] c5;

  // level 1
  assign s0 = term[0] ^ term[1] ^ term[2];
  assign c0 = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
  assign s1 = term[3] ^ term[4] ^ term[5];
  assign c1 = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;

  // level 2
  assign s2 = s0 ^ c0 ^ s1;
  assign c2 = ((s0 & c0) | (s0 & s1) | (c0 & s1)) << 1;
  assign s3 = c1 ^ term[6] ^ term[7];
  assign c3 = ((c1 & term[6]) | (c1 & term[7]) | (term[6] & term[7])) << 1;

  // level 3
  assign s4 = s2 ^ c2 ^ s3;
  assign c4 = ((s2 & c2) | (s2 & s3) | (c2 & s3)) << 1;

  // level 4
  assign s5 = s4 ^ c4 ^ c3;
  assign c5 = ((s4 & c4) | (s4 & c3) | (c4 & c3)) << 1;

  // final add
  assign sum = s5 + c5;

endmodule
