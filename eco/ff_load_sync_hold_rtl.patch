ECO 4 (release 2.1): a feedforward word that has come back from its image before its read slot takes no LMS update, also as the multiplier's operand

--- a/rtl/feedforward.sv
+++ b/rtl/feedforward.sv
@@ -339,10 +339,13 @@
       end
     end
 
+    // A symbol whose strobe brings a load makes no update, so a word that
+    // has come back from its image before the slot that reads it is taken
+    // as stored, also for the operand (release 2.1).
     always_comb begin
       if (load_active) begin
         next_word[COEF_WIDTH * lane +: COEF_WIDTH] = image_word[COEF_WIDTH * lane +: COEF_WIDTH];
-      end else if (update_active) begin
+      end else if (update_active && !load_window) begin
         next_word[COEF_WIDTH * lane +: COEF_WIDTH] = saturated;
       end else begin
         next_word[COEF_WIDTH * lane +: COEF_WIDTH] = current;
