ECO 4 (release 2.1): the ID register reads 0x1E0C

--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -92,7 +92,7 @@
   localparam logic [6:0] ADDRESS_MEM_DATA3        = 7'h1D;
   localparam logic [6:0] ADDRESS_MEM_COMMAND      = 7'h1E;
 
-  localparam logic [15:0] CHIP_ID = 16'h1E0B;
+  localparam logic [15:0] CHIP_ID = 16'h1E0C;
 
   localparam logic [1:0] SELECT_IMAGE_A  = 2'd0;
   localparam logic [1:0] SELECT_IMAGE_B  = 2'd1;
