ECO 4 (release 2.1): the bench checks the five changes, and the unit benches expect ID 0x1E0C and list no miss

--- a/tb/iloilo_tb.sv
+++ b/tb/iloilo_tb.sv
@@ -34,7 +34,7 @@
   localparam logic [6:0] MEM_DATA3        = 7'h1D;
   localparam logic [6:0] MEM_COMMAND      = 7'h1E;
 
-  localparam logic [15:0] CHIP_ID = 16'h1E0B;
+  localparam logic [15:0] CHIP_ID = 16'h1E0C;
 
   // CONTROL bits
   localparam logic [15:0] LMS_ON          = 16'h0003;
@@ -526,6 +526,7 @@
     real per_symbol;
 
     u_monitor.spacing_from = 2000;
+    scan_sampling = 1'b1;
     run_case("workload");
     if (u_monitor.valid_count < 2) begin
       fail("no valid output stream to measure");
@@ -556,6 +557,7 @@
         fail($sformatf("input to output latency %0d core cycles, at most 24 expected", u_monitor.io_latency_max));
       end
     end
+    check_scan_outputs();
   endtask
 
   // --------------------------------------------------------------------------
@@ -673,6 +675,8 @@
     check_held_slot(LATE_EDGES, 8, "slot 3 held");
     check_held_slot(LATE_EDGES - 1, 7, "slot 2 held");
     check_read_resets();
+    check_held_slot_feedback(LATE_EDGES, 8, "slot 3 held");
+    check_held_slot_feedback(LATE_EDGES - 1, 7, "slot 2 held");
   endtask
 
   // Late pair and sample reset. The late second sample arrives in slot 1 and
@@ -961,6 +965,7 @@
       end
     end
     check_register(ID, CHIP_ID, "ID of release 1.4");
+    check_register(ID, CHIP_ID, "ID of release 2.1");
 
     // back-to-back frames, each one's data on MISO checked in the next
     u_spi.gap = 2.0 * u_spi.half_period;
