--- a/rtl/rlt_core_regs.sv
+++ b/rtl/rlt_core_regs.sv
@@ -77,6 +77,9 @@
     logic [3:0]  cmd_code;
     logic [1:0]  cmd_result;
     logic        mirror_ack_sync;
+    logic [4:0]  mirror_wait;
+    logic        mirror_wait_done;
+    logic        mirror_load;
 
     logic [15:0] counter [COUNTERS];
     logic [1:0]  increment [COUNTERS];
@@ -248,10 +251,29 @@
         .q   (mirror_ack_sync)
     );
 
+    // A reset drops the request without a handshake, and the ring's
+    // synchronizer may show it for three more ring_clk cycles. The request
+    // and the holding register therefore load together, only with core_ready
+    // high and 33 cycles after the request fell. The end of the wait is
+    // registered to keep the load enable one gate from flops.
+    always_ff @(posedge clk) begin
+        if (rst || mirror_req) begin
+            mirror_wait      <= 5'd31;
+            mirror_wait_done <= 1'b0;
+        end else begin
+            if (mirror_wait != 5'd0) begin
+                mirror_wait <= mirror_wait - 5'd1;
+            end
+            mirror_wait_done <= mirror_wait == 5'd0;
+        end
+    end
+
+    assign mirror_load = !mirror_req && !mirror_ack_sync && mirror_wait_done && core_ready;
+
     always_ff @(posedge clk) begin
         if (rst) begin
             mirror_req <= 1'b0;
-        end else if (!mirror_req && !mirror_ack_sync) begin
+        end else if (mirror_load) begin
             mirror_req <= 1'b1;
         end else if (mirror_req && mirror_ack_sync) begin
             mirror_req <= 1'b0;
@@ -259,7 +281,7 @@
     end
 
     always_ff @(posedge clk) begin
-        if (!mirror_req && !mirror_ack_sync) begin
+        if (mirror_load) begin
             for (int index = 0; index < COUNTERS; index++) begin
                 mirror_counters[16 * index +: 16] <= counter[index];
             end
