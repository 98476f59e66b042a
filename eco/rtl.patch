--- a/rtl/spine/reg_core.sv
+++ b/rtl/spine/reg_core.sv
@@ -66,6 +66,8 @@
   logic [13:0] word_q;
   logic [1:0] data_q;
   logic [31:0] answer;
+  logic write_held;
+  logic settling_last;
 
   // decode
   logic is_total;
@@ -110,7 +112,7 @@
         answer[7:0] = epoch;
         answer[15:8] = last_closed;
         answer[16] = epoch_is_open;
-        answer[17] = clearing;
+        answer[17] = clearing | settling_last;
         answer[18] = bist_running;
         answer[19] = bist_finished;
         answer[20] = bist_fault;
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
+  // BIST run started by the pin at the clear's end. Its epoch bit is passed
+  // to the tracker, which keeps it pending through the run, as for a write
+  // that meets a pin start at rest.
+  always_ff @(posedge clk) begin
+    write_held <= request_seen & ~ack & (settling | write_held);
+  end
+
+  // After a core reset the partitions take events one edge after the clear
+  // ends, so STATUS bit 17 stays high for that edge too.
+  always_ff @(posedge clk) begin
+    settling_last <= settling;
+  end
+
   // command, taken from reg_if once the request is seen
   always_ff @(posedge clk) begin
     if (rst) begin