@@ -1551,6 +1556,8 @@
   task automatic test_lock_loss();
     run_case("lock_loss");
     check_bit(STATUS, STATUS_FIELD, 1'b1, "field counter loaded by the field sync segment after two losses");
+    check_case("window_load_lock_loss");
+    check_images("window_load_lock_loss");
     check_late_pair_update();
   endtask
 
@@ -1686,6 +1693,8 @@
     check_images("relock_ff_load");
     run_case("relock_window_load");
     check_images("relock_window_load");
+    check_case("ff_load_sync_hold");
+    check_images("ff_load_sync_hold");
   endtask
 
   task automatic test_limits();
@@ -1963,6 +1972,156 @@
   endtask
 
   // ==========================================================================
+  // Release 2.1 checks
+  // ==========================================================================
+
+  // case run whose failures name the case
+  task automatic check_case(string name);
+    int errors_before;
+
+    errors_before = u_monitor.errors;
+    run_case(name);
+    if (u_monitor.mismatches > 0 || u_monitor.observed_count != u_monitor.expected_count) begin
+      fail($sformatf("%s: %0d of %0d valid symbols differ from the model, %0d seen", name, u_monitor.mismatches,
+                     u_monitor.expected_count, u_monitor.observed_count));
+    end else if (u_monitor.errors != errors_before) begin
+      fail($sformatf("%s: the FEC monitor failed %0d checks", name, u_monitor.errors - errors_before));
+    end
+  endtask
+
+  // The scan outputs are held at 0 while scan_en is 0. The RTL has no
+  // chains, so only a netlist can fail this.
+  bit          scan_sampling;
+  int          scan_samples;
+  int          scan_nonzero;
+  longint      scan_first_cycle;
+  logic [3:0]  scan_first_value;
+
+  always @(negedge clk) begin
+    if (scan_sampling) begin
+      scan_samples++;
+      if (scan_out !== 4'b0000) begin
+        if (scan_nonzero == 0) begin
+          scan_first_cycle = u_monitor.cycle;
+          scan_first_value = scan_out;
+        end
+        scan_nonzero++;
+      end
+    end
+  end
+
+  task automatic check_scan_outputs();
+    scan_sampling = 1'b0;
+    if (scan_samples == 0) begin
+      fail("scan_out: no cycle sampled");
+    end else if (scan_nonzero > 0) begin
+      fail($sformatf("scan_out: %0d of %0d cycles not 0000 with scan_en 0, first %b at cycle %0d", scan_nonzero,
+                     scan_samples, scan_first_value, scan_first_cycle));
+    end
+  endtask
+
+  // Held slots of cases 29 and 31 with feedback taps other than 0. The
+  // stream is that of check_held_slot, sent with both LMS loops on at
+  // mu_ff = 0 and mu_fb = 8, so every decision of the alignment moves the
+  // taps. Every symbol is the model's (model/held_slot_words.py
+  // --feedback), up to the late pair's, whose y(n) shows in its soft value.
+  localparam logic [15:0] HELD_FEEDBACK_WORDS [LATE_PAIR] = '{
+    16'h0C00, 16'h0400, 16'h0400, 16'h0400, 16'h0400, 16'h0400, 16'h0400, 16'h0400, 16'h0400, 16'h0400,
+    16'h0400, 16'h0400, 16'h0400, 16'h0401, 16'h0401, 16'h0401, 16'h0401, 16'h0401, 16'h0402, 16'h0402,
+    16'h0402, 16'h0402, 16'h0403, 16'h0403, 16'h0403, 16'h0084, 16'h0401, 16'h0402, 16'h0403, 16'h02EC
+  };
+
+  // last valid symbol at the pads
+  logic [15:0] late_symbol;
+  logic        late_clock_last;
+
+  always @(negedge clk) begin
+    if (fec_clk === 1'b1 && late_clock_last === 1'b0 && fec_valid === 1'b1) begin
+      late_symbol = {3'b000, fec_field_sync, fec_seg_sync, fec_decision, fec_soft};
+    end
+    late_clock_last = fec_clk;
+  end
+
+  task automatic check_held_slot_feedback(int edges, int low_expected, string hold);
+    logic [15:0] value;
+    string       what;
+    int          pairs;
+    int          first;
+    int          late;
+    int          checked;
+    int          mismatches;
+    int          low_cycles;
+
+    what = {"held_slot_feedback, ", hold};
+
+    // reset taps, both LMS loops on from the alignment
+    u_spi.write(STEP, 16'h0800);
+    u_spi.write(CONTROL, DATAPATH_RESET | SAMPLE_RESET);
+    cycles(60);
+    pairs = u_source.pair_count;
+    wait (u_source.pair_count != pairs);
+    cycles(HELD_RELEASE_EDGES);
+    #(0.2 * period_ns);
+    u_spi.frame_now(24, {8'h00, 1'b1, CONTROL, LMS_ON}, value);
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
+    for (int i = 0; i < LATE_PAIR; i++) begin
+      chosen_expected[first + i] = HELD_FEEDBACK_WORDS[i];
+    end
+    u_source.late_pair = late;
+    checked            = stream_checked;
+    mismatches         = stream_mismatches;
+    u_source.restart_segment();
+
+    // sample reset at the end of slot 0 (edges = LATE_EDGES) or slot 9
+    wait (u_source.pair_count == late - LATE_LEAD + 1);
+    cycles(edges);
+    #(0.2 * period_ns);
+    u_spi.frame_now(24, {8'h00, 1'b1, CONTROL, LMS_ON | SAMPLE_RESET}, value);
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
+    // the late pair's symbol, then the whole alignment
+    cycles(100);
+    if (late_symbol !== HELD_FEEDBACK_WORDS[LATE_PAIR - 1]) begin
+      fail($sformatf("%s: symbol of the late pair %0d is %04h, expected %04h", what, late, late_symbol,
+                     HELD_FEEDBACK_WORDS[LATE_PAIR - 1]));
+    end
+    if (stream_mismatches != mismatches) begin
+      fail($sformatf("%s: %0d of %0d symbols differ from the model", what, stream_mismatches - mismatches,
+                     LATE_PAIR));
+    end
+    if (stream_checked - checked != LATE_PAIR || stream_pair != late) begin
+      fail($sformatf("%s: %0d symbols checked up to pair %0d, %0d up to pair %0d expected", what,
+                     stream_checked - checked, stream_pair, LATE_PAIR, late));
+    end
+    u_spi.write(CONTROL, 16'h0000);
+    chosen_expected.delete();
+  endtask
+
+  // ==========================================================================
   // Run selection and verdict
   // ==========================================================================
 
--- a/tests/unit/README.rst
+++ b/tests/unit/README.rst
@@ -129,6 +129,14 @@
 model makes it at the next strobed pair. The RTL writes the image's taps
 but keeps the old start.
 
+Release 2.1 (ECO 4) mends both misses, so its copy of ``misses.tsv``
+lists none and every bench passes on its RTL. The register port bench
+expects ID 0x1E0C there. The top bench of release 2.1 checks both cases
+with LMS on and feedback taps other than 0, and a window load followed at
+once by a loss of lock, which the specification of release 2.1 makes at
+the slot of the missing strobe (``tb/README.rst``, section 10). No unit
+bench checks that load.
+
 The outcome of ``make unit-faults`` is given in this table. Each fault made
 its bench fail.
 
--- a/tests/unit/misses.tsv
+++ b/tests/unit/misses.tsv
@@ -1,3 +1 @@
 bench	failure	reason
-feedforward	^FAIL .*ff_sum .* after slot [016789] held [1-6] cycles \(sync hold, load at pair n\)$	the multiplier takes the LMS-updated word for a coefficient word that came back from its image before its read slot, so F(0) of the new alignment is wrong after a sync hold that follows a pair with a feedforward load while LMS is on; kept, since release 2.0 keeps release 1.4's function
-feedback	^FAIL (y\(96\)|decision 96:) .* after slot [23] held [23] cycles \(search hold\)$	after slot 2 or 3 is held right after a strobe, the next lane pass has already moved the partial sum before y is registered, so y and the decision of that pair are wrong whenever feedback taps are not 0; kept, since release 2.0 keeps release 1.4's function
--- a/tests/unit/register_port_tb.sv
+++ b/tests/unit/register_port_tb.sv
@@ -333,7 +333,7 @@
     foreach (reset_values[i]) begin
       reset_values[i] = 16'h0000;
     end
-    reset_values[7'h00] = 16'h1E0B;
+    reset_values[7'h00] = 16'h1E0C;
     reset_values[7'h01] = 16'h0003;
     reset_values[7'h02] = 16'h0041;
     reset_values[7'h04] = 16'h0006;
@@ -363,7 +363,7 @@
     for (int address = 0; address < 32; address++) begin
       check_register(7'(address), reset_values[address]);
     end
-    check_register(7'h00, 16'h1E0B, "ID of release 1.4, ");
+    check_register(7'h00, 16'h1E0C, "ID of release 2.1, ");
 
     // frames with 23, 25 and 48 bits
     strobes_before = strobes;
