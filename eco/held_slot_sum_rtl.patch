ECO 4 (release 2.1): P(n) is loaded with the delay-1 coefficient, in the lane pass after strobe n, so that a hold of slot 2 or 3 cannot change it before y(n)

--- a/rtl/slicer.sv
+++ b/rtl/slicer.sv
@@ -39,8 +39,13 @@
     end
   end
 
+  // P(n) is taken with the delay-1 coefficient, in the lane pass after
+  // strobe n and before that pass reaches the window sums, so that a hold of
+  // slot 2 or 3 after the strobe cannot change it before y(n) (release 2.1).
   always_ff @(posedge clk) begin
-    partial_sum <= partial_next;
+    if (delay_one_capture) begin
+      partial_sum <= partial_next;
+    end
   end
 
   // ==========================================================================
