// Two-entry skid buffer with a registered ready
module spine_skid #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic accept;
  logic main_free;
  logic spare_valid_next;

  assign accept = in_valid & in_ready;
  assign main_free = ~out_valid | out_ready;
  assign spare_valid_next = ~main_free & (spare_valid | accept);

  // occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next;
    end
  end

  // data, loaded only when an entry fills
  always_ff @(posedge clk) begin
    if (main_free && (spare_valid || accept)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!main_free && accept) begin
      spare_data <= in_data;
    end
  end

endmodule
