ECO 4 (release 2.1): the chain ends reach the scan output pads through a gate with scan_en, made in the layout

--- a/rtl/iloilo.sv
+++ b/rtl/iloilo.sv
@@ -578,7 +578,10 @@
     .sts_irq    (sts_irq_core)
   );
 
-  // scan chains 0 to 2 are stitched after placement
+  // Scan chains 0 to 2 are stitched after placement, and chain 3 continues
+  // from the partition's scan output there. The layout puts a gate with
+  // scan_en behind each chain's last register, so that the scan outputs read
+  // 0 in functional mode (release 2.1).
   assign scan_out_core[2:0] = 3'b000;
 
 endmodule
