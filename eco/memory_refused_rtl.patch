--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -91,7 +91,7 @@
   localparam logic [6:0] ADDRESS_MEM_DATA3        = 7'h1D;
   localparam logic [6:0] ADDRESS_MEM_COMMAND      = 7'h1E;
 
-  localparam logic [15:0] CHIP_ID = 16'h1E0A;
+  localparam logic [15:0] CHIP_ID = 16'h1E0B;
 
   localparam logic [1:0] SELECT_IMAGE_A  = 2'd0;
   localparam logic [1:0] SELECT_IMAGE_B  = 2'd1;
@@ -226,6 +226,7 @@
   logic       memory_start;
   logic       memory_skip;
   logic       memory_refused;
+  logic       memory_command_busy;
   logic       memory_done;
   logic       memory_abort;
   logic       access_write;
@@ -241,13 +242,14 @@
     .data_out (datapath_ready)
   );
 
-  assign memory_command  = write_strobe && frame_address == ADDRESS_MEM_COMMAND && !memory_busy;
+  assign memory_command      = write_strobe && frame_address == ADDRESS_MEM_COMMAND && !memory_busy;
+  assign memory_command_busy = write_strobe && frame_address == ADDRESS_MEM_COMMAND && memory_busy;
   assign memory_write    = memory_command & frame_data[0];
   assign memory_read     = memory_command & ~frame_data[0];
   assign memory_writable = ~memory_select[1];
 
   // A write to a read-only memory makes no access but still moves the
-  // address on. A command while busy is ignored without an interrupt.
+  // address on. A command while busy is ignored and raises memory refused.
   assign memory_start   = (memory_read | (memory_write & memory_writable)) & datapath_ready;
   assign memory_skip    = memory_write & ~memory_writable & datapath_ready;
   assign memory_refused = memory_command & ~datapath_ready;
@@ -358,7 +360,8 @@
   logic [IRQ_BITS-1:0] irq_status;
   logic [IRQ_BITS-1:0] irq_clear;
 
-  assign irq_events = {memory_refused | memory_abort, report_unfinished, lock_lost, report_taken, image_stale};
+  assign irq_events = {memory_refused | memory_abort | memory_command_busy, report_unfinished, lock_lost, report_taken,
+                       image_stale};
   assign irq_clear  = (write_strobe && frame_address == ADDRESS_IRQ) ? frame_data[IRQ_BITS-1:0] : '0;
 
   // an event in the cycle of its clear keeps the bit set
