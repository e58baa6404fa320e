diff --git a/rtl/bist_control.sv b/rtl/bist_control.sv
index ec45dc5..a6079e8 100644
--- a/rtl/bist_control.sv
+++ b/rtl/bist_control.sv
@@ -98,7 +98,8 @@ module bist_control (
             state <= FINISH;
         end
         default: begin
-          state <= IDLE;
+          if (finish_q)
+            state <= IDLE;
         end
       endcase
     end
diff --git a/rtl/register_port.sv b/rtl/register_port.sv
index d52fcd7..0c00651 100644
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -25,6 +25,7 @@ module register_port (
   logic bist_done_sync;
   logic bist_fail_sync;
   logic result_hidden;
+  logic port_reset_q;
   logic issue;
   logic bist_start_q;
 
@@ -96,15 +97,22 @@ module register_port (
     .q     ({bist_fail_sync, bist_done_sync})
   );
 
-  // after a port reset the pins wait for the next run's result
+  // Only a result already there at the first edge of a port reset is
+  // hidden, so a run that ends during the reset shows after the release.
+  // The pins are held low by the registered reset, which keeps rst_reg_n's
+  // test-mode bypass off the path to the pins.
   always_ff @(posedge clk) begin
-    if (!rst_n)
-      result_hidden <= 1'b1;
-    else if (!bist_done_sync)
+    port_reset_q <= ~rst_n;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!bist_done_sync)
       result_hidden <= 1'b0;
+    else if (!rst_n & !port_reset_q)
+      result_hidden <= 1'b1;
   end
 
-  assign bist_done = bist_done_sync & ~result_hidden;
-  assign bist_fail = bist_done_sync & bist_fail_sync & ~result_hidden;
+  assign bist_done = ~port_reset_q & bist_done_sync & ~result_hidden;
+  assign bist_fail = ~port_reset_q & bist_done_sync & bist_fail_sync & ~result_hidden;
 
 endmodule
