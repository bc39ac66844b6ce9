--- a/tb/iloilo_tb.sv
+++ b/tb/iloilo_tb.sv
@@ -251,6 +251,7 @@
   bit          stream_field_loaded;
   logic        stream_valid_last;
   logic        stream_clock_last;
+  logic [15:0] chosen_expected [int];
 
   always @(negedge clk) begin
     logic [15:0] expected;
@@ -263,7 +264,8 @@
           stream_field_loaded = 1'b0;
         end
         if (stream_pair >= 0) begin
-          expected = u_source.expected_word(stream_pair);
+          expected = chosen_expected.exists(stream_pair) ? chosen_expected[stream_pair]
+                                                         : u_source.expected_word(stream_pair);
           if (u_source.field_start(stream_pair)) begin
             expected[12]        = stream_field_loaded;
             stream_field_loaded = 1'b1;
@@ -665,6 +667,8 @@
     expect_symbols(20, "traffic during the SPI frame resets");
 
     check_late_pair_reset();
+    check_held_slot(LATE_EDGES, 8, "slot 3 held");
+    check_held_slot(LATE_EDGES - 1, 7, "slot 2 held");
   endtask
 
   // Late pair and sample reset. The late second sample arrives in slot 1 and
@@ -737,6 +741,91 @@
   endtask
 
   // --------------------------------------------------------------------------
+
+  // Held slots whose repeated products are not 0. The late-pair stream takes
+  // x1 = -512 on pair L - 5 and x1 = -96 on pair L - 1, the late pair's
+  // main-tap sample, with every other sample 0. With LMS on at mu_ff = 0 the
+  // updates of symbols L - 3 to L - 1 move c_0, c_2 and c_4 by -512, so a
+  // repeated word 0 adds c_2 x1(L - 1) = 7680 x -96 again and a repeated
+  // word 1 adds c_4 x1(L - 1) = -512 x -96. The words of pairs L - 5 to
+  // L - 1 are the model's for these samples (model/held_slot_words.py).
+  // Every earlier symbol is 0400, and 0C00 for the sync pair.
+  //
+  // The frame that releases the sample reset starts 9 edges after the
+  // smp_clk fall that begins a pair, the middle of the starts (7 to 11
+  // edges) after which the crossing toggle is 1 with every second sample, so
+  // that the late write's reset clears it. A start 2 to 6 edges after the
+  // fall leaves the toggle at 0 there, and no slot is held.
+  localparam int          HELD_RELEASE_EDGES = 9;
+  localparam logic [15:0] HELD_WORDS [5]     = '{16'h0080, 16'h0400, 16'h0400, 16'h0401, 16'h02E9};
+
+  task automatic check_held_slot(int edges, int low_expected, string what);
+    logic [15:0] value;
+    int          pairs;
+    int          first;
+    int          late;
+    int          checked;
+    int          low_cycles;
+
+    // reset taps, LMS of the feedforward filter on from the alignment
+    u_spi.write(STEP, 16'h0600);
+    u_spi.write(CONTROL, DATAPATH_RESET | SAMPLE_RESET);
+    cycles(60);
+    pairs = u_source.pair_count;
+    wait (u_source.pair_count != pairs);
+    cycles(HELD_RELEASE_EDGES);
+    #(0.2 * period_ns);
+    u_spi.frame_now(24, {8'h00, 1'b1, CONTROL, LMS_FF_ON}, value);
+    cycles(40);
+
+    // chosen stream, aligned at pair first
+    first = u_source.pair_count;
+    late  = first + LATE_PAIR;
+    for (int pair = first; pair <= late; pair++) begin
+      u_source.chosen_x0[pair] = '0;
+      u_source.chosen_x1[pair] = '0;
+    end
+    u_source.chosen_x1[late - 5] = -10'sd512;
+    u_source.chosen_x1[late - 1] = -10'sd96;
+    for (int i = 0; i < 5; i++) begin
+      chosen_expected[late - 5 + i] = HELD_WORDS[i];
+    end
+    u_source.late_pair = late;
+    checked = stream_checked;
+    u_source.restart_segment();
+
+    // sample reset at the end of slot 0 (edges = LATE_EDGES) or slot 9
+    wait (u_source.pair_count == late - LATE_LEAD + 1);
+    cycles(edges);
+    #(0.2 * period_ns);
+    u_spi.frame_now(24, {8'h00, 1'b1, CONTROL, LMS_FF_ON | SAMPLE_RESET}, value);
+
+    // fec_clk low time after the strobe
+    @(negedge clk);
+    while (fec_clk !== 1'b0) begin
+      @(negedge clk);
+    end
+    low_cycles = 0;
+    while (fec_clk === 1'b0 && low_cycles < 20) begin
+      low_cycles++;
+      @(negedge clk);
+    end
+    if (low_cycles != low_expected) begin
+      fail($sformatf("%s: fec_clk low for %0d core cycles after the late pair's strobe, %0d expected", what,
+                     low_cycles, low_expected));
+    end
+
+    // every symbol of the alignment up to the late pair's, then none
+    cycles(100);
+    if (stream_checked - checked != LATE_PAIR || stream_pair != late) begin
+      fail($sformatf("%s: %0d symbols checked up to pair %0d, %0d up to pair %0d expected", what,
+                     stream_checked - checked, stream_pair, LATE_PAIR, late));
+    end
+    u_spi.write(CONTROL, 16'h0000);
+    chosen_expected.delete();
+  endtask
+
+  // --------------------------------------------------------------------------
 
   // rst_n alone or with both register resets, asserted in each core cycle of
   // a sample period; register resets written in back-to-back frames at five
