--- a/rtl/feedforward.sv
+++ b/rtl/feedforward.sv
@@ -51,8 +51,9 @@
   logic                  select_cycle;
   logic [WORD_INDEX-1:0] select_word;
   logic                  window_start;
-  logic                  accumulate_first;
-  logic                  accumulate_cycle;
+  logic                  operand_valid;
+  logic                  operand_first;
+  logic                  product_valid;
   logic                  sum_cycle;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -82,10 +83,25 @@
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
+  // again in every held cycle of a slot realigned after a strobe. The lane
+  // sums restart as word 7's operand is registered, one cycle after the sum
+  // of the symbol before was taken, so the adders read registers alone.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      operand_valid <= 1'b0;
+      operand_first <= 1'b0;
+      product_valid <= 1'b0;
+    end else begin
+      operand_valid <= select_cycle && !slot_repeated;
+      operand_first <= slot == 4'd6 && !slot_repeated;
+      product_valid <= operand_valid;
+    end
+  end
 
   // ==========================================================================
   // Sample history
@@ -133,7 +149,7 @@
   logic       update_sign;
   logic [3:0] update_shift;
   logic       update_active;
-  logic       load_active;
+  logic       load_window;
   logic       save_pending;
   logic       save_active;
 
@@ -154,7 +170,7 @@
       update_sign   <= 1'b0;
       update_shift  <= 4'd0;
       update_active <= 1'b0;
-      load_active   <= 1'b0;
+      load_window   <= 1'b0;
       save_pending  <= 1'b0;
       save_active   <= 1'b0;
     end else begin
