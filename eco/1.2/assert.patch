--- a/rtl/rlt_ring.sv
+++ b/rtl/rlt_ring.sv
@@ -619,4 +619,36 @@
         end
     end
 
+`ifndef SYNTHESIS
+    // ------------------------------------------------------------------------
+    // Mirror hold check
+    // ------------------------------------------------------------------------
+
+    // The core's holding register must not move while this node can take a
+    // copy, from the edge that raises mirror_req_sync with mirror_ack low to
+    // the edge that copies. Each input is compared with its value at the edge
+    // before. The flops are random until the first ring reset, so the check
+    // starts there.
+    logic         mirror_check_on = 1'b0;
+    logic [175:0] held_counters;
+    logic         held_config_valid;
+    logic [1:0]   held_result;
+
+    always @(posedge ring_clk) begin
+        held_counters     <= mirror_counters;
+        held_config_valid <= mirror_config_valid;
+        held_result       <= mirror_result;
+        if (rst_stage1) begin
+            mirror_check_on <= 1'b1;
+        end
+        if (mirror_check_on && !rst_stage1 && mirror_req_sync && !mirror_ack
+            && {mirror_counters, mirror_config_valid, mirror_result}
+               !== {held_counters, held_config_valid, held_result}) begin
+            $error("MIRROR HOLD: mirror inputs changed while the node can copy them, counters %h to %h, config_valid %b to %b, result %0d to %0d",
+                   held_counters, mirror_counters, held_config_valid, mirror_config_valid,
+                   held_result, mirror_result);
+        end
+    end
+`endif
+
 endmodule
