diff -ruN a/rtl/firn_part.sv b/rtl/firn_part.sv
--- a/rtl/firn_part.sv
+++ b/rtl/firn_part.sv
@@ -77,6 +77,8 @@
   logic [ID_W-1:0] head_id;
   logic [LEN_W-1:0] head_len;
   logic gated_busy;
+  logic apply_busy;
+  logic read_busy;
   logic [15:0] drop_count;
   logic spacing_error;
 
@@ -95,7 +97,7 @@
     .head_valid (head_valid),
     .head_id (head_id),
     .head_len (head_len),
-    .gated_busy (gated_busy | memory_busy),
+    .gated_busy (gated_busy | memory_busy | apply_busy | read_busy),
     .clk_req (clk_req),
     .drop_count (drop_count),
     .spacing_error (spacing_error)
@@ -111,6 +113,8 @@
   logic event_taken;
   logic slot_busy;
   logic lanes_busy;
+  logic event_dirty;
+  logic sweeping;
 
   part_control u_part_control (
     .clk (clk_core_gated),
@@ -118,7 +122,8 @@
     .epoch_open (epoch_open),
     .epoch_id (epoch_id),
     .swept_epoch (swept_epoch),
-    .dirty (dirty),
+    .dirty (event_dirty),
+    .sweeping (sweeping),
     .open_pulse (open_pulse),
     .current_epoch (current_epoch),
     .sweep_start (sweep_start),
@@ -212,6 +217,11 @@
 
   assign sweep_done = &bank_done;
 
+  // A partial found by the sweep stays nonzero until its row is cleared, so
+  // the port stays dirty while the sweep runs, and after it when an event
+  // arrived during the sweep.
+  assign dirty = event_dirty | sweeping;
+
   // memory test engine and collar bus
   logic test_request;
   logic test_access;
@@ -372,6 +382,7 @@
     .apply_bytes (apply_bytes),
     .apply_epoch (apply_epoch),
     .apply_done (apply_done),
+    .busy (apply_busy),
     .read_request (read_request),
     .read_index (read_index),
     .read_valid (read_valid),
@@ -425,7 +436,8 @@
     .total_request (read_request),
     .total_index (read_index),
     .total_valid (read_valid),
-    .total_word (read_word)
+    .total_word (read_word),
+    .busy (read_busy)
   );
 
   // scan chains are stitched in the layout
diff -ruN a/rtl/firn_top.sv b/rtl/firn_top.sv
--- a/rtl/firn_top.sv
+++ b/rtl/firn_top.sv
@@ -155,6 +155,7 @@
   logic settling;
   logic bist_busy;
   logic hold;
+  logic bist_starting;
 
   // resets
   rst_sync u_rst_sync (
@@ -305,6 +306,7 @@
     .clk (clk_core),
     .rst (rst_core),
     .hold (hold),
+    .starting (bist_starting),
     .swept_epoch (swept_seen),
     .dirty (dirty_seen),
     .inflight_empty (inflight_empty),
@@ -396,7 +398,8 @@
     .clearing (clearing),
     .settling (settling),
     .busy (bist_busy),
-    .hold (hold)
+    .hold (hold),
+    .starting (bist_starting)
   );
 
   assign test_bist_done = bist_finished;
diff -ruN a/rtl/part/part_control.sv b/rtl/part/part_control.sv
--- a/rtl/part/part_control.sv
+++ b/rtl/part/part_control.sv
@@ -17,6 +17,7 @@
   input  logic [EPOCH_W-1:0] epoch_id,
   output logic [EPOCH_W-1:0] swept_epoch,
   output logic dirty,
+  output logic sweeping,
 
   // sweep
   output logic open_pulse,
@@ -106,6 +107,8 @@
     end
   end
 
+  assign sweeping = sweep_run;
+
   // dirty: an event reached a bank since the sweep started
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/part/reg_read.sv b/rtl/part/reg_read.sv
--- a/rtl/part/reg_read.sv
+++ b/rtl/part/reg_read.sv
@@ -22,7 +22,10 @@
   output logic total_request,
   output logic [INDEX_W-1:0] total_index,
   input  logic total_valid,
