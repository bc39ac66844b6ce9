--- a/tb/iloilo_tb.sv
+++ b/tb/iloilo_tb.sv
@@ -1325,6 +1325,141 @@
   task automatic test_lock_loss();
     run_case("lock_loss");
     check_bit(STATUS, STATUS_FIELD, 1'b1, "field counter loaded by the field sync segment after two losses");
+    check_late_pair_update();
+  endtask
+
+  // Loss of lock in the cycle that strobes the late pair L, with the timing
+  // of check_late_pair_reset, the reset taps, mu_ff = 0 and mu_fb = 8. The
+  // CONTROL write that sets sample_reset also turns feedback LMS on, so
+  // pair L is the only one whose feedback update is enabled. The pair has a
+  // strobe, so both updates must be made. Every decision of the alignment is
+  // a = 1 with g = -1, and of the samples that the feedforward update reads
+  // only x0(L - 2) = -512 is not 0. The update therefore leaves c_1 = -512
+  // and b = 4 at the delays 1 to L - 2. The next alignment runs with LMS off
+  // and carries level 7 on every second sample and 0 or 256 on every first
+  // one, so its decisions are y(n) = 64 x1(n - 1) - 4 x0(n) + 4 (a(n - 1) +
+  // ... + a(n - 28)), worked out here. Each update moves the soft values on
+  // its own, and dropped updates leave 0738 throughout.
+  localparam int UPDATE_SYMBOLS = 32;
+  localparam int UPDATE_DELAYS  = LATE_PAIR - 2;
+
+  task automatic check_late_pair_update();
+    logic [15:0] value;
+    logic [15:0] expected;
+    logic [15:0] observed;
+    logic        clock_last;
+    int          first;
+    int          late;
+    int          checked;
+    int          low_cycles;
+    int          waited;
+    int          y;
+    int          code;
+    int          soft_value;
+    int          levels [UPDATE_SYMBOLS + 1];
+
+    u_source.idle();
+    reset_chip();
+    u_spi.write(STEP, 16'h0800);
+    u_spi.write(CONTROL, LMS_FF_ON);
+    u_source.start_generator(0);
+
+    // chosen stream, aligned at pair first
+    first = u_source.pair_count;
+    late  = first + LATE_PAIR;
+    for (int pair = first; pair <= late; pair++) begin
+      u_source.chosen_x0[pair] = '0;
+      u_source.chosen_x1[pair] = '0;
+    end
+    u_source.chosen_x0[late - 2] = -10'sd512;
+    u_source.late_pair = late;
+    checked      = stream_checked;
+    stream_check = 1'b1;
+    u_source.restart_segment();
+
+    // sample reset at the end of slot 0 of the late pair's symbol
+    wait (u_source.pair_count == late - LATE_LEAD + 1);
+    cycles(LATE_EDGES);
+    #(0.2 * period_ns);
+    u_spi.frame_now(24, {8'h00, 1'b1, CONTROL, LMS_ON | SAMPLE_RESET}, value);
+
+    @(negedge clk);
+    while (fec_clk !== 1'b0) begin
+      @(negedge clk);
+    end
+    low_cycles = 0;
+    while (fec_clk === 1'b0 && low_cycles < 20) begin
+      low_cycles++;
+      @(negedge clk);
+    end
+    if (low_cycles != 8) begin
+      fail($sformatf("late pair update: fec_clk low for %0d core cycles after the strobe, 8 expected", low_cycles));
+    end
+    cycles(100);
+    if (stream_checked - checked != LATE_PAIR || stream_pair != late) begin
+      fail($sformatf("late pair update: %0d symbols checked up to pair %0d, %0d up to pair %0d expected",
+                     stream_checked - checked, stream_pair, LATE_PAIR, late));
+    end
+    stream_check = 1'b0;
+
+    // next alignment, LMS off
+    u_spi.write(CONTROL, 16'h0000);
+    cycles(20);
+    first = u_source.pair_count;
+    for (int pair = first; pair <= first + UPDATE_SYMBOLS + 1; pair++) begin
+      u_source.chosen_x0[pair] = pair % 2 ? 10'sd256 : '0;
+      u_source.chosen_x1[pair] = 10'sd224;
+    end
+    u_source.restart_segment();
+
+    // Decision n leaves as valid symbol n - 1, with the flags of pair n - 1.
+    // Decision 0 does not leave, and its level is worked out with decision 1.
+    checked    = 0;
+    waited     = 0;
+    clock_last = fec_clk;
+    while (checked < UPDATE_SYMBOLS && waited < 2000) begin
+      @(negedge clk);
+      waited++;
+      if (fec_clk === 1'b1 && clock_last === 1'b0 && fec_valid === 1'b1) begin
+        for (int n = checked == 0 ? 0 : checked + 1; n <= checked + 1; n++) begin
+          y = -4 * u_source.sample_at(first + n, 0);
+          if (n > 0) begin
+            y += 64 * u_source.sample_at(first + n - 1, 1);
+          end
+          for (int delay = 1; delay <= UPDATE_DELAYS && delay <= n; delay++) begin
+            y += 4 * levels[n - delay];
+          end
+          code       = (y >>> 12) + 4;
+          code       = code < 0 ? 0 : code > 7 ? 7 : code;
+          soft_value = y >>> 8;
+          soft_value = soft_value < -128 ? -128 : soft_value > 127 ? 127 : soft_value;
+          levels[n]  = 2 * code - 7;
+        end
+        expected = {u_source.expected_word(first + checked)[15:11], 3'(code), 8'(soft_value)};
+        observed = {3'b000, fec_field_sync, fec_seg_sync, fec_decision, fec_soft};
+        if (observed !== expected) begin
+          fail($sformatf("late pair update: decision %0d of the next alignment is %04h, expected %04h", checked + 1,
+                         observed, expected));
+        end
+        checked++;
+      end
+      clock_last = fec_clk;
+    end
+    if (checked < UPDATE_SYMBOLS) begin
+      fail($sformatf("late pair update: %0d of %0d symbols of the next alignment came out", checked,
+                     UPDATE_SYMBOLS));
+    end
+  endtask
+
+  // A relock on the second sample of a pair holds slot 0 for 5 cycles,
+  // while the image words of a load are read. The swap after each sequence
+  // saves the loaded taps, which are read back against the model.
+  task automatic test_relock();
+    run_case("relock");
+    run_case("relock_ff_load");
+    check_images("relock_ff_load");
+    run_case("relock_window_load");
+    check_images("relock_window_load");
   endtask
 
   task automatic test_limits();
@@ -1345,7 +1480,7 @@
       "reset_alone":    test_reset_alone();
       "reset_together": test_reset_together();
       "spi_frames":     test_spi_frames();
-      "relock":         run_case("relock");
+      "relock":         test_relock();
       "swap":           test_swap();
       "span_ends":      run_case("span_ends");
       "collisions":     test_collisions();
