// Taken from commit a835f77, rtl/part/early_take.sv, by 'git show a835f77:rtl/part/early_take.sv', module renamed early_take_2_1
// Partial update of one event: saturating add and the take at half range
module early_take_2_1
  import firn_pkg::*;
(
  input  logic [PARTIAL_W-1:0] base,
  input  logic [LEN_W-1:0] len,
  input  logic write_event,
  input  logic slot_free,
  output logic [PARTIAL_W-1:0] updated,
  output logic take,
  output logic overflow,
  output logic [PARTIAL_W-1:0] write_data
);

  logic [PART_PKT_W:0] packet_sum;
  logic [PART_BYTE_W:0] byte_sum;
  logic [PART_PKT_W-1:0] packets;
  logic [PART_BYTE_W-1:0] bytes;
  logic keep;

  // add one packet and the length
  assign packet_sum = {1'b0, base[PARTIAL_W-1:PART_BYTE_W]} + 1'b1;
  assign byte_sum = {1'b0, base[PART_BYTE_W-1:0]} + {{(PART_BYTE_W + 1 - LEN_W){1'b0}}, len};

  // saturate
  assign packets = packet_sum[PART_PKT_W] ? '1 : packet_sum[PART_PKT_W-1:0];
  assign bytes = byte_sum[PART_BYTE_W] ? '1 : byte_sum[PART_BYTE_W-1:0];
  assign updated = {packets, bytes};
  assign overflow = write_event & (packet_sum[PART_PKT_W] | byte_sum[PART_BYTE_W]);

  // take at half range when the slot is free, and write 0 instead
  assign take = write_event & slot_free & (packets[PART_PKT_W-1] | bytes[PART_BYTE_W-1]);
  assign keep = write_event & ~take;
  assign write_data = updated & {PARTIAL_W{keep}};

endmodule
