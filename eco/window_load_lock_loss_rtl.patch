ECO 4 (release 2.1): a window load is made at the next strobe slot when no pair is strobed there

--- a/rtl/feedback.sv
+++ b/rtl/feedback.sv
@@ -119,7 +119,11 @@
       // because every decision that their updates would take is invalid.
       update_enable <= pair_strobe && lms_enable;
       begin_now     <= pair_strobe ? shadow_begin : '0;
-      switch_now    <= pair_strobe ? load_pending : '0;
+      // A window load is made at the next strobe slot even when no pair is
+      // strobed there (a loss of lock or a dropped half pair), since its
+      // taps are read before that slot and the tracker does not repeat it
+      // (release 2.1).
+      switch_now    <= load_pending;
       load_pending  <= pair_strobe ? lowest(window_load) : '0;
       save_pending  <= pair_strobe ? lowest(save_window) : '0;
     end