@@ -166,7 +182,7 @@
         end else if (pairs_seen != 3'd4) begin
           pairs_seen <= pairs_seen + 3'd1;
         end
-      end else if (slot == 4'd2) begin
+      end else if (slot == 4'd2 && !slot_repeated) begin
         pairs_seen <= 3'd0;
       end
 
@@ -179,7 +195,7 @@
         update_sign   <= sign_older;
         update_shift  <= strobe_shift;
         update_active <= strobe_enable && pairs_seen == 3'd4;
-        load_active   <= image_read_request;
+        load_window   <= image_read_request;
         save_active   <= save_pending;
         save_pending  <= 1'b0;
       end else if (pair_strobe && save) begin
@@ -214,6 +230,32 @@
 
   assign image_read_address = 6'(IMAGE_FF_BASE) + 6'(load_word);
 
+  // Each image word is written as it returns, three cycles after its
+  // request, and not in the slot that reads it. A slot held in between would
+  // otherwise pair a word with another word's slot.
+  logic [1:0]            request_delay;
+  logic                  load_active;
+  logic [WORD_INDEX-1:0] word_delay [3];
+  logic [WORD_INDEX-1:0] load_return_word;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request_delay <= '0;
+      load_active   <= 1'b0;
+    end else begin
+      request_delay <= {request_delay[0], image_read_request};
+      load_active   <= request_delay[1];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    word_delay[0] <= load_word;
+    word_delay[1] <= word_delay[0];
+    word_delay[2] <= word_delay[1];
+  end
+
+  assign load_return_word = word_delay[2];
+
   // ==========================================================================
   // Coefficient read and update
   // ==========================================================================
@@ -281,8 +323,10 @@
     logic                  word_clk;
     logic [WORD_WIDTH-1:0] word_value;
 
-    assign word_enable = select_cycle && select_word == WORD_INDEX'(word) &&
-                         (update_active || load_active) && !slot_repeated;
+    // An update is not written in the window of a load, which replaces it.
+    assign word_enable = (select_cycle && select_word == WORD_INDEX'(word) &&
+                          update_active && !load_window && !slot_repeated) ||
+                         (load_active && load_return_word == WORD_INDEX'(word));
 
     clock_gate u_gate (
       .clk         (clk),
@@ -359,11 +403,9 @@
         product[lane]        <= $signed(coefficient_operand[COEF_WIDTH * lane +: COEF_WIDTH]) * sample_operand[lane];
       end
 
-      if (flush) begin
+      if (flush || operand_first) begin
         lane_sum[lane] <= '0;
-      end else if (accumulate_first) begin
-        lane_sum[lane] <= LANE_BITS'(product[lane]);
-      end else if (accumulate_cycle) begin
+      end else if (product_valid) begin
         lane_sum[lane] <= lane_sum[lane] + LANE_BITS'(product[lane]);
       end
     end
--- a/rtl/feedback.sv
+++ b/rtl/feedback.sv
@@ -197,6 +197,8 @@
   logic [WINDOWS-1:0]    image_load;
   logic [WINDOWS-1:0]    image_next;
   logic [3:0]            slot_next;
+  logic [WINDOWS-1:0]    image_read_window;
+  logic [2:0]            image_read_word;
 
   always_ff @(posedge clk) begin
     image_station <= image_word;
@@ -210,12 +212,39 @@
       image_load         <= '0;
       image_read_request <= 1'b0;
       image_read_address <= '0;
+      image_read_window  <= '0;
+      image_read_word    <= '0;
     end else begin
       if (slot == 4'(SLOTS - 1)) begin
         image_load <= load_pending;
       end
       image_read_request <= (|image_next) && (slot_next < 4'(WINDOW_SLOTS));
       image_read_address <= 6'(IMAGE_FB_BASE) + 6'(WINDOW_SLOTS) * 6'(encode(image_next)) + 6'(slot_next);
+      image_read_window  <= (slot_next < 4'(WINDOW_SLOTS)) ? image_next : '0;
+      image_read_word    <= 3'(slot_next);
+    end
+  end
+
+  // The reads are issued by slot, while the lanes that load the words count
+  // from the step. Each read therefore carries its window and word to the
+  // station, where the window writes it, so a slot held in between cannot
+  // pair a word with another lane.
+  logic [WINDOWS-1:0] return_window [3];
+  logic [2:0]         return_word   [3];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int stage = 0; stage < 3; stage++) begin
+        return_window[stage] <= '0;
+        return_word[stage]   <= '0;
+      end
+    end else begin
+      return_window[0] <= image_read_window;
+      return_word[0]   <= image_read_word;
+      for (int stage = 1; stage < 3; stage++) begin
+        return_window[stage] <= return_window[stage - 1];
+        return_word[stage]   <= return_word[stage - 1];
+      end
     end
   end
 
@@ -280,6 +309,8 @@
       .decision         (broadcast_code),
       .error_negative   (update_error),
       .image_word       (image_station),
+      .image_arriving   (return_window[2][w]),
+      .image_index_next (return_word[2]),
       .read_pair        (read_station),
       .main_load        (main_load[w]),
       .fill_load        (fill_load[w]),
--- a/rtl/feedback_window.sv
+++ b/rtl/feedback_window.sv
@@ -29,6 +29,8 @@
   input  logic [DECISION_WIDTH-1:0]          decision,
   input  logic                               error_negative,
   input  logic [WORD_WIDTH-1:0]              image_word,
+  input  logic                               image_arriving,
+  input  logic [2:0]                         image_index_next,
   input  logic [2*DECISION_WIDTH-1:0]        read_pair,
   input  logic                               main_load,
   input  logic                               fill_load,
@@ -129,22 +131,33 @@
   // Pass flags
   // ==========================================================================
 
-  logic pass_update;
-  logic pass_image;
-  logic pass_error_negative;
+  logic       pass_update;
+  logic       pass_image;
+  logic [2:0] image_index;
+  logic       pass_error_negative;
 
+  // The pass that switches the bank makes no update, and its words are
+  // written as the image words reach the station.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pass_update         <= 1'b0;
-      pass_image          <= 1'b0;
       pass_error_negative <= 1'b0;
     end else if (step) begin
-      pass_update         <= update_enable;
-      pass_image          <= switch_bank;
+      pass_update         <= update_enable && !switch_bank;
       pass_error_negative <= error_negative;
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pass_image  <= 1'b0;
+      image_index <= '0;
+    end else begin
+      pass_image  <= image_arriving;
+      image_index <= image_index_next;
+    end
+  end
+
   // Each window counts its own lane slots from the step, so the slot index
   // does not cross the die. The count stops at the last index.
   logic [3:0] lane_index;
@@ -170,7 +183,8 @@
   logic [WINDOW_SLOTS-1:0]     word_clock;
 
   for (genvar k = 0; k < WINDOW_SLOTS; k++) begin : g_word
-    assign word_enable[k] = (lane_index == 4'(k)) && (pass_update || pass_image);
+    assign word_enable[k] = ((lane_index == 4'(k)) && pass_update) ||
+                            (pass_image && image_index == 3'(k));
 
     clock_gate u_gate (
       .clk         (clk),
--- a/rtl/iloilo.sv
+++ b/rtl/iloilo.sv
@@ -282,6 +282,9 @@
   logic [63:0] ff_save_word;
   logic [63:0] image_word;
 
+  // A pair is strobed only while the stream is locked, and the filters take
+  // their LMS enables with the strobe. A pair whose strobe loses lock
+  // therefore still makes its update.
   feedforward u_feedforward (
     .clk                 (clk_core),
     .rst_n               (datapath_rst_n),
@@ -291,7 +294,7 @@
     .pair_x0             (pair_x0),
     .pair_x1             (pair_x1),
     .pair_first          (pair_first),
-    .lms_enable          (lms_ff_enable & locked),
+    .lms_enable          (lms_ff_enable),
     .mu_ff               (mu_ff),
     .decision_valid      (decision_valid),
     .error_sign          (error_sign),
@@ -333,7 +336,7 @@
     .slot               (slot),
     .pair_strobe        (pair_strobe),
     .pair_first         (pair_first),
-    .lms_enable         (lms_fb_enable & locked),
+    .lms_enable         (lms_fb_enable),
     .mu_fb              (mu_fb),
     .ff_sum             (ff_sum),
     .ff_sum_valid       (ff_sum_valid),
