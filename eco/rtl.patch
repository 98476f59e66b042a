--- a/rtl/spine/reg_core.sv
+++ b/rtl/spine/reg_core.sv
@@ -66,6 +66,8 @@
   logic [13:0] word_q;
   logic [1:0] data_q;
   logic [31:0] answer;
+  logic settling_last;
+  logic write_held;
 
   // decode
   logic is_total;
@@ -148,8 +150,10 @@
 
         DECODE: begin
           if (write_q) begin
-            if (word_q == 14'd2 && !bist_hold) begin
+            if (word_q == 14'd2 && (!bist_hold || write_held)) begin
               epoch_request <= data_q[0];
+            end
+            if (word_q == 14'd2 && !bist_hold) begin
               bist_request <= data_q[1];
             end
             state <= FINISH;
@@ -196,6 +200,20 @@
 
   assign read_address = fetch_total ? {1'b0, counter[ID_W-1:BANK_W]} : {1'b1, 8'd0};
 
+  // A write that waited for the memory clear after a core reset can meet a
+  // BIST run that the pin started during the clear, which begins as the
+  // clear ends. Its epoch bit is passed to the tracker, which keeps it
+  // pending through the run, as for a write that meets a pin start at rest.
+  // The partitions leave their clear one edge after the spine, so a write
+  // first seen at that edge counts as held too.
+  always_ff @(posedge clk) begin
+    settling_last <= settling;
+  end
+
+  always_ff @(posedge clk) begin
+    write_held <= request_seen & ~ack & (settling | settling_last | write_held);
+  end
+
   // command, taken from reg_if once the request is seen
   always_ff @(posedge clk) begin
     if (rst) begin
