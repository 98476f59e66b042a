// Partial update of one event: saturating add and the take at half range
//
// The half-range and saturation tests are worked out from the base word and
// the length beside the add, not from its result, so that the write mask on
// all 32 bits does not wait for the sum.
module early_take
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

  logic [PART_PKT_W-1:0] base_packets;
  logic [PART_BYTE_W-1:0] base_bytes;
  logic [PART_PKT_W-1:0] packet_sum;
  logic [PART_BYTE_W-1:0] byte_sum;
  logic low_carry;
  logic top_carry;
  logic packet_full;
  logic byte_full;
  logic packet_half;
  logic byte_half;
  logic [PART_PKT_W-1:0] packets;
  logic [PART_BYTE_W-1:0] bytes;
  logic keep;

  assign base_packets = base[PARTIAL_W-1:PART_BYTE_W];
  assign base_bytes = base[PART_BYTE_W-1:0];

  // add one packet and the length
  assign packet_sum = base_packets + 1'b1;
  assign byte_sum = base_bytes + {{(PART_BYTE_W - LEN_W){1'b0}}, len};

  // carries from the operands
  // The length covers the low 14 bits only. A carry leaves them when the
  // length exceeds the complement of the base there, and it reaches the top
  // bit only through a run of ones above them.
  assign low_carry = len > ~base_bytes[LEN_W-1:0];
  assign top_carry = low_carry & (&base_bytes[PART_BYTE_W-2:LEN_W]);

  // saturation and half range
  assign packet_full = &base_packets;
  assign byte_full = top_carry & base_bytes[PART_BYTE_W-1];
  assign packet_half = base_packets[PART_PKT_W-1] | (&base_packets[PART_PKT_W-2:0]);
  assign byte_half = base_bytes[PART_BYTE_W-1] | top_carry;

  // saturate
  assign packets = packet_full ? '1 : packet_sum;
  assign bytes = byte_full ? '1 : byte_sum;
  assign updated = {packets, bytes};
  assign overflow = write_event & (packet_full | byte_full);

  // take at half range when the slot is free, and write 0 instead
  assign take = write_event & slot_free & (packet_half | byte_half);
  assign keep = write_event & ~take;
  assign write_data = updated & {PARTIAL_W{keep}};

endmodule
