ECO 4 (release 2.1): a window load whose next strobe does not come stays pending and is made at the next strobe

--- a/rtl/feedback.sv
+++ b/rtl/feedback.sv
@@ -120,7 +120,10 @@
       update_enable <= pair_strobe && lms_enable;
       begin_now     <= pair_strobe ? shadow_begin : '0;
       switch_now    <= pair_strobe ? load_pending : '0;
-      load_pending  <= pair_strobe ? lowest(window_load) : '0;
+      // A window load whose next strobe does not come, because lock is
+      // lost or a relock drops the half pair, waits for the next strobe,
+      // since the tracker does not repeat it (release 2.1).
+      load_pending  <= pair_strobe ? lowest(window_load) : load_pending;
       save_pending  <= pair_strobe ? lowest(save_window) : '0;
     end
   end
