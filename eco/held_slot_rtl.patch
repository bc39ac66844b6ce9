--- a/rtl/feedforward.sv
+++ b/rtl/feedforward.sv
@@ -51,8 +51,10 @@
   logic                  select_cycle;
   logic [WORD_INDEX-1:0] select_word;
   logic                  window_start;
-  logic                  accumulate_first;
-  logic                  accumulate_cycle;
+  logic                  operand_valid;
+  logic                  operand_first;
+  logic                  product_valid;
+  logic                  product_first;
   logic                  sum_cycle;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -82,10 +84,25 @@
     endcase
   end
 
-  assign window_start     = slot == 4'd5 && !slot_repeated;
-  assign accumulate_first = slot == 4'd8;
-  assign accumulate_cycle = slot != 4'd6 && slot != 4'd7;
-  assign sum_cycle        = slot == 4'd6;
+  assign window_start = slot == 4'd5 && !slot_repeated;
+  assign sum_cycle    = slot == 4'd6;
+
+  // A product is accumulated once, from the first cycle of the slot that
+  // read its word. Counting by the slot instead would add the same word
+  // again in every held cycle of a slot realigned after a strobe.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      operand_valid <= 1'b0;
+      operand_first <= 1'b0;
+      product_valid <= 1'b0;
+      product_first <= 1'b0;
+    end else begin
+      operand_valid <= select_cycle && !slot_repeated;
+      operand_first <= slot == 4'd6 && !slot_repeated;
+      product_valid <= operand_valid;
+      product_first <= operand_first;
+    end
+  end
 
   // ==========================================================================
   // Sample history
@@ -166,7 +183,7 @@
         end else if (pairs_seen != 3'd4) begin
           pairs_seen <= pairs_seen + 3'd1;
         end
-      end else if (slot == 4'd2) begin
+      end else if (slot == 4'd2 && !slot_repeated) begin
         pairs_seen <= 3'd0;
       end
 
@@ -361,9 +378,9 @@
 
       if (flush) begin
         lane_sum[lane] <= '0;
-      end else if (accumulate_first) begin
+      end else if (product_first) begin
         lane_sum[lane] <= LANE_BITS'(product[lane]);
-      end else if (accumulate_cycle) begin
+      end else if (product_valid) begin
         lane_sum[lane] <= lane_sum[lane] + LANE_BITS'(product[lane]);
       end
     end
