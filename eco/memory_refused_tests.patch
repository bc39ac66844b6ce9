--- a/tb/iloilo_tb.sv
+++ b/tb/iloilo_tb.sv
@@ -34,11 +34,14 @@
   localparam logic [6:0] MEM_DATA3        = 7'h1D;
   localparam logic [6:0] MEM_COMMAND      = 7'h1E;
 
+  localparam logic [15:0] CHIP_ID = 16'h1E0B;
+
   // CONTROL bits
   localparam logic [15:0] LMS_ON          = 16'h0003;
   localparam logic [15:0] LMS_FF_ON       = 16'h0001;
   localparam logic [15:0] DATAPATH_RESET  = 16'h0008;
   localparam logic [15:0] SAMPLE_RESET    = 16'h0010;
+  localparam logic [15:0] IRQ_ENABLE      = 16'h0020;
 
   // STATUS and IRQ bits
   localparam int STATUS_LOCKED      = 0;
@@ -658,8 +661,8 @@
     check_register(STEP, 16'h0607, "write after a frame cut at 12 bits");
     u_spi.frame(12, {20'h00000, 1'b0, THRESHOLDS, 4'h0}, value);
     u_spi.frame(24, {8'h00, 1'b0, ID, 16'h0000}, value);
-    if (value !== 16'h1E0A) begin
-      fail($sformatf("a read frame cut at 12 bits changed the read data to %04h, expected 1E0A", value));
+    if (value !== CHIP_ID) begin
+      fail($sformatf("a read frame cut at 12 bits changed the read data to %04h, expected %04h", value, CHIP_ID));
     end
     u_spi.clocks_without_select(30);
     check_register(STEP, 16'h0607, "STEP after spi_sclk pulses with spi_cs_n high");
@@ -681,8 +684,15 @@
   localparam int LATE_LEAD  = 26;
   localparam int LATE_EDGES = 4;
 
+  // The frame that releases the sample reset starts 9 edges after the
+  // smp_clk fall that begins a pair, so that the crossing toggle is 1 with
+  // every second sample whatever phase the run has reached. From 2 to 6
+  // edges it would be 0 at the late pair, and no slot would be held.
+  localparam int LATE_RELEASE_EDGES = 9;
+
   task automatic check_late_pair_reset();
     logic [15:0] value;
+    int          pairs;
     int          first;
     int          late;
     int          checked;
@@ -692,7 +702,11 @@
     u_spi.write(STEP, 16'h0600);
     u_spi.write(CONTROL, SAMPLE_RESET);
     cycles(60);
-    u_spi.write(CONTROL, LMS_FF_ON);
+    pairs = u_source.pair_count;
+    wait (u_source.pair_count != pairs);
+    cycles(LATE_RELEASE_EDGES);
+    #(0.2 * period_ns);
+    u_spi.frame_now(24, {8'h00, 1'b1, CONTROL, LMS_FF_ON}, value);
     cycles(40);
 
     // chosen stream, aligned at pair first
@@ -929,7 +943,7 @@
                   WEIGHT_RATE, THRESHOLDS, LAG_TOLERANCE, SWAP_SEGMENT, WEIGHT, EARLY_LAG, EARLY_MAGNITUDE,
                   LATE_LAG, LATE_MAGNITUDE, COMMAND, 7'h13, 7'h17, MEM_SELECT, MEM_ADDRESS, MEM_DATA0,
                   MEM_DATA1, MEM_DATA2, MEM_DATA3, MEM_COMMAND, 7'h1F, 7'h7F};
-    values    = '{16'h1E0A, 16'h0003, 16'h0000, 16'h0000, 16'h0006, 16'h0139, 16'h0010, 16'h0180, 16'h0008,
+    values    = '{CHIP_ID, 16'h0003, 16'h0000, 16'h0000, 16'h0006, 16'h0139, 16'h0010, 16'h0180, 16'h0008,
                   16'h0002, 16'hA060, 16'h0004, 16'h0006, 16'h0000, 16'h0000, 16'h0000,
                   16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
                   16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
@@ -945,15 +959,16 @@
                        values[i - 1]));
       end
     end
+    check_register(ID, CHIP_ID, "ID of release 1.4");
 
     // back-to-back frames, each one's data on MISO checked in the next
     u_spi.gap = 2.0 * u_spi.half_period;
     u_spi.write(THRESHOLDS, 16'hC3A5);
     u_spi.frame(24, {8'h00, 1'b0, THRESHOLDS, 16'h0000}, value);
     frame_expect({1'b0, ID, 16'h0000}, 16'hC3A5, "read of THRESHOLDS after a write");
-    frame_expect({1'b1, THRESHOLDS, 16'h3C5A}, 16'h1E0A, "write frame after a read");
-    frame_expect({1'b1, 7'h4A, 16'hFFFF}, 16'h1E0A, "write to address 4A");
-    frame_expect({1'b0, THRESHOLDS, 16'h0000}, 16'h1E0A, "read after two writes");
+    frame_expect({1'b1, THRESHOLDS, 16'h3C5A}, CHIP_ID, "write frame after a read");
+    frame_expect({1'b1, 7'h4A, 16'hFFFF}, CHIP_ID, "write to address 4A");
+    frame_expect({1'b0, THRESHOLDS, 16'h0000}, CHIP_ID, "read after two writes");
     frame_expect({1'b0, STEP, 16'h0000}, 16'h3C5A, "THRESHOLDS after a write to 4A");
     frame_expect({1'b1, STEP, 16'hFFFF}, 16'h0006, "STEP before the write");
     frame_expect({1'b0, STEP, 16'h0000}, 16'h0006, "read frame after a write");
@@ -965,9 +980,9 @@
     u_spi.frame(25, {7'h00, 1'b1, STEP, 16'h0305, 1'b1}, value);
     check_register(STEP, 16'h0F0F, "STEP after writes of 23 and 25 bits");
     u_spi.frame(23, {9'h000, 1'b0, THRESHOLDS, 15'h0000}, value);
-    frame_expect({1'b0, ID, 16'h0000}, 16'h1E0A, "read data after a read of 23 bits");
+    frame_expect({1'b0, ID, 16'h0000}, CHIP_ID, "read data after a read of 23 bits");
     u_spi.frame(25, {7'h00, 1'b0, THRESHOLDS, 16'h0000, 1'b0}, value);
-    frame_expect({1'b0, ID, 16'h0000}, 16'h1E0A, "read data after a read of 25 bits");
+    frame_expect({1'b0, ID, 16'h0000}, CHIP_ID, "read data after a read of 25 bits");
 
     // the first frame after rst_n, a write whose data MSB matters
     u_spi.gap = 4.0 * u_spi.half_period;
@@ -1014,7 +1029,7 @@
     end
     test_mode = 1'b0;
     reset_chip();
-    check_register(ID, 16'h1E0A, "ID read after leaving test_mode");
+    check_register(ID, CHIP_ID, "ID read after leaving test_mode");
   endtask
 
   task automatic frame_expect(logic [23:0] word, logic [15:0] expected, string what);
@@ -1109,7 +1124,8 @@
       fail($sformatf("image B word 41 read during the swap gives %016h, expected 0123456789ABCDEF", word));
     end
     check_register(MEM_ADDRESS, 16'd42, "MEM_ADDRESS after the read during the swap and the commands made while busy");
-    check_bit(IRQ, IRQ_MEMORY_REFUSED, 1'b0, "memory refused interrupt after a command made while busy");
+    check_bit(IRQ, IRQ_MEMORY_REFUSED, 1'b1, "case 11b: memory refused after a MEM_COMMAND while an image read waits");
+    u_spi.write(IRQ, 16'h0010);
     check_bit(STATUS, STATUS_REFERENCE, 1'b1, "reference path after the swap");
 
     // the saved image A holds the taps in use
@@ -1136,6 +1152,17 @@
     if (value[STATUS_SEQUENCE] !== 1'b1 || value[STATUS_MEMORY_BUSY] !== 1'b1) begin
       fail($sformatf("STATUS %04h while an image write waits for the swap, sequence and memory busy expected", value));
     end
+
+    // The first command after STATUS shows memory busy 0 writes the data
+    // again to word 32, which no sequence uses.
+    waited = 0;
+    while (value[STATUS_MEMORY_BUSY] !== 1'b0 && waited < 10) begin
+      u_spi.read(STATUS, value);
+      waited++;
+    end
+    u_spi.write(MEM_COMMAND, 16'h0001);
+    check_bit(IRQ, IRQ_MEMORY_REFUSED, 1'b0, "case 11d: memory refused after the first MEM_COMMAND once not busy");
+    check_register(MEM_ADDRESS, 16'd33, "case 11d: MEM_ADDRESS after the first MEM_COMMAND once memory busy reads 0");
     wait (u_source.pair_count >= swap_pair + 200);
     check_bit(STATUS, STATUS_MEMORY_BUSY, 1'b0, "memory busy after the swap back");
     check_bit(STATUS, STATUS_REFERENCE, 1'b0, "reference path after the swap back");
@@ -1152,6 +1179,7 @@
     wait (u_source.pair_count >= start + 1024 + 300);
     u_spi.write(MEM_COMMAND, 16'h0000);
     check_bit(STATUS, STATUS_MEMORY_BUSY, 1'b1, "memory busy while the estimate read waits");
+    check_busy_writes();
     waited = 0;
     value  = 16'hFFFF;
     while (value[STATUS_MEMORY_BUSY] !== 1'b0 && waited < 40) begin
@@ -1255,6 +1283,113 @@
     check_register(MEM_ADDRESS, 16'd8, "MEM_ADDRESS after a pass of estimate reads");
   endtask
 
+  // Writes while the estimate read waits for the report. They take about
+  // 1,500 of the 2,750 symbols left before it. Every frame ends at the same
+  // clk phase, so a refused command must raise sts_irq as many edges after
+  // its frame as a CONTROL frame that sets irq_enable over a set bit does,
+  // one cycle after the register.
+  localparam logic [63:0] BUSY_MARKER    = 64'h7E57_C3A5_5A3C_0FF0;
+  localparam int          IRQ_EDGE_LIMIT = 20;
+
+  task automatic read_memory_registers(output logic [15:0] values [6]);
+    logic [15:0] value;
+    u_spi.frame(24, {8'h00, 1'b0, MEM_SELECT, 16'h0000}, value);
+    for (int i = 1; i <= 6; i++) begin
+      u_spi.frame(24, {8'h00, 1'b0, i < 6 ? 7'(MEM_SELECT + i) : ID, 16'h0000}, values[i - 1]);
+    end
+  endtask
+
+  task automatic compare_memory_registers(logic [15:0] held [6], string what);
+    logic [15:0] values [6];
+    read_memory_registers(values);
+    for (int i = 0; i < 6; i++) begin
+      if (values[i] !== held[i]) begin
+        fail($sformatf("%s: register %02h reads %04h, expected %04h as before", what, MEM_SELECT + 7'(i), values[i],
+                       held[i]));
+      end
+    end
+  endtask
+
+  // edges of clk from the end of a write frame to sts_irq high
+  task automatic write_to_irq(logic [6:0] address, logic [15:0] data, output int edges);
+    u_spi.write(address, data);
+    edges = 0;
+    while (sts_irq !== 1'b1 && edges < IRQ_EDGE_LIMIT) begin
+      @(posedge clk);
+      #(0.1 * period_ns);
+      edges++;
+    end
+  endtask
+
+  task automatic check_busy_writes();
+    logic [15:0] held [6];
+    logic [15:0] value;
+    int          refused_edges;
+    int          enable_edges;
+
+    read_memory_registers(held);
+    if ({held[5], held[4], held[3], held[2], held[1], held[0]} !== {WINDOW_MARKER, 16'd500, 16'h0003}) begin
+      fail($sformatf("case 11: MEM registers 18 to 1D read %04h %04h %04h %04h %04h %04h as the estimate read waits",
+                     held[0], held[1], held[2], held[3], held[4], held[5]));
+    end
+    u_spi.write(IRQ, 16'h001F);
+    u_spi.write(CONTROL, IRQ_ENABLE);
+
+    // select, address and data written while busy
+    u_spi.write(MEM_SELECT, 16'h0000);
+    u_spi.write(MEM_ADDRESS, 16'd7);
+    for (int i = 0; i < 4; i++) begin
+      u_spi.write(7'(MEM_DATA0 + i), BUSY_MARKER[16 * i +: 16]);
+    end
+    compare_memory_registers(held, "case 11a: MEM registers written while busy");
+    check_register(IRQ, 16'h0000, "case 11a: IRQ after MEM register writes while busy");
+    if (sts_irq !== 1'b0) begin
+      fail("case 11a: sts_irq is 1 after MEM register writes while busy, expected 0");
+    end
+
+    // a write command while busy, then sts_irq against irq_enable
+    write_to_irq(MEM_COMMAND, 16'h0001, refused_edges);
+    if (refused_edges == 0 || refused_edges == IRQ_EDGE_LIMIT) begin
+      fail($sformatf("case 11b: sts_irq is %b %0d clk edges after a MEM_COMMAND frame while busy, expected to rise",
+                     sts_irq, refused_edges));
+    end
+    check_register(IRQ, 16'h0010, "case 11b: IRQ after a MEM_COMMAND write while busy");
+    u_spi.write(CONTROL, 16'h0000);
+    cycles(2);
+    write_to_irq(CONTROL, IRQ_ENABLE, enable_edges);
+    if (refused_edges != enable_edges) begin
+      fail($sformatf("case 11b: sts_irq rose %0d clk edges after the refused MEM_COMMAND frame, %0d after irq_enable",
+                     refused_edges, enable_edges));
+    end
+
+    // a read command while busy
+    u_spi.write(IRQ, 16'h0010);
+    u_spi.write(MEM_COMMAND, 16'h0000);
+    check_register(IRQ, 16'h0010, "case 11b: IRQ after a MEM_COMMAND read while busy");
+    compare_memory_registers(held, "case 11b: MEM registers after commands while busy");
+
+    // clear and refusal in back-to-back frames, in both orders
+    u_spi.gap = 2.0 * u_spi.half_period;
+    u_spi.write(IRQ, 16'h0010);
+    u_spi.write(MEM_COMMAND, 16'h0001);
+    u_spi.gap = 4.0 * u_spi.half_period;
+    check_bit(IRQ, IRQ_MEMORY_REFUSED, 1'b1, "case 11c: memory refused after a clear, then a MEM_COMMAND while busy");
+    u_spi.gap = 2.0 * u_spi.half_period;
+    u_spi.write(MEM_COMMAND, 16'h0001);
+    u_spi.write(IRQ, 16'h0010);
+    u_spi.gap = 4.0 * u_spi.half_period;
+    check_bit(IRQ, IRQ_MEMORY_REFUSED, 1'b0, "case 11c: memory refused after a MEM_COMMAND, then a clear while busy");
+    if (sts_irq !== 1'b0) begin
+      fail("case 11c: sts_irq is 1 after the clear of memory refused, expected 0");
+    end
+
+    u_spi.write(CONTROL, 16'h0000);
+    u_spi.read(STATUS, value);
+    if (value[STATUS_MEMORY_BUSY] !== 1'b1) begin
+      fail($sformatf("case 11: STATUS %04h after the writes while busy, the estimate read must still wait", value));
+    end
+  endtask
+
   // Decision n of the alignment that starts at pair `first` is the level of
   // the second sample of pair first + n - 1, and word (n mod 1024) >> 1 holds
   // it. The words read start about 200 decisions behind the newest, and the
--- a/tests/unit/register_port_tb.sv
+++ b/tests/unit/register_port_tb.sv
@@ -33,6 +33,7 @@
   logic        report_strobe = 1'b0;
   logic [51:0] report = '0;
   logic        report_unfinished = 1'b0;
+  logic        image_done = 1'b0;
 
   logic        lms_ff_enable;
   logic        lms_fb_enable;
@@ -69,6 +70,12 @@
   int swap_pulses = 0;
   int strobes = 0;
   int strobes_before;
+  int cycle = 0;
+  int strobe_cycle;
+  int done_cycle;
+  int image_requests = 0;
+  int requests_before;
+  int first_strobe;
 
   always #(CLK_HALF) clk = ~clk;
 
@@ -164,7 +171,7 @@
     .image_mem_select       (image_mem_select),
     .image_mem_address      (image_mem_address),
     .image_mem_write_data   (image_mem_write_data),
-    .image_mem_done         (1'b0),
+    .image_mem_done         (image_done),
     .image_mem_read_data    (64'd0),
     .delay_mem_request      (delay_mem_request),
     .delay_mem_address      (delay_mem_address),
@@ -178,12 +185,22 @@
     .irq                    (irq)
   );
 
+  // Cycle n ends at the n-th clk edge, and each record names the cycle in
+  // which its signal was high.
   always @(posedge clk) begin
+    cycle++;
     if (command_swap) begin
       swap_pulses++;
     end
     if (frame_strobe) begin
       strobes++;
+      strobe_cycle = cycle;
+    end
+    if (image_done) begin
+      done_cycle = cycle;
+    end
+    if (image_mem_request) begin
+      image_requests++;
     end
   end
 
@@ -237,25 +254,84 @@
     end
   endtask
 
-  task automatic check_register(input logic [6:0] address, input logic [15:0] expected);
+  task automatic check_register(input logic [6:0] address, input logic [15:0] expected, input string what = "");
     logic [15:0] data;
     read_register(address, data);
-    check($sformatf("register 0x%02h", address), data, expected);
+    check($sformatf("%sregister 0x%02h", what, address), data, expected);
     check($sformatf("spi_miso outside data bits, register 0x%02h", address), miso_stray, 0);
   endtask
 
   // ==========================================================================
+  // Memory commands against the end of an access
+  // ==========================================================================
+
+  // A frame started 1 ns after a clk edge always strobes the same number of
+  // edges later, so a done pulse can be placed on a cycle relative to it.
+  int strobe_edges;
+
+  task automatic measure_strobe();
+    @(posedge clk);
+    #1;
+    fork
+      send_frame({8'd0, 1'b1, 7'h03, 16'h0000}, 24, 100.0);
+      begin
+        strobe_edges = 0;
+        while (frame_strobe !== 1'b1) begin
+          @(posedge clk);
+          #1;
+          strobe_edges++;
+        end
+      end
+    join
+  endtask
+
+  // MEM_COMMAND frame whose strobe comes `offset` cycles after the one
+  // cycle of image_mem_done that ends the pending access
+  task automatic command_after_done(input logic [15:0] command, input int offset);
+    @(posedge clk);
+    #1;
+    fork
+      send_frame({8'd0, 1'b1, 7'h1E, command}, 24, 100.0);
+      begin
+        repeat (strobe_edges - offset) @(posedge clk);
+        #1;
+        image_done = 1'b1;
+        @(posedge clk);
+        #1;
+        image_done = 1'b0;
+      end
+    join
+    check($sformatf("done pulse %0d cycles before the strobe", offset), strobe_cycle - done_cycle, offset);
+  endtask
+
+  task automatic answer_access();
+    @(posedge clk);
+    #1;
+    image_done = 1'b1;
+    @(posedge clk);
+    #1;
+    image_done = 1'b0;
+  endtask
+
+  task automatic check_memory_registers(input logic [15:0] expected [6], input string what);
+    for (int i = 0; i < 6; i++) begin
+      check_register(7'(7'h18 + i), expected[i], what);
+    end
+  endtask
+
+  // ==========================================================================
   // Tests
   // ==========================================================================
 
   logic [15:0] reset_values [32];
   logic [15:0] value;
+  logic [15:0] held [6];
 
   initial begin
     foreach (reset_values[i]) begin
       reset_values[i] = 16'h0000;
     end
-    reset_values[7'h00] = 16'h1E0A;
+    reset_values[7'h00] = 16'h1E0B;
     reset_values[7'h01] = 16'h0003;
     reset_values[7'h02] = 16'h0041;
     reset_values[7'h04] = 16'h0006;
@@ -285,6 +361,7 @@
     for (int address = 0; address < 32; address++) begin
       check_register(7'(address), reset_values[address]);
     end
+    check_register(7'h00, 16'h1E0B, "ID of release 1.4, ");
 
     // frames with 23, 25 and 48 bits
     strobes_before = strobes;
@@ -337,6 +414,72 @@
     write_register(7'h03, 16'h0002);
     check("irq cleared", irq, 1'b0);
 
+    // a write to image A word 5 left unanswered, so memory busy stays 1
+    held = '{16'h0000, 16'd5, 16'h1111, 16'h2222, 16'h3333, 16'h4444};
+    for (int i = 0; i < 6; i++) begin
+      write_register(7'(7'h18 + i), held[i]);
+    end
+    requests_before = image_requests;
+    write_register(7'h1E, 16'h0001);
+    check("command while idle makes a request", image_requests, requests_before + 1);
+    read_register(7'h02, value);
+    check("memory busy while the access waits", value[5], 1'b1);
+
+    // case 11a: select, address and data written while busy
+    write_register(7'h18, 16'h0001);
+    write_register(7'h19, 16'd9);
+    for (int i = 0; i < 4; i++) begin
+      write_register(7'(7'h1A + i), 16'hAAAA);
+    end
+    check_memory_registers(held, "case 11a: MEM register written while busy, ");
+    check_register(7'h03, 16'h0000, "case 11a: IRQ after MEM register writes while busy, ");
+    check("case 11a: irq after MEM register writes while busy", irq, 1'b0);
+    check("case 11a: select and address of the waiting access", {image_mem_select, image_mem_address}, {1'b0, 6'd5});
+    check("case 11a: data of the waiting access", image_mem_write_data == 64'h4444_3333_2222_1111, 1'b1);
+
+    // case 11b: commands while busy make no request and raise memory refused
+    write_register(7'h1E, 16'h0001);
+    check("case 11b: write command while busy, requests", image_requests, requests_before + 1);
+    check("case 11b: irq after a write command while busy", irq, 1'b1);
+    check_register(7'h03, 16'h0010, "case 11b: IRQ after a write command while busy, ");
+    write_register(7'h03, 16'h0010);
+    write_register(7'h1E, 16'h0000);
+    check("case 11b: read command while busy, requests", image_requests, requests_before + 1);
+    check_register(7'h03, 16'h0010, "case 11b: IRQ after a read command while busy, ");
+    check_memory_registers(held, "case 11b: MEM register after commands while busy, ");
+
+    // Case 11c: a clear and a refused command are two frames, so they never
+    // share a cycle. Back-to-back frames with 3 cycles between them come
+    // closest, and the later frame decides.
+    send_frame({8'd0, 1'b1, 7'h03, 16'h0010}, 24, 3 * 2 * CLK_HALF);
+    first_strobe = strobe_cycle;
+    send_frame({8'd0, 1'b1, 7'h1E, 16'h0001}, 24, 3 * 2 * CLK_HALF);
+    check("case 11c: strobes of back-to-back frames more than 250 cycles apart", strobe_cycle - first_strobe > 250,
+          1'b1);
+    check_register(7'h03, 16'h0010, "case 11c: IRQ after a clear, then a refused command, ");
+    send_frame({8'd0, 1'b1, 7'h1E, 16'h0001}, 24, 3 * 2 * CLK_HALF);
+    send_frame({8'd0, 1'b1, 7'h03, 16'h0010}, 24, 3 * 2 * CLK_HALF);
+    check_register(7'h03, 16'h0000, "case 11c: IRQ after a refused command, then a clear, ");
+
+    // Case 11d: the command in the cycle of the done pulse is refused, and
+    // one in the next cycle is accepted.
+    measure_strobe();
+    command_after_done(16'h0000, 0);
+    check("case 11d: command in the done cycle, requests", image_requests, requests_before + 1);
+    check_register(7'h03, 16'h0010, "case 11d: IRQ after a command in the done cycle, ");
+    check_register(7'h19, 16'd6, "case 11d: MEM_ADDRESS after the access and a command in its done cycle, ");
+    write_register(7'h03, 16'h0010);
+    write_register(7'h1E, 16'h0001);
+    check("case 11d: new access before the second timed command, requests", image_requests, requests_before + 2);
+    command_after_done(16'h0001, 1);
+    check("case 11d: command in the cycle after done, requests", image_requests, requests_before + 3);
+    check_register(7'h03, 16'h0000, "case 11d: IRQ after a command in the cycle after done, ");
+    check_register(7'h19, 16'd7, "case 11d: MEM_ADDRESS of the command in the cycle after done, ");
+    answer_access();
+    check_register(7'h19, 16'd8, "case 11d: MEM_ADDRESS after the last access, ");
+    read_register(7'h02, value);
+    check("case 11d: memory busy after the last access", value[5], 1'b0);
+
     $display("%0d passed, %0d failed", checks - errors, errors);
     if (errors != 0) begin
       $error("register port test failed");