-  input  logic [EPOCH_W+TOTAL_PKT_W+TOTAL_BYTE_W-1:0] total_word
+  input  logic [EPOCH_W+TOTAL_PKT_W+TOTAL_BYTE_W-1:0] total_word,
+
+  // a read from its request to its last beat
+  output logic busy
 );
 
   localparam int WORD_W = EPOCH_W + TOTAL_PKT_W + TOTAL_BYTE_W;
@@ -53,6 +56,7 @@
   end
 
   assign idle = ~request_q & ~waiting & ~rd_valid;
+  assign busy = ~idle;
   assign status_read = addr_q[RD_ADDR_W-1];
 
   // total snapshot through the apply pipeline
diff -ruN a/rtl/part/total_apply.sv b/rtl/part/total_apply.sv
--- a/rtl/part/total_apply.sv
+++ b/rtl/part/total_apply.sv
@@ -22,6 +22,7 @@
   input  logic [SUM_BYTE_W-1:0] apply_bytes,
   input  logic [EPOCH_W-1:0] apply_epoch,
   output logic apply_done,
+  output logic busy,
 
   // total reads for the register port
   input  logic read_request,
@@ -270,4 +271,7 @@
   assign macro_wen = {w_pair_write[1], w_pair_write[1], w_pair_write[0], w_pair_write[0]};
   assign macro_wdata = {w_word[63:0], w_word[WORD_W-1:64], w_word[63:0], w_word[WORD_W-1:64]};
 
+  // a delta or a read anywhere from the input register to the done pulse
+  assign busy = head_valid | spare_valid | read_pending | a2_valid | a3_valid | w_valid | apply_done;
+
 endmodule
diff -ruN a/rtl/spine/epoch_tracker.sv b/rtl/spine/epoch_tracker.sv
--- a/rtl/spine/epoch_tracker.sv
+++ b/rtl/spine/epoch_tracker.sv
@@ -13,6 +13,7 @@
   input  logic clk,
   input  logic rst,
   input  logic hold,
+  input  logic starting,
 
   // from the partitions, registered at the spine edge
   input  logic [NUM_PARTS-1:0][EPOCH_W-1:0] swept_epoch,
@@ -61,7 +62,6 @@
   always_ff @(posedge clk) begin
     if (rst || hold) begin
       is_open <= 1'b0;
-      pending <= 1'b0;
       epoch <= '0;
       last_closed <= '1;
       open_pulse <= 1'b0;
@@ -76,7 +76,20 @@
         epoch <= epoch + 1'b1;
         last_closed <= epoch;
       end
-      pending <= (pending & ~open_now) | request;
+    end
+  end
+
+  // A request stays pending through a BIST run and its memory clear, which
+  // hold the epoch state in reset, and opens an epoch once they have ended.
+  // An epoch that it opens in the cycle in which a run starts is ended by
+  // that run, so the request stays pending then too.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pending <= 1'b0;
+    end else if (request) begin
+      pending <= 1'b1;
+    end else if (open_now && !hold && !starting) begin
+      pending <= 1'b0;
     end
   end
 
diff -ruN a/rtl/spine/mbist_ctrl.sv b/rtl/spine/mbist_ctrl.sv
--- a/rtl/spine/mbist_ctrl.sv
+++ b/rtl/spine/mbist_ctrl.sv
@@ -29,7 +29,8 @@
   output logic clearing,
   output logic settling,
   output logic busy,
-  output logic hold
+  output logic hold,
+  output logic starting
 );
 
   // the spine waits a little longer than the partitions, whose clear starts
@@ -138,6 +139,7 @@
   assign running = (state == DROP) | (state == RUN);
   assign clearing = state == CLEAR;
   assign hold = state != IDLE;
+  assign starting = start_now;
 
   // the clear after a core reset, and a run with its clear
   assign settling = clearing & ~finished;
