// One drain lane from its partition toward the spine centre (S1 and S2)
//
// S1 takes its data straight from the partition's late valid, which is too
// late for a clock gate of its own, so the whole S1 buffer sits behind one
// gate that opens while the partition is clocked or S1 holds a beat. Without
// it S1 would be clocked through every idle cycle.
module lane_in
  import firn_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  // from the partition's lane register, valid only when it is clocked
  input  logic clocked,
  input  logic drain_valid,
  output logic drain_ready,
  input  logic [DELTA_W-1:0] drain_data,

  // toward the lane head at the centre
  output logic head_valid,
  input  logic head_ready,
  output logic [DELTA_W-1:0] head_data,

  // acceptance, for the in-flight count
  output logic accepted,
  output logic accepted_parity
);

  logic offered;
  logic input_clk;
  logic transport_valid;
  logic transport_ready;
  logic [DELTA_W-1:0] transport_data;

  // a beat moves only on an edge that the partition also sees
  assign offered = drain_valid & clocked;

  // S1 beside the partition
  firn_clock_gate u_input_gate (
    .clk (clk),
    .enable (clocked | transport_valid),
    .test_en (test_en),
    .gated_clk (input_clk)
  );

  spine_skid #(.WIDTH(DELTA_W)) u_input (
    .clk (input_clk),
    .rst (rst),
    .in_valid (offered),
    .in_ready (drain_ready),
    .in_data (drain_data),
    .out_valid (transport_valid),
    .out_ready (transport_ready),
    .out_data (transport_data)
  );

  // S2 halfway to the centre
  spine_skid #(.WIDTH(DELTA_W)) u_transport (
    .clk (clk),
    .rst (rst),
    .in_valid (transport_valid),
    .in_ready (transport_ready),
    .in_data (transport_data),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data (head_data)
  );

  // acceptance at S1
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
      accepted_parity <= 1'b0;
    end else begin
      accepted <= offered & drain_ready;
      accepted_parity <= drain_data[0];
    end
  end

endmodule
