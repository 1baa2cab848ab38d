--- a/rtl/rlt_ring.sv
+++ b/rtl/rlt_ring.sv
@@ -51,6 +51,7 @@
     localparam logic [7:0] ADDR_IRQ_STATUS     = 8'h04;
     localparam logic [7:0] ADDR_IRQ_ENABLE     = 8'h05;
     localparam logic [7:0] ADDR_IRQ_ACK        = 8'h06;
+    localparam logic [7:0] ADDR_IRQ_CORRECTED  = 8'h07;
     localparam logic [7:0] ADDR_MIN_SWEEPS     = 8'h10;
     localparam logic [7:0] ADDR_MAX_ITER       = 8'h11;
     localparam logic [7:0] ADDR_CONV_THRESHOLD = 8'h12;
@@ -225,6 +226,9 @@
     logic [3:0]  irq_status;
     logic        irq_refused;
     logic [15:0] irq_acked [3];
+    logic        irq_corrected_pending;
+    logic        irq_corrected_enable;
+    logic [15:0] irq_corrected_acked;
 
     logic [15:0] counter_copy [11];
     logic        config_valid_copy;
@@ -316,6 +320,9 @@
                     read_value = {28'd0, irq_enable};
                 end
                 ADDR_IRQ_ACK: ;
+                ADDR_IRQ_CORRECTED: begin
+                    read_value = {30'd0, irq_corrected_enable, irq_corrected_pending};
+                end
                 ADDR_MIN_SWEEPS: begin
                     address_config = 1'b1;
                     read_value     = {28'd0, min_sweeps};
@@ -583,11 +590,32 @@
         end
     end
 
+    // Corrected errors have a register of their own, so that IRQ_STATUS and
+    // IRQ_ENABLE read as in release 1.0.
+    assign irq_corrected_pending = counter_copy[6] != irq_corrected_acked;
+
+    always_ff @(posedge ring_clk) begin
+        if (rst_stage1) begin
+            irq_corrected_enable <= 1'b0;
+        end else if (write_ok && address == ADDR_IRQ_CORRECTED) begin
+            irq_corrected_enable <= frame_data[1];
+        end
+    end
+
+    always_ff @(posedge ring_clk) begin
+        if (rst_stage1 || !core_ready_sync) begin
+            irq_corrected_acked <= 16'd0;
+        end else if (write_ok && address == ADDR_IRQ_CORRECTED && frame_data[2]) begin
+            irq_corrected_acked <= counter_copy[6];
+        end
+    end
+
     always_ff @(posedge ring_clk) begin
         if (rst_stage1) begin
             irq <= 1'b0;
         end else begin
-            irq <= (irq_status & irq_enable) != 4'd0;
+            irq <= (irq_status & irq_enable) != 4'd0
+                || (irq_corrected_pending && irq_corrected_enable);
         end
     end
 
