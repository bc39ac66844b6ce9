ECO 4 (release 2.1): P(n) is taken on the slicer's capture clock, in the lane pass after strobe n, so that a hold of slot 2 or 3 cannot change it before y(n)

--- a/rtl/slicer.sv
+++ b/rtl/slicer.sv
@@ -30,6 +30,7 @@
 
   logic signed [PARTIAL_WIDTH-1:0] partial_next;
   logic signed [PARTIAL_WIDTH-1:0] partial_sum;
+  logic                            capture_clk;
 
   always_comb begin
     partial_next = '0;
@@ -39,7 +40,10 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // P(n) is taken with the delay-1 coefficient, in the lane pass after
+  // strobe n and before that pass reaches the window sums, so that a hold of
+  // slot 2 or 3 after the strobe cannot change it before y(n) (release 2.1).
+  always_ff @(posedge capture_clk) begin
     partial_sum <= partial_next;
   end
 
@@ -53,7 +57,6 @@
   logic signed [PRODUCT_WIDTH-1:0] times_five;
   logic signed [PRODUCT_WIDTH-1:0] times_seven;
   logic signed [PRODUCT_WIDTH-1:0] delay_one_product;
-  logic                            capture_clk;
   logic                            multiple_enable;
   logic                            multiple_clk;
 
